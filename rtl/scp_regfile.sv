module scp_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,

  input  logic [4:0]  read_index_a,
  output logic [31:0] read_data_a,
  input  logic [4:0]  read_index_b,
  output logic [31:0] read_data_b
);

  logic [31:0] next_data;
  logic [31:0] read_array [0:31];

  assign next_data = rst ? 32'd0 : write_data;

  assign read_array[0] = '0;

  for (genvar index = 1; index < 32; index++) begin : g_register
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = rst | (write_enable & (write_index == 5'(index)));

    scp_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next_data;
    end

    assign read_array[index] = value;
  end

  // read ports
  assign read_data_a = read_array[read_index_a];
  assign read_data_b = read_array[read_index_b];

endmodule
