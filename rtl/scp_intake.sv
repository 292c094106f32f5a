module scp_intake (
  input  logic         clk,
  input  logic         rst,

  input  logic         bundle_valid,
  input  logic [127:0] bundle_data,
  output logic         bundle_ready,

  input  logic         accept,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  output logic         handshake,
  output logic         empty
);

  logic [1:0]   count;
  logic [127:0] entry0;
  logic [127:0] entry1;
  logic         ready_q;
  logic         pop;
  logic         push;
  logic         room;

  // the ready flop is set during reset and masked with rst, so that a bundle
  // can be taken in the first cycle after the reset ends.
  assign bundle_ready = ready_q & ~rst;
  assign handshake = bundle_valid & bundle_ready;
  assign empty = (count == 2'd0);

  // bypass when empty
  assign out_valid = ~empty | handshake;
  assign out_data = empty ? bundle_data : entry0;
  assign pop = out_valid & out_ready;
  assign push = handshake & ~(empty & pop);

  // ready does not wait for the downstream stall. it stays high only while
  // the buffer could take one more bundle with nothing leaving.
  assign room = empty | ((count == 2'd1) & ~handshake);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= accept & room;
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, pop & ~empty};
  end

  always_ff @(posedge clk) begin
    if (push & (empty | (count == 2'd1 & pop)))
      entry0 <= bundle_data;
    else if (pop & (count == 2'd2))
      entry0 <= entry1;
    if (push & (count == 2'd1) & ~pop)
      entry1 <= bundle_data;
  end

endmodule
