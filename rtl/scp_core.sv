module scp_core #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // bundle intake
  input  logic         bundle_valid,
  input  logic [127:0] bundle_data,
  output logic         bundle_ready,

  // local memory
  output logic         lmem_req_valid,
  output logic         lmem_req_write,
  output logic [20:2]  lmem_req_addr,
  output logic [31:0]  lmem_req_wdata,
  output logic [3:0]   lmem_req_wstrb,
  input  logic         lmem_req_ready,
  input  logic         lmem_rsp_valid,
  input  logic [127:0] lmem_rsp_data,
  input  logic         lmem_ack,

  // control and status
  input  logic         control_enable,
  input  logic         control_debug,
  input  logic         control_halt,
  input  logic         invalidate_request,
  output logic         debug_fault_halt,
  output logic         pipeline_idle,
  output logic         store_buffer_empty,

  // fault reports
  output logic         fault_valid,
  output logic [1:0]   fault_ctx,
  output logic [3:0]   fault_cause,
  output logic [31:0]  fault_pc,
  output logic         block_fault_valid,
  output logic [1:0]   block_fault_context,
  output logic [31:0]  block_fault_pc,

  // counter events
  output logic         event_bundle,
  output logic         event_load,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_store,

  // register-file window
  input  logic         window_valid,
  input  logic         window_write,
  input  logic [1:0]   window_ctx,
  input  logic [4:0]   window_index,
  input  logic [31:0]  window_wdata,
  output logic [31:0]  window_rdata,

  // vector entry
  output logic         wb_vec_valid,
  output logic [63:0]  wb_vec_instr,
  output logic [1:0]   wb_vec_ctx,
  output logic [31:2]  wb_vec_pc,
  output logic [31:0]  wb_vec_operand_a,
  output logic [31:0]  wb_vec_operand_b,
  output logic [15:0]  wb_vec_tag,
  output logic         wb_vec_load,
  input  logic         vec_entry_ready,

  // store ordering
  input  logic         oldest_tag_valid,
  input  logic [15:0]  oldest_tag
);

  // intake
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_ready;
  logic         handshake;
  logic         intake_empty;
  logic         intake_accept;

  // decode stage
  logic         de_valid;
  logic [31:0]  de_instr;
  logic [63:0]  de_vec;
  logic [31:2]  de_pc;
  logic [1:0]   de_ctx;
  logic         de_illegal;
  logic [4:0]   de_rs1;
  logic [4:0]   de_rs2;
  logic [4:0]   de_rd;
  logic         de_reads_rs1;
  logic         de_reads_rs2;
  logic         de_writes_rd;
  logic [31:0]  de_imm;
  logic [2:0]   de_funct3;
  logic         de_is_lui;
  logic         de_is_auipc;
  logic         de_is_jal;
  logic         de_is_jalr;
  logic         de_is_branch;
  logic         de_is_load;
  logic         de_is_store;
  logic         de_is_alu;
  logic         de_alu_imm;
  logic         de_alu_alt;
  logic         de_is_mul;
  logic         de_is_div;
  logic         de_is_fence;
  logic         de_is_fence_i;
  logic         de_is_gen_write;
  logic         de_is_gen_read;
  logic         de_is_gen_next;
  logic [2:0]   de_gen_generator;
  logic [2:0]   de_gen_field;
  logic [3:0]   de_select_a;
  logic [3:0]   de_select_b;
  logic         de_vec_nonzero;
  logic [31:0]  de_link;
  logic [31:0]  de_pc_offset;
  logic [31:0]  de_constant;
  logic         de_context_present;
  logic         de_drop;
  logic         de_pending_hazard;
  logic         de_advance;
  logic         de_ready;
  logic [4:0]   read_index_a;
  logic [1:0]   read_ctx;
  logic [31:0]  read_data_a [4];
  logic [31:0]  read_data_b [4];
  logic [31:0]  de_read_a;
  logic [31:0]  de_read_b;
  logic [31:0]  de_value_a;
  logic [31:0]  de_value_b;

  // execute stage
  logic         ex_valid;
  logic [63:0]  ex_vec;
  logic [31:2]  ex_pc;
  logic [1:0]   ex_ctx;
  logic [4:0]   ex_rs1;
  logic [4:0]   ex_rs2;
  logic [4:0]   ex_rd;
  logic         ex_reads_rs1;
  logic         ex_reads_rs2;
  logic         ex_writes_rd;
  logic         ex_illegal;
  logic [31:0]  ex_imm;
  logic [2:0]   ex_funct3;
  logic         ex_is_constant;
  logic         ex_is_jal;
  logic         ex_is_jalr;
  logic         ex_is_branch;
  logic         ex_is_load;
  logic         ex_is_store;
  logic         ex_is_alu;
  logic         ex_alu_imm;
  logic         ex_alu_alt;
  logic         ex_is_mul;
  logic         ex_is_div;
  logic         ex_is_fence;
  logic         ex_is_fence_i;
  logic         ex_is_gen_write;
  logic         ex_is_gen_read;
  logic         ex_is_gen_next;
  logic [2:0]   ex_gen_generator;
  logic [2:0]   ex_gen_field;
  logic [3:0]   ex_select_a;
  logic [3:0]   ex_select_b;
  logic         ex_vec_nonzero;
  logic [31:0]  ex_constant;
  logic [31:0]  ex_value_a;
  logic [31:0]  ex_value_b;
  logic [31:0]  ex_operand_a;
  logic [31:0]  ex_operand_b;
  logic [31:0]  ex_alu_result;
  logic [31:0]  ex_address;
  logic         ex_taken;
  logic         ex_link_fault;
  logic         ex_target_fault;
  logic         ex_range_fault;
  logic         ex_align_fault;
  logic         ex_fault;
  logic [3:0]   ex_cause;
  logic [31:0]  ex_result;
  logic [31:0]  ex_vector_a;
  logic [31:0]  ex_vector_b;
  logic         ex_late_hazard;
  logic         ex_pending_hazard;
  logic         ex_operands_ready;
  logic         ex_hold;
  logic         ex_advance;
  logic         ex_ready;
  logic         ex_memory_op;
  logic [3:0]   ex_address_advance;
  logic [1:0]   ex_loop_advance;
  logic [20:0]  ex_gen_read;
  logic [20:0]  ex_current [4];
  logic [15:0]  ex_index [2];
  logic [31:0]  multiplier_result;
  logic         divider_start;
  logic         divider_busy;
  logic         divider_done;
  logic [31:0]  divider_result;

  // memory stage
  logic         mem_valid;
  logic [63:0]  mem_vec;
  logic [31:2]  mem_pc;
  logic [1:0]   mem_ctx;
  logic [4:0]   mem_rd;
  logic         mem_writes;
  logic         mem_is_load;
  logic         mem_is_mul;
  logic [31:0]  mem_result;
  logic [31:0]  mem_vector_a;
  logic [31:0]  mem_vector_b;
  logic         mem_result_a;
  logic         mem_result_b;
  logic         mem_fault;
  logic [3:0]   mem_cause;
  logic         mem_vec_nonzero;
  logic [31:0]  mem_final;
  logic         mem_missed;
  logic         mem_advance;
  logic         mem_ready;
  logic         mem_stall;
  logic [31:0]  mem_load_data;
  logic         mem_load_miss;

  // write-back stage
  logic         wb_valid;
  logic [63:0]  wb_vec;
  logic [31:2]  wb_pc;
  logic [1:0]   wb_ctx;
  logic [4:0]   wb_rd;
  logic         wb_writes;
  logic [31:0]  wb_result;
  logic [31:0]  wb_vector_a;
  logic [31:0]  wb_vector_b;
  logic         wb_wait_a;
  logic         wb_wait_b;
  logic [3:0]   wb_cause;
  logic         wb_report;
  logic         wb_send;
  logic         wb_refill_conflict;
  logic         wb_hold;
  logic         wb_advance;
  logic         wb_ready;

  // miss scoreboard and refill
  logic         pending_valid;
  logic [1:0]   pending_ctx;
  logic [4:0]   pending_rd;
  logic         refill_write_valid;
  logic [1:0]   refill_write_ctx;
  logic [4:0]   refill_write_rd;
  logic [31:0]  refill_write_data;
  logic         refill_write;
  logic         refill_outstanding;
  logic [15:0]  entered_count;

  // intake
  assign intake_accept = control_enable & ~control_halt & ~debug_fault_halt
                       & (~control_debug | pipeline_idle);

  scp_intake u_intake (
    .clk          (clk),
    .rst          (rst),
    .bundle_valid (bundle_valid),
    .bundle_data  (bundle_data),
    .bundle_ready (bundle_ready),
    .accept       (intake_accept),
    .out_valid    (in_valid),
    .out_data     (in_data),
    .out_ready    (in_ready),
    .handshake    (handshake),
    .empty        (intake_empty)
  );

  assign in_ready = de_ready;
  assign event_bundle = handshake;

  assign pipeline_idle = intake_empty & ~handshake & ~de_valid & ~ex_valid & ~mem_valid & ~wb_valid
                       & ~pending_valid & ~refill_outstanding;

  // decode stage
  always_ff @(posedge clk) begin
    if (rst)
      de_valid <= 1'b0;
    else if (de_ready)
      de_valid <= in_valid;
  end

  // stage data flops load whenever their stage is free, bubbles included, so
  // that the late mem_stall reaches as few enables as possible
  always_ff @(posedge clk) begin
    if (de_ready) begin
      de_instr <= in_data[127:96];
      de_vec <= in_data[95:32];
      de_pc <= in_data[31:2];
      de_ctx <= in_data[1:0];
    end
  end

  scp_decode u_decode (
    .instr         (de_instr),
    .vec           (de_vec),
    .illegal       (de_illegal),
    .rs1           (de_rs1),
    .rs2           (de_rs2),
    .rd            (de_rd),
    .reads_rs1     (de_reads_rs1),
    .reads_rs2     (de_reads_rs2),
    .writes_rd     (de_writes_rd),
    .imm           (de_imm),
    .funct3        (de_funct3),
    .is_lui        (de_is_lui),
    .is_auipc      (de_is_auipc),
    .is_jal        (de_is_jal),
    .is_jalr       (de_is_jalr),
    .is_branch     (de_is_branch),
    .is_load       (de_is_load),
    .is_store      (de_is_store),
    .is_alu        (de_is_alu),
    .alu_imm       (de_alu_imm),
    .alu_alt       (de_alu_alt),
    .is_mul        (de_is_mul),
    .is_div        (de_is_div),
    .is_fence      (de_is_fence),
    .is_fence_i    (de_is_fence_i),
    .is_gen_write  (de_is_gen_write),
    .is_gen_read   (de_is_gen_read),
    .is_gen_next   (de_is_gen_next),
    .gen_generator (de_gen_generator),
    .gen_field     (de_gen_field),
    .select_a      (de_select_a),
    .select_b      (de_select_b),
    .vec_nonzero   (de_vec_nonzero)
  );

  // lui, auipc and the link value need no register
  assign de_link = {de_pc + 30'd1, 2'b00};
  assign de_pc_offset = {de_pc, 2'b00} + de_imm;

  always_comb begin
    if (de_is_lui)
      de_constant = de_imm;
    else if (de_is_auipc)
      de_constant = de_pc_offset;
    else
      de_constant = de_link;
  end

  assign de_context_present = (NUM_CONTEXTS > 3) | (de_ctx != 2'd3);
  assign de_drop = de_valid & ~de_context_present;

  assign de_pending_hazard = pending_valid & ~refill_write_valid & (pending_ctx == de_ctx) & (pending_rd != 5'd0)
                           & ((de_reads_rs1 & (de_rs1 == pending_rd))
                            | (de_reads_rs2 & (de_rs2 == pending_rd))
                            | (de_writes_rd & (de_rd == pending_rd)));

  assign de_advance = de_valid & de_context_present & ~de_pending_hazard & ex_ready;
  assign de_ready = ~de_valid | de_advance | de_drop;

  // block fault
  assign block_fault_valid = de_drop;
  assign block_fault_context = de_ctx;
  assign block_fault_pc = {de_pc, 2'b00};

  // register files
  assign read_index_a = window_valid ? window_index : de_rs1;
  assign read_ctx = window_valid ? window_ctx : de_ctx;

  assign refill_write = refill_write_valid & (refill_write_rd != 5'd0);

  for (genvar context_index = 0; context_index < 4; context_index++) begin : g_context
    if (context_index < NUM_CONTEXTS) begin : g_present
      logic        refill_here;
      logic        window_here;
      logic        wb_here;
      logic        write_enable;
      logic [4:0]  write_index;
      logic [31:0] write_data;

      assign refill_here = refill_write & (refill_write_ctx == 2'(context_index));
      assign window_here = window_valid & window_write & (window_ctx == 2'(context_index));
      assign wb_here = wb_advance & wb_writes & (wb_ctx == 2'(context_index));
      assign write_enable = refill_here | window_here | wb_here;

      always_comb begin
        if (refill_here) begin
          write_index = refill_write_rd;
          write_data = refill_write_data;
        end else if (window_here) begin
          write_index = window_index;
          write_data = window_wdata;
        end else begin
          write_index = wb_rd;
          write_data = wb_result;
        end
      end

      scp_regfile u_regfile (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .write_index  (write_index),
        .write_data   (write_data),
        .read_index_a (read_index_a),
        .read_data_a  (read_data_a[context_index]),
        .read_index_b (de_rs2),
        .read_data_b  (read_data_b[context_index])
      );
    end else begin : g_absent
      assign read_data_a[context_index] = '0;
      assign read_data_b[context_index] = '0;
    end
  end

  assign de_read_a = read_data_a[read_ctx];
  assign de_read_b = read_data_b[de_ctx];

  // write-back and refill writes of this cycle
  always_comb begin
    de_value_a = de_read_a;
    if (wb_valid & wb_writes & (wb_ctx == de_ctx) & (wb_rd == de_rs1))
      de_value_a = wb_result;
    else if (refill_write & (refill_write_ctx == de_ctx) & (refill_write_rd == de_rs1))
      de_value_a = refill_write_data;
  end

  always_comb begin
    de_value_b = de_read_b;
    if (wb_valid & wb_writes & (wb_ctx == de_ctx) & (wb_rd == de_rs2))
      de_value_b = wb_result;
    else if (refill_write & (refill_write_ctx == de_ctx) & (refill_write_rd == de_rs2))
      de_value_b = refill_write_data;
  end

  always_ff @(posedge clk) begin
    if (window_valid)
      window_rdata <= de_read_a;
  end

  // execute stage
  always_ff @(posedge clk) begin
    if (rst)
      ex_valid <= 1'b0;
    else if (ex_ready)
      ex_valid <= de_advance;
  end

  always_ff @(posedge clk) begin
    if (ex_ready) begin
      ex_vec <= de_vec;
      ex_pc <= de_pc;
      ex_ctx <= de_ctx;
      ex_rs1 <= de_rs1;
      ex_rs2 <= de_rs2;
      ex_rd <= de_rd;
      ex_reads_rs1 <= de_reads_rs1;
      ex_reads_rs2 <= de_reads_rs2;
      ex_writes_rd <= de_writes_rd;
      ex_illegal <= de_illegal;
      ex_imm <= de_imm;
      ex_funct3 <= de_funct3;
      ex_is_constant <= de_is_lui | de_is_auipc | de_is_jal | de_is_jalr;
      ex_is_jal <= de_is_jal;
      ex_is_jalr <= de_is_jalr;
      ex_is_branch <= de_is_branch;
      ex_is_load <= de_is_load;
      ex_is_store <= de_is_store;
      ex_is_alu <= de_is_alu;
      ex_alu_imm <= de_alu_imm;
      ex_alu_alt <= de_alu_alt;
      ex_is_mul <= de_is_mul;
      ex_is_div <= de_is_div;
      ex_is_fence <= de_is_fence;
      ex_is_fence_i <= de_is_fence_i;
      ex_is_gen_write <= de_is_gen_write;
      ex_is_gen_read <= de_is_gen_read;
      ex_is_gen_next <= de_is_gen_next;
      ex_gen_generator <= de_gen_generator;
      ex_gen_field <= de_gen_field;
      ex_select_a <= de_select_a;
      ex_select_b <= de_select_b;
      ex_vec_nonzero <= de_vec_nonzero;
      ex_constant <= de_constant;
    end
  end

  // the bypass selects of the bundle in EX are made a cycle ahead, against the
  // bundles that will be in MEM and WB in its next cycle. a bundle held in EX
  // has them remade every cycle and copies its operands back into ex_value,
  // because its producers move on to WB and the register file meanwhile.
  function automatic logic writes_register(
    input logic       writes,
    input logic [1:0] writer_ctx,
    input logic [4:0] writer_rd,
    input logic [1:0] reader_ctx,
    input logic [4:0] reader_rs
  );
    return writes & (writer_ctx == reader_ctx) & (writer_rd == reader_rs);
  endfunction

  logic ex_forwards;
  logic mem_holds_result;
  logic mem_passes_result;
  logic wb_holds_result;
  logic de_from_mem_a;
  logic de_from_mem_b;
  logic de_from_wb_a;
  logic de_from_wb_b;
  logic held_from_mem_a;
  logic held_from_mem_b;
  logic held_from_wb_a;
  logic held_from_wb_b;
  logic next_from_mem_a;
  logic next_from_mem_b;
  logic next_from_wb_a;
  logic next_from_wb_b;
  logic ex_from_mem_a;
  logic ex_from_mem_b;
  logic ex_from_wb_a;
  logic ex_from_wb_b;
  logic ex_from_value_a;
  logic ex_from_value_b;
  logic ex_refill_a;
  logic ex_refill_b;

  // a load in EX is left out, so the bundle behind it takes the older value.
  // the late hazard holds that bundle unless the load faults and writes
  // nothing. among the other writers only a jump can fault, on its link.
  assign ex_forwards = ex_valid & ex_writes_rd & ~ex_is_load & ~ex_link_fault;
  assign mem_holds_result = mem_valid & mem_writes;
  assign mem_passes_result = mem_advance & mem_writes & ~mem_missed;
  assign wb_holds_result = wb_valid & wb_writes;

  // bundle entering EX
  assign de_from_mem_a = mem_ready ? writes_register(ex_forwards, ex_ctx, ex_rd, de_ctx, de_rs1)
                                   : writes_register(mem_holds_result, mem_ctx, mem_rd, de_ctx, de_rs1);
  assign de_from_mem_b = mem_ready ? writes_register(ex_forwards, ex_ctx, ex_rd, de_ctx, de_rs2)
                                   : writes_register(mem_holds_result, mem_ctx, mem_rd, de_ctx, de_rs2);
  assign de_from_wb_a = wb_ready ? writes_register(mem_passes_result, mem_ctx, mem_rd, de_ctx, de_rs1)
                                 : writes_register(wb_holds_result, wb_ctx, wb_rd, de_ctx, de_rs1);
  assign de_from_wb_b = wb_ready ? writes_register(mem_passes_result, mem_ctx, mem_rd, de_ctx, de_rs2)
                                 : writes_register(wb_holds_result, wb_ctx, wb_rd, de_ctx, de_rs2);

  // bundle held in EX
  assign held_from_mem_a = ~mem_ready & writes_register(mem_holds_result, mem_ctx, mem_rd, ex_ctx, ex_rs1);
  assign held_from_mem_b = ~mem_ready & writes_register(mem_holds_result, mem_ctx, mem_rd, ex_ctx, ex_rs2);
  assign held_from_wb_a = wb_ready ? writes_register(mem_passes_result, mem_ctx, mem_rd, ex_ctx, ex_rs1)
                                   : writes_register(wb_holds_result, wb_ctx, wb_rd, ex_ctx, ex_rs1);
  assign held_from_wb_b = wb_ready ? writes_register(mem_passes_result, mem_ctx, mem_rd, ex_ctx, ex_rs2)
                                   : writes_register(wb_holds_result, wb_ctx, wb_rd, ex_ctx, ex_rs2);

  assign next_from_mem_a = ex_ready ? de_from_mem_a : held_from_mem_a;
  assign next_from_mem_b = ex_ready ? de_from_mem_b : held_from_mem_b;
  assign next_from_wb_a = ~next_from_mem_a & (ex_ready ? de_from_wb_a : held_from_wb_a);
  assign next_from_wb_b = ~next_from_mem_b & (ex_ready ? de_from_wb_b : held_from_wb_b);

  always_ff @(posedge clk) begin
    ex_from_mem_a <= next_from_mem_a;
    ex_from_mem_b <= next_from_mem_b;
    ex_from_wb_a <= next_from_wb_a;
    ex_from_wb_b <= next_from_wb_b;
    ex_from_value_a <= ~next_from_mem_a & ~next_from_wb_a;
    ex_from_value_b <= ~next_from_mem_b & ~next_from_wb_b;
  end

  always_ff @(posedge clk) begin
    ex_value_a <= ex_ready ? de_value_a : ex_operand_a;
    ex_value_b <= ex_ready ? de_value_b : ex_operand_b;
  end

  // the refill write is compared here, in its own cycle. only the register
  // value gives way to it, because every other writer of the pending register
  // is held in DE or EX until the refill and a missing load leaves MEM
  // unselected.
  assign ex_refill_a = writes_register(refill_write, refill_write_ctx, refill_write_rd, ex_ctx, ex_rs1);
  assign ex_refill_b = writes_register(refill_write, refill_write_ctx, refill_write_rd, ex_ctx, ex_rs2);

  function automatic logic [31:0] bypass(
    input logic        from_mem,
    input logic        from_wb,
    input logic        from_value,
    input logic        from_refill,
    input logic [31:0] mem_value,
    input logic [31:0] wb_value,
    input logic [31:0] register_value,
    input logic [31:0] refill_value
  );
    return ({32{from_mem}} & mem_value)
         | ({32{from_wb}} & wb_value)
         | ({32{from_value & ~from_refill}} & register_value)
         | ({32{from_refill}} & refill_value);
  endfunction

  assign ex_operand_a = bypass(ex_from_mem_a, ex_from_wb_a, ex_from_value_a, ex_refill_a,
                               mem_result, wb_result, ex_value_a, refill_write_data);
  assign ex_operand_b = bypass(ex_from_mem_b, ex_from_wb_b, ex_from_value_b, ex_refill_b,
                               mem_result, wb_result, ex_value_b, refill_write_data);

  // hazards
  assign ex_late_hazard = mem_valid & mem_writes & (mem_is_load | mem_is_mul) & (mem_ctx == ex_ctx)
                        & ((ex_reads_rs1 & (ex_rs1 == mem_rd))
                         | (ex_reads_rs2 & (ex_rs2 == mem_rd))
                         | (ex_writes_rd & (ex_rd == mem_rd) & mem_is_load));

  assign ex_pending_hazard = pending_valid & ~refill_write_valid & (pending_ctx == ex_ctx) & (pending_rd != 5'd0)
                           & ((ex_reads_rs1 & (ex_rs1 == pending_rd))
                            | (ex_reads_rs2 & (ex_rs2 == pending_rd))
                            | (ex_writes_rd & (ex_rd == pending_rd)));

  assign ex_operands_ready = ~ex_late_hazard & ~ex_pending_hazard;
  assign ex_hold = ~ex_operands_ready | (ex_is_div & ~divider_done);
  assign ex_advance = ex_valid & ~ex_hold & mem_ready;
  assign ex_ready = ~ex_valid | ex_advance;

  // alu and branch
  scp_alu u_alu (
    .operand_a (ex_operand_a),
    .operand_b (ex_alu_imm ? ex_imm : ex_operand_b),
    .funct3    (ex_funct3),
    .alternate (ex_alu_alt),
    .result    (ex_alu_result)
  );

  always_comb begin
    case (ex_funct3)
      3'b000:  ex_taken = (ex_operand_a == ex_operand_b);
      3'b001:  ex_taken = (ex_operand_a != ex_operand_b);
      3'b100:  ex_taken = ($signed(ex_operand_a) < $signed(ex_operand_b));
      3'b101:  ex_taken = ($signed(ex_operand_a) >= $signed(ex_operand_b));
      3'b110:  ex_taken = (ex_operand_a < ex_operand_b);
      default: ex_taken = (ex_operand_a >= ex_operand_b);
    endcase
  end

  // load, store and jalr address
  assign ex_address = ex_operand_a + ex_imm;

  // faults, range before alignment
  assign ex_link_fault = (ex_is_jal & ex_imm[1]) | (ex_is_jalr & ex_address[1]);
  assign ex_target_fault = ex_link_fault | (ex_is_branch & ex_taken & ex_imm[1]);
  assign ex_range_fault = (ex_is_load | ex_is_store) & (ex_address[31:21] != 11'd0);
  assign ex_align_fault = (ex_is_load | ex_is_store)
                        & (((ex_funct3[1:0] == 2'd1) & ex_address[0])
                         | ((ex_funct3[1:0] == 2'd2) & (ex_address[1:0] != 2'd0)));

  always_comb begin
    ex_cause = 4'd0;
    if (ex_illegal)
      ex_cause = 4'd1;
    else if (ex_target_fault)
      ex_cause = 4'd2;
    else if (ex_range_fault)
      ex_cause = 4'd3;
    else if (ex_align_fault)
      ex_cause = 4'd4;
  end

  assign ex_fault = (ex_cause != 4'd0);

  // multiplier and divider
  scp_multiplier u_multiplier (
    .clk       (clk),
    .advance   (mem_ready & ex_is_mul),
    .operand_a (ex_operand_a),
    .operand_b (ex_operand_b),
    .signed_a  ((ex_funct3 == 3'b001) | (ex_funct3 == 3'b010)),
    .signed_b  (ex_funct3 == 3'b001),
    .high      (ex_funct3 != 3'b000),
    .result    (multiplier_result)
  );

  assign divider_start = ex_valid & ex_is_div & ex_operands_ready & ~divider_busy & ~divider_done;

  scp_divider u_divider (
    .clk              (clk),
    .rst              (rst),
    .start            (divider_start),
    .clear            (ex_advance),
    .dividend         (ex_operand_a),
    .divisor          (ex_operand_b),
    .signed_operation (~ex_funct3[0]),
    .want_remainder   (ex_funct3[1]),
    .busy             (divider_busy),
    .done             (divider_done),
    .result           (divider_result)
  );

  // generators
  always_comb begin
    ex_address_advance = '0;
    ex_loop_advance = '0;
    for (int index = 0; index < 4; index++) begin
      if ((ex_is_gen_next & (ex_gen_generator == 3'(index)))
          | (ex_select_a == 4'(4 + index)) | (ex_select_b == 4'(4 + index)))
        ex_address_advance[index] = 1'b1;
    end
    for (int index = 0; index < 2; index++) begin
      if ((ex_is_gen_next & (ex_gen_generator == 3'(4 + index)))
          | (ex_select_a == 4'(8 + index)) | (ex_select_b == 4'(8 + index)))
        ex_loop_advance[index] = 1'b1;
    end
  end

  // one update unit per context keeps the context select out of the
  // generator update path
  logic [3:0][20:0] gen_current [4];
  logic [1:0][15:0] gen_index [4];
  logic [20:0]      gen_read [4];

  for (genvar context_index = 0; context_index < 4; context_index++) begin : g_generators
    if (context_index < NUM_CONTEXTS) begin : g_present
      logic [3:0][20:0] base;
      logic [3:0][20:0] stride;
      logic [3:0][20:0] outer_stride;
      logic [3:0]       link;
      logic [1:0][15:0] bound;
      logic [3:0]       base_load;
      logic [3:0]       stride_load;
      logic [3:0]       outer_load;
      logic [3:0]       current_load;
      logic [3:0]       link_load;
      logic [1:0]       index_load;
      logic [1:0]       bound_load;
      logic [3:0][20:0] base_next;
      logic [3:0][20:0] current_next;
      logic [1:0][15:0] index_next;
      logic [20:0]      write_data;

      scp_generator_update u_generator_update (
        .rst             (rst),
        .address_advance (ex_address_advance),
        .loop_advance    (ex_loop_advance),
        .write           (ex_is_gen_write),
        .write_generator (ex_gen_generator),
        .write_field     (ex_gen_field),
        .write_value     (ex_operand_a[20:0]),
        .base            (base),
        .stride          (stride),
        .outer_stride    (outer_stride),
        .current         (gen_current[context_index]),
        .link            (link),
        .index           (gen_index[context_index]),
        .bound           (bound),
        .base_load       (base_load),
        .stride_load     (stride_load),
        .outer_load      (outer_load),
        .current_load    (current_load),
        .link_load       (link_load),
        .index_load      (index_load),
        .bound_load      (bound_load),
        .base_next       (base_next),
        .current_next    (current_next),
        .index_next      (index_next),
        .write_data      (write_data),
        .read_generator  (ex_gen_generator),
        .read_field      (ex_gen_field),
        .read_data       (gen_read[context_index])
      );

      scp_generators u_generators (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .update       (ex_advance & (ex_ctx == 2'(context_index))),
        .base_load    (base_load),
        .stride_load  (stride_load),
        .outer_load   (outer_load),
        .current_load (current_load),
        .link_load    (link_load),
        .index_load   (index_load),
        .bound_load   (bound_load),
        .base_next    (base_next),
        .current_next (current_next),
        .index_next   (index_next),
        .write_data   (write_data),
        .base         (base),
        .stride       (stride),
        .outer_stride (outer_stride),
        .current      (gen_current[context_index]),
        .link         (link),
        .index        (gen_index[context_index]),
        .bound        (bound)
      );
    end else begin : g_absent
      assign gen_current[context_index] = '0;
      assign gen_index[context_index] = '0;
      assign gen_read[context_index] = '0;
    end
  end

  assign ex_gen_read = gen_read[ex_ctx];

  for (genvar index = 0; index < 4; index++) begin : g_current
    assign ex_current[index] = gen_current[ex_ctx][index];
  end

  for (genvar index = 0; index < 2; index++) begin : g_index
    assign ex_index[index] = gen_index[ex_ctx][index];
  end

  // result, zero for instructions that write nothing. an illegal instruction
  // sets no class flag and only a jump can fault with a link value, which
  // keeps the late range and alignment checks off this path.
  always_comb begin
    ex_result = '0;
    if (ex_is_constant & ~ex_link_fault)
      ex_result = ex_constant;
    else if (ex_is_alu)
      ex_result = ex_alu_result;
    else if (ex_is_div)
      ex_result = divider_result;
    else if (ex_is_gen_read)
      ex_result = {11'd0, ex_gen_read};
  end

  // vector operands; select 3 is filled in MEM
  function automatic logic [31:0] vector_operand(
    input logic [3:0]  select,
    input logic [31:0] rs1_value,
    input logic [31:0] rs2_value,
    input logic [20:0] current [4],
    input logic [15:0] index [2]
  );
    case (select)
      4'd1:    return rs1_value;
      4'd2:    return rs2_value;
      4'd4:    return {11'd0, current[0]};
      4'd5:    return {11'd0, current[1]};
      4'd6:    return {11'd0, current[2]};
      4'd7:    return {11'd0, current[3]};
      4'd8:    return {16'd0, index[0]};
      4'd9:    return {16'd0, index[1]};
      default: return '0;
    endcase
  endfunction

  assign ex_vector_a = vector_operand(ex_select_a, ex_operand_a, ex_operand_b, ex_current, ex_index);
  assign ex_vector_b = vector_operand(ex_select_b, ex_operand_a, ex_operand_b, ex_current, ex_index);

  // load/store unit
  assign ex_memory_op = ex_valid & ex_operands_ready & ~ex_fault
                      & (ex_is_load | ex_is_store | ex_is_fence | ex_is_fence_i);

  scp_lsu u_lsu (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ex_valid           (ex_memory_op),
    .ex_advance         (ex_advance),
    .ex_load            (ex_valid & ex_is_load),
    .ex_store           (ex_valid & ex_is_store),
    .ex_fence           (ex_is_fence),
    .ex_fence_i         (ex_is_fence_i),
    .ex_size            (ex_funct3[1:0]),
    .ex_unsigned        (ex_funct3[2]),
    .ex_addr            (ex_address[20:0]),
    .ex_store_data      (ex_operand_b),
    .ex_ctx             (ex_ctx),
    .ex_rd              (ex_rd),
    .mem_stall          (mem_stall),
    .mem_advance        (mem_advance),
    .mem_load_data      (mem_load_data),
    .mem_load_miss      (mem_load_miss),
    .pending_valid      (pending_valid),
    .pending_ctx        (pending_ctx),
    .pending_rd         (pending_rd),
    .refill_write_valid (refill_write_valid),
    .refill_write_ctx   (refill_write_ctx),
    .refill_write_rd    (refill_write_rd),
    .refill_write_data  (refill_write_data),
    .entered_count      (entered_count),
    .oldest_tag_valid   (oldest_tag_valid),
    .oldest_tag         (oldest_tag),
    .invalidate_request (invalidate_request),
    .store_buffer_empty (store_buffer_empty),
    .refill_outstanding (refill_outstanding),
    .event_load         (event_load),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_store        (event_store),
    .lmem_req_valid     (lmem_req_valid),
    .lmem_req_write     (lmem_req_write),
    .lmem_req_addr      (lmem_req_addr),
    .lmem_req_wdata     (lmem_req_wdata),
    .lmem_req_wstrb     (lmem_req_wstrb),
    .lmem_req_ready     (lmem_req_ready),
    .lmem_rsp_valid     (lmem_rsp_valid),
    .lmem_rsp_data      (lmem_rsp_data),
    .lmem_ack           (lmem_ack)
  );

  // memory stage
  always_ff @(posedge clk) begin
    if (rst)
      mem_valid <= 1'b0;
    else if (mem_ready)
      mem_valid <= ex_advance;
  end

  always_ff @(posedge clk) begin
    if (mem_ready) begin
      mem_vec <= ex_vec;
      mem_pc <= ex_pc;
      mem_ctx <= ex_ctx;
      mem_rd <= ex_rd;
      mem_writes <= ex_writes_rd & ~ex_fault;
      mem_is_load <= ex_is_load & ~ex_fault;
      mem_is_mul <= ex_is_mul;
      mem_result <= ex_result;
      mem_vector_a <= ex_vector_a;
      mem_vector_b <= ex_vector_b;
      mem_result_a <= (ex_select_a == 4'd3);
      mem_result_b <= (ex_select_b == 4'd3);
      mem_fault <= ex_fault;
      mem_cause <= ex_cause;
      mem_vec_nonzero <= ex_vec_nonzero;
    end
  end

  assign mem_advance = mem_valid & ~mem_stall & wb_ready;
  assign mem_ready = ~mem_valid | mem_advance;

  always_comb begin
    mem_final = mem_result;
    if (mem_is_load)
      mem_final = mem_load_data;
    else if (mem_is_mul)
      mem_final = multiplier_result;
  end

  assign mem_missed = mem_is_load & mem_load_miss;

  // write-back stage
  always_ff @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else if (wb_ready)
      wb_valid <= mem_advance;
  end

  always_ff @(posedge clk) begin
    if (wb_ready) begin
      wb_vec <= mem_vec;
      wb_pc <= mem_pc;
      wb_ctx <= mem_ctx;
      wb_rd <= mem_rd;
      wb_writes <= mem_writes & ~mem_missed;
      wb_result <= mem_final;
      wb_cause <= mem_cause;
    end
  end

  // a vector operand that takes a missing load's result waits in WB for the
  // refill, and the refill data is loaded into the operand flop.
  always_ff @(posedge clk) begin
    if (wb_ready) begin
      wb_vector_a <= mem_result_a ? mem_final : mem_vector_a;
      wb_vector_b <= mem_result_b ? mem_final : mem_vector_b;
    end else begin
      if (wb_wait_a & refill_write_valid)
        wb_vector_a <= refill_write_data;
      if (wb_wait_b & refill_write_valid)
        wb_vector_b <= refill_write_data;
    end
  end

  // the entry is offered from a flop that clears once the entry is taken.
  // a WB stall for a refill write therefore never offers it twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_wait_a <= 1'b0;
      wb_wait_b <= 1'b0;
      wb_send <= 1'b0;
      wb_report <= 1'b0;
    end else begin
      wb_report <= mem_advance & mem_fault;
      if (mem_advance) begin
        wb_wait_a <= mem_missed & mem_result_a;
        wb_wait_b <= mem_missed & mem_result_b;
        wb_send <= mem_vec_nonzero & ~(mem_missed & (mem_result_a | mem_result_b));
      end else if (wb_send) begin
        wb_send <= ~vec_entry_ready;
      end else if ((wb_wait_a | wb_wait_b) & refill_write_valid) begin
        wb_wait_a <= 1'b0;
        wb_wait_b <= 1'b0;
        wb_send <= 1'b1;
      end
    end
  end

  assign wb_refill_conflict = wb_valid & wb_writes & refill_write & (refill_write_ctx == wb_ctx);
  assign wb_hold = (wb_send & ~vec_entry_ready) | wb_wait_a | wb_wait_b | wb_refill_conflict;
  assign wb_advance = wb_valid & ~wb_hold;
  assign wb_ready = ~wb_valid | wb_advance;

  // vector entry
  assign wb_vec_valid = wb_send;
  assign wb_vec_instr = wb_vec;
  assign wb_vec_ctx = wb_ctx;
  assign wb_vec_pc = wb_pc;
  assign wb_vec_operand_a = wb_vector_a;
  assign wb_vec_operand_b = wb_vector_b;
  assign wb_vec_tag = entered_count;
  assign wb_vec_load = wb_vec[55];

  // fault report, in the first WB cycle of the bundle
  assign fault_valid = wb_report;
  assign fault_ctx = wb_ctx;
  assign fault_cause = wb_cause;
  assign fault_pc = {wb_pc, 2'b00};
  assign debug_fault_halt = control_debug & (wb_report | block_fault_valid);

endmodule
