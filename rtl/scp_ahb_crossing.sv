module scp_ahb_crossing (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;
  logic armed;
  logic busy;
  logic capture;
  logic refuse;

  scp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // request capture
  // After a core reset this side is armed only once it has seen the request
  // low. A request found high before that was raised before or during the
  // reset, so it is refused. It is acknowledged with the error flag and
  // never performed.
  assign capture = request_sync && armed && !busy && !acknowledge;
  assign refuse  = request_sync && !armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed        <= 1'b0;
      busy         <= 1'b0;
      access_valid <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      access_valid <= capture;
      if (capture)
        busy <= 1'b1;
      else if (access_done)
        busy <= 1'b0;
      if (access_done || refuse)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // held operands and response
  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_wdata   <= request_wdata;
    end
    if (access_done) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end else if (refuse) begin
      response_error <= 1'b1;
    end
  end

endmodule
