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
  logic [127:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         ready_q;
  logic         pop;
  logic         room;

  // the ready flop is set during reset and masked with rst, so that a bundle
  // can be taken in the first cycle after the reset ends
  assign bundle_ready = ready_q & ~rst;
  assign handshake = bundle_valid & bundle_ready;
  assign empty = (count == 2'd0);

  // bypass when empty
  assign out_valid = ~empty | handshake;
  assign out_data = empty ? bundle_data : entry[read_pointer];
  assign pop = out_valid & out_ready;

  // ready does not wait for the downstream stall. it stays high only while
  // the buffer could take one more bundle with nothing leaving.
  assign room = empty | ((count == 2'd1) & ~handshake);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= accept & room;
  end

  // every bundle taken is written, even one that passes straight through,
  // which keeps the entry flops independent of the downstream stall
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, handshake} - {1'b0, pop};
      if (handshake)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake)
      entry[write_pointer] <= bundle_data;
  end

endmodule
