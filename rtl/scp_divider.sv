module scp_divider (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        clear,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  input  logic        signed_operation,
  input  logic        want_remainder,

  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  logic [5:0]  count;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic [31:0] divisor_q;
  logic        negate_quotient;
  logic        negate_remainder;
  logic        remainder_q;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [32:0] difference;

  assign dividend_negative = signed_operation & dividend[31];
  assign divisor_negative = signed_operation & divisor[31];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= '0;
    end else if (busy) begin
      count <= count + 6'd1;
      if (count == 6'd31) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else if (clear) begin
      done <= 1'b0;
    end
  end

  // restoring division on magnitudes, one quotient bit a cycle
  assign difference = {remainder, quotient[31]} - {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend_negative ? -dividend : dividend;
      divisor_q <= divisor_negative ? -divisor : divisor;
      negate_quotient <= (dividend_negative ^ divisor_negative) & (divisor != 32'd0);
      negate_remainder <= dividend_negative;
      remainder_q <= want_remainder;
    end else if (busy) begin
      if (difference[32]) begin
        remainder <= {remainder[30:0], quotient[31]};
        quotient <= {quotient[30:0], 1'b0};
      end else begin
        remainder <= difference[31:0];
        quotient <= {quotient[30:0], 1'b1};
      end
    end
  end

  always_comb begin
    if (remainder_q)
      result = negate_remainder ? -remainder : remainder;
    else
      result = negate_quotient ? -quotient : quotient;
  end

endmodule
