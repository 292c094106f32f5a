BUILD ?= $(abspath $(CURDIR)/../../build/murphi)
RUN = ./run.sh $(BUILD)

order_size = 's/^  LINE_COUNT: 3;/  LINE_COUNT: 2;/' 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/'
data_size = 's/^  VECTOR_PATH: true;/  VECTOR_PATH: false;/'
fault = 's/^  $(1): true;/  $(1): false;/'

.PHONY: all message pipeline faults

all: message pipeline

message:
	$(RUN) message_data message.m pass $(data_size)
	$(RUN) message_order message.m pass $(order_size)

pipeline:
	$(RUN) pipeline pipeline.m pass

# every check seen to fail once; each target expects a counterexample
faults:
	$(RUN) fault_refill_waits message.m fail $(data_size) $(call fault,REFILL_WAITS_FOR_STORE_BUFFER)
	$(RUN) fault_store_waits message.m fail $(data_size) $(call fault,STORE_WAITS_FOR_REFILL)
	$(RUN) fault_victim_invalid message.m fail $(data_size) $(call fault,VICTIM_INVALID_AT_REQUEST)
	$(RUN) fault_distance_bound message.m fail $(order_size) $(call fault,STORE_DISTANCE_BOUND)
	$(RUN) fault_ex_scoreboard pipeline.m fail $(call fault,EX_SCOREBOARD_CHECK)
	$(RUN) fault_overwrite_hold pipeline.m fail $(call fault,LOAD_OVERWRITE_HOLD)
	$(RUN) fault_macro_hold pipeline.m fail $(call fault,MACRO_WRITE_HOLDS)
	$(RUN) fault_write_register pipeline.m fail $(call fault,WRITE_REGISTER)
	$(RUN) fault_row_bypass pipeline.m fail $(call fault,WB_ROW_BYPASS)
	$(RUN) fault_pipeline_refill_waits pipeline.m fail $(call fault,REFILL_WAITS_FOR_STORE_BUFFER)
	$(RUN) fault_victim_write pipeline.m fail $(call fault,REFILL_WAITS_FOR_VICTIM_WRITE)
	$(RUN) fault_held_selects pipeline.m fail $(call fault,HELD_SELECTS_REMADE)
	$(RUN) fault_held_load_back pipeline.m fail $(call fault,HELD_OPERAND_LOADED_BACK)
