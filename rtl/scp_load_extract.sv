module scp_load_extract (
  input  logic [31:0] word,
  input  logic [1:0]  offset,
  input  logic [1:0]  size,
  input  logic        is_unsigned,
  output logic [31:0] result
);

  logic [7:0]  byte_value;
  logic [15:0] half_value;

  always_comb begin
    case (offset)
      2'd0: byte_value = word[7:0];
      2'd1: byte_value = word[15:8];
      2'd2: byte_value = word[23:16];
      default: byte_value = word[31:24];
    endcase
  end

  assign half_value = offset[1] ? word[31:16] : word[15:0];

  always_comb begin
    case (size)
      2'd0: result = {{24{byte_value[7] & ~is_unsigned}}, byte_value};
      2'd1: result = {{16{half_value[15] & ~is_unsigned}}, half_value};
      default: result = word;
    endcase
  end

endmodule
