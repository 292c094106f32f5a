module scp_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        increment,
  output logic [47:0] value
);

  always_ff @(posedge clk) begin
    if (rst || clear)
      value <= '0;
    else if (increment)
      value <= value + 48'd1;
  end

endmodule
