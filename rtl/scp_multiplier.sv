module scp_multiplier (
  input  logic        clk,

  input  logic        advance,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        signed_a,
  input  logic        signed_b,
  input  logic        high,

  output logic [31:0] result
);

  logic [16:0] a_high;
  logic [16:0] b_high;
  logic [31:0] low_low;
  logic [33:0] low_high;
  logic [33:0] high_low;
  logic [31:0] high_high;
  logic        high_q;
  logic [63:0] product;

  // the operands are split into a 16-bit unsigned low half and a 17-bit
  // signed high half. the four partial products are registered in EX and
  // only their sum is left for MEM.
  assign a_high = {signed_a & operand_a[31], operand_a[31:16]};
  assign b_high = {signed_b & operand_b[31], operand_b[31:16]};

  always_ff @(posedge clk) begin
    if (advance) begin
      low_low <= operand_a[15:0] * operand_b[15:0];
      low_high <= 34'($signed({1'b0, operand_a[15:0]}) * $signed(b_high));
      high_low <= 34'($signed(a_high) * $signed({1'b0, operand_b[15:0]}));
      high_high <= 32'($signed(a_high) * $signed(b_high));
      high_q <= high;
    end
  end

  // second stage
  assign product = {32'd0, low_low}
                 + {{14{low_high[33]}}, low_high, 16'd0}
                 + {{14{high_low[33]}}, high_low, 16'd0}
                 + {high_high, 32'd0};

  assign result = high_q ? product[63:32] : product[31:0];

endmodule
