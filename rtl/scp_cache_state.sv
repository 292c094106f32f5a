module scp_cache_state (
  input  logic       clk,
  input  logic       rst,

  input  logic [6:0] lookup_set,
  output logic       lookup_valid0,
  output logic       lookup_valid1,
  output logic       lookup_lru,

  input  logic       touch,
  input  logic [6:0] touch_set,
  input  logic       touch_way,

  input  logic       clear,
  input  logic [6:0] clear_set,
  input  logic       clear_way,

  input  logic       fill,
  input  logic [6:0] fill_set,
  input  logic       fill_way,

  input  logic       invalidate
);

  logic [127:0] valid0;
  logic [127:0] valid1;
  logic [127:0] lru;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      if (clear && !clear_way)
        valid0[clear_set] <= 1'b0;
      if (clear && clear_way)
        valid1[clear_set] <= 1'b0;
      if (fill && !fill_way)
        valid0[fill_set] <= 1'b1;
      if (fill && fill_way)
        valid1[fill_set] <= 1'b1;
    end
  end

  // lru holds the way to replace next
  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      if (touch)
        lru[touch_set] <= ~touch_way;
      if (fill)
        lru[fill_set] <= ~fill_way;
    end
  end

  assign lookup_valid0 = valid0[lookup_set];
  assign lookup_valid1 = valid1[lookup_set];
  assign lookup_lru = lru[lookup_set];

endmodule
