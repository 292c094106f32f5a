module scp_registers #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  output logic        control_enable,
  output logic        control_debug,
  output logic        control_halt,
  output logic        invalidate_request,
  input  logic        debug_fault_halt,
  input  logic        pipeline_idle,
  input  logic        store_buffer_empty,

  input  logic        fault_valid,
  input  logic [1:0]  fault_ctx,
  input  logic [3:0]  fault_cause,
  input  logic [31:0] fault_pc,
  input  logic        block_fault_valid,
  input  logic [1:0]  block_fault_context,
  input  logic [31:0] block_fault_pc,

  input  logic        event_bundle,
  input  logic        event_vector,
  input  logic        event_load,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_store,
  input  logic        event_release,
  input  logic        bundle_valid,
  input  logic        bundle_ready,

  output logic        window_valid,
  output logic        window_write,
  output logic [1:0]  window_ctx,
  output logic [4:0]  window_index,
  output logic [31:0] window_wdata,
  input  logic [31:0] window_rdata,

  output logic [8:0]  credit_change,
  input  logic [8:0]  credits,
  input  logic        queue_head_valid,
  input  logic [31:2] queue_head_pc,
  input  logic [1:0]  queue_head_ctx,
  input  logic [15:0] queue_head_tag,
  input  logic        queue_head_load,
  input  logic        queues_empty
);

  localparam logic [31:0] IDENTIFICATION = 32'h5343_0100 + 32'(NUM_CONTEXTS);
  localparam logic [3:0]  CONTEXT_MASK   = 4'((1 << NUM_CONTEXTS) - 1);
  localparam logic [3:0]  CAUSE_CONTEXT  = 4'd5;

  logic [9:0]  word;
  logic        write_access;
  logic        read_access;

  logic        window_hit;
  logic        window_allowed;
  logic        window_wait;
  logic        fault_hit;
  logic [1:0]  fault_index;
  logic        counter_hit;
  logic [2:0]  counter_index;

  logic        halted;
  logic        idle_q;
  logic [7:0]  credit_init;
  logic        halt_after_event;
  logic        any_fault;
  logic [31:0] read_value;

  logic [3:0]  fault_record_valid;
  logic [3:0]  fault_record_cause [4];
  logic [31:2] fault_record_pc [4];
  logic        block_record_valid;
  logic [1:0]  block_record_context;
  logic [31:2] block_record_pc;

  logic [7:0]  events;
  logic [7:0]  counter_clear;
  logic [47:0] counter_value [8];
  logic [15:0] counter_snapshot [8];

  // address decode
  assign word         = access_address;
  assign write_access = access_valid && access_write;
  assign read_access  = access_valid && !access_write;

  assign window_hit    = (word[9:7] == 3'b001);
  assign fault_hit     = (word[9:3] == 7'd2);
  assign fault_index   = word[2:1];
  assign counter_hit   = (word[9:4] == 6'd2);
  assign counter_index = word[3:1];

  // the idle flag is registered, because it depends on the bundle handshake
  // at the west port; HALT has stopped the intake by then
  always_ff @(posedge clk) begin
    if (rst)
      idle_q <= 1'b0;
    else
      idle_q <= pipeline_idle;
  end

  assign halted         = control_halt && idle_q;
  assign window_allowed = halted && CONTEXT_MASK[word[6:5]];

  // control and credit init
  // A CONTROL write is applied after a debug fault of the same cycle, so a
  // RESUME in that write still clears HALT.
  assign halt_after_event = control_halt || debug_fault_halt;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable     <= 1'b1;
      control_debug      <= 1'b0;
      control_halt       <= 1'b0;
      invalidate_request <= 1'b0;
      credit_init        <= 8'd8;
      credit_change      <= '0;
    end else begin
      control_halt       <= halt_after_event;
      invalidate_request <= 1'b0;
      credit_change      <= '0;
      if (write_access && (word == 10'd1)) begin
        control_enable     <= access_wdata[0];
        control_debug      <= access_wdata[1];
        control_halt       <= !access_wdata[3] && (halt_after_event || access_wdata[2]);
        invalidate_request <= access_wdata[4];
      end
      // the count moves by the change, so credits in flight stay counted
      if (write_access && (word == 10'd3)) begin
        credit_init   <= access_wdata[7:0];
        credit_change <= {1'b0, access_wdata[7:0]} - {1'b0, credit_init};
      end
    end
  end

  // fault records
  // A clearing write wins over a fault of the same cycle. The cause and PC
  // are read through the valid bit, so they need no reset.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || (write_access && (word == 10'(16 + 2 * c))))
        fault_record_valid[c] <= 1'b0;
      else if (fault_valid && (fault_ctx == 2'(c)))
        fault_record_valid[c] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (fault_valid && (fault_ctx == 2'(c)) && !fault_record_valid[c]) begin
        fault_record_cause[c] <= fault_cause;
        fault_record_pc[c]    <= fault_pc[31:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_access && (word == 10'd8)))
      block_record_valid <= 1'b0;
    else if (block_fault_valid)
      block_record_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (block_fault_valid && !block_record_valid) begin
      block_record_context <= block_fault_context;
      block_record_pc      <= block_fault_pc[31:2];
    end
  end

  assign any_fault = block_record_valid || ((fault_record_valid & CONTEXT_MASK) != '0);

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= event_bundle;
      events[1] <= event_vector;
      events[2] <= event_load;
      events[3] <= event_hit;
      events[4] <= event_miss;
      events[5] <= event_store;
      events[6] <= event_release;
      events[7] <= bundle_valid && !bundle_ready;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_counter
    assign counter_clear[n] = write_access && counter_hit && (counter_index == 3'(n));

    scp_counter u_counter (
      .clk       (clk),
      .rst       (rst),
      .clear     (counter_clear[n]),
      .increment (events[n]),
      .value     (counter_value[n])
    );

    always_ff @(posedge clk) begin
      if (rst)
        counter_snapshot[n] <= '0;
      else if (read_access && counter_hit && (counter_index == 3'(n)) && !word[0])
        counter_snapshot[n] <= counter_value[n][47:32];
    end
  end

  // register-file window
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_wait  <= 1'b0;
    end else begin
      window_valid <= access_valid && window_hit && window_allowed;
      window_wait  <= window_valid;
    end
  end

  assign window_write = access_write;
  assign window_ctx   = word[6:5];
  assign window_index = word[4:0];
  assign window_wdata = access_wdata;

  // read data
  always_comb begin
    case (word)
      10'd0:   read_value = IDENTIFICATION;
      10'd1:   read_value = {29'b0, control_halt, control_debug, control_enable};
      10'd2:   read_value = {28'b0, any_fault, queues_empty, store_buffer_empty, halted};
      10'd3:   read_value = {24'b0, credit_init};
      10'd4:   read_value = {{23{credits[8]}}, credits};
      10'd5:   read_value = {queue_head_pc, queue_head_ctx};
      10'd6:   read_value = {queue_head_valid, 14'b0, queue_head_load, queue_head_tag};
      10'd8:   read_value = block_record_valid ? {1'b1, 21'b0, block_record_context, 4'b0, CAUSE_CONTEXT} : '0;
      10'd9:   read_value = block_record_valid ? {block_record_pc, 2'b00} : '0;
      default: read_value = '0;
    endcase
    if (fault_hit && CONTEXT_MASK[fault_index] && fault_record_valid[fault_index]) begin
      if (word[0])
        read_value = {fault_record_pc[fault_index], 2'b00};
      else
        read_value = {1'b1, 27'b0, fault_record_cause[fault_index]};
    end
    if (counter_hit) begin
      if (word[0])
        read_value = {16'b0, counter_snapshot[counter_index]};
      else
        read_value = counter_value[counter_index][31:0];
    end
  end

  // response
  assign access_done  = (access_valid && !(window_hit && window_allowed)) || window_wait;
  assign access_error = !window_wait && window_hit && !window_allowed;
  assign access_rdata = window_wait ? window_rdata : read_value;

endmodule
