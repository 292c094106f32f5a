module scp_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [2:0]  funct3,
  input  logic        alternate,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [31:0] shift_right;
  logic        less_signed;
  logic        less_unsigned;

  assign sum = alternate ? operand_a - operand_b : operand_a + operand_b;
  assign shift_right = 32'($signed({alternate & operand_a[31], operand_a}) >>> operand_b[4:0]);
  assign less_signed = $signed(operand_a) < $signed(operand_b);
  assign less_unsigned = operand_a < operand_b;

  always_comb begin
    case (funct3)
      3'b000:  result = sum;
      3'b001:  result = operand_a << operand_b[4:0];
      3'b010:  result = {31'd0, less_signed};
      3'b011:  result = {31'd0, less_unsigned};
      3'b100:  result = operand_a ^ operand_b;
      3'b101:  result = shift_right;
      3'b110:  result = operand_a | operand_b;
      default: result = operand_a & operand_b;
    endcase
  end

endmodule
