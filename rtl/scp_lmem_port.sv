module scp_lmem_port (
  input  logic         clk,
  input  logic         rst,

  // refill request
  input  logic         refill_request,
  input  logic [20:5]  refill_line,
  output logic         refill_sent,

  // store from the store buffer
  input  logic         store_valid,
  input  logic [20:2]  store_addr,
  input  logic [31:0]  store_data,
  input  logic [3:0]   store_strb,
  output logic         store_sent,

  // registered responses
  output logic         ack,
  output logic         beat_valid,
  output logic [127:0] beat_data,

  // local memory, south
  output logic         lmem_req_valid,
  output logic         lmem_req_write,
  output logic [20:2]  lmem_req_addr,
  output logic [31:0]  lmem_req_wdata,
  output logic [3:0]   lmem_req_wstrb,
  input  logic         lmem_req_ready,
  input  logic         lmem_rsp_valid,
  input  logic [127:0] lmem_rsp_data,
  input  logic         lmem_ack
);

  // A refill request is loaded only into an empty request register, and no
  // store is loaded while one is waiting. The refill then goes out after at
  // most the store on offer, and lmem_req_ready never reaches the victim's
  // valid bit.
  logic request_free;

  assign request_free = ~lmem_req_valid | lmem_req_ready;
  assign refill_sent = ~lmem_req_valid & refill_request;
  assign store_sent = request_free & ~refill_request & store_valid;

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      lmem_req_valid <= 1'b0;
      lmem_req_write <= 1'b0;
      lmem_req_wstrb <= '0;
    end else if (refill_sent) begin
      lmem_req_valid <= 1'b1;
      lmem_req_write <= 1'b0;
      lmem_req_wstrb <= '0;
    end else if (store_sent) begin
      lmem_req_valid <= 1'b1;
      lmem_req_write <= 1'b1;
      lmem_req_wstrb <= store_strb;
    end else if (lmem_req_ready) begin
      lmem_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_sent) begin
      lmem_req_addr <= {refill_line, 3'b000};
      lmem_req_wdata <= '0;
    end else if (store_sent) begin
      lmem_req_addr <= store_addr;
      lmem_req_wdata <= store_data;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ack <= lmem_ack;
      beat_valid <= lmem_rsp_valid;
    end
  end

  // a beat is written in the cycle after it arrives, so the data register needs no enable
  always_ff @(posedge clk)
    beat_data <= lmem_rsp_data;

endmodule
