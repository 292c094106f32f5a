module scp_ordering (
  input  logic        clk,
  input  logic        rst,
  input  logic        lmem_ack,

  input  logic        head_valid,
  input  logic [15:0] head_tag,
  output logic        release_head,
  output logic        vec_release
);

  logic        ack;
  logic [15:0] committed_count;
  logic [15:0] distance;
  logic        reached;

  // committed stores
  // This register counts the same pulses as the store buffer's own
  // acknowledge register: both ignore lmem_ack only while rst is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack             <= 1'b0;
      committed_count <= '0;
    end else begin
      ack             <= lmem_ack;
      committed_count <= committed_count + 16'(ack);
    end
  end

  // release compare
  // The distance is compared as a signed number, which is exact because
  // stores are held while they run 2^14 ahead of the oldest held tag. The
  // registered acknowledge only selects between distance and distance + 1,
  // which keeps it off the subtractor.
  assign distance     = committed_count - head_tag;
  assign reached      = !distance[15] || (ack && (distance == 16'hffff));
  assign release_head = head_valid && reached;

  always_ff @(posedge clk) begin
    if (rst)
      vec_release <= 1'b0;
    else
      vec_release <= release_head;
  end

endmodule
