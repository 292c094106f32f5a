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

  // the sign bits of rows 0 to 15 are inverted and their extensions folded
  // into one constant, -(2^33 + 2^35 + ... + 2^63) modulo 2^64
  localparam logic [63:0] SIGN_CORRECTION = 64'h5555_5556_0000_0000;

  logic [33:0] multiplicand;
  logic [15:0] negative;
  logic [63:0] correction;
  logic [63:0] rows [18];
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] sum_row;
  logic [63:0] carry_row;
  logic [63:0] sum_q;
  logic [63:0] carry_q;
  logic        high_q;
  logic [63:0] product;

  function automatic logic [1:0][63:0] compress(
    input logic [63:0] x,
    input logic [63:0] y,
    input logic [63:0] z
  );
    logic [62:0] majority;
    majority = (x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  // operand a as a 33-bit value, sign- or zero-extended, on 34 bits
  assign multiplicand = {{2{signed_a & operand_a[31]}}, operand_a};

  // radix-4 booth rows of operand b taken as signed
  for (genvar digit = 0; digit < 16; digit++) begin : g_booth
    logic        below;
    logic        one;
    logic        two;
    logic [33:0] magnitude;
    logic [33:0] partial;

    if (digit == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = operand_b[2 * digit - 1];
    end

    assign one = operand_b[2 * digit] ^ below;
    assign two = (operand_b[2 * digit + 1] & ~operand_b[2 * digit] & ~below)
               | (~operand_b[2 * digit + 1] & operand_b[2 * digit] & below);
    assign negative[digit] = operand_b[2 * digit + 1];

    assign magnitude = ({34{one}} & multiplicand) | ({34{two}} & {multiplicand[32:0], 1'b0});
    assign partial = magnitude ^ {34{negative[digit]}};
    assign rows[digit] = 64'({~partial[33], partial[32:0]}) << (2 * digit);
  end

  // an unsigned operand b adds a times bit 31 at 2^32
  assign rows[16] = {operand_a & {32{operand_b[31] & ~signed_b}}, 32'd0};

  // the +1 of every negative row goes into the constant row
  always_comb begin
    correction = SIGN_CORRECTION;
    for (int digit = 0; digit < 16; digit++)
      correction[2 * digit] = negative[digit];
  end

  assign rows[17] = correction;

  // carry-save tree, 18 rows to 2. it is kept in plain logic, because
  // synthesis maps a sum of rows written with + to a chain of carry-propagate
  // adders.
  for (genvar index = 0; index < 6; index++) begin : g_level1
    assign {level1[2 * index + 1], level1[2 * index]} = compress(rows[3 * index], rows[3 * index + 1], rows[3 * index + 2]);
  end

  for (genvar index = 0; index < 4; index++) begin : g_level2
    assign {level2[2 * index + 1], level2[2 * index]} = compress(level1[3 * index], level1[3 * index + 1], level1[3 * index + 2]);
  end

  for (genvar index = 0; index < 2; index++) begin : g_level3
    assign {level3[2 * index + 1], level3[2 * index]} = compress(level2[3 * index], level2[3 * index + 1], level2[3 * index + 2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar index = 0; index < 2; index++) begin : g_level4
    assign {level4[2 * index + 1], level4[2 * index]} = compress(level3[3 * index], level3[3 * index + 1], level3[3 * index + 2]);
  end

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {carry_row, sum_row} = compress(level5[0], level5[1], level5[2]);

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_q <= sum_row;
      carry_q <= carry_row;
      high_q <= high;
    end
  end

  // second stage
  assign product = sum_q + carry_q;
  assign result = high_q ? product[63:32] : product[31:0];

endmodule
