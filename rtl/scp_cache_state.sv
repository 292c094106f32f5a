module scp_cache_state (
  input  logic       clk,
  input  logic       rst,

  input  logic [6:0] lookup_set,
  input  logic [6:0] next_set,
  input  logic       next_enters,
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

  // The valid bits for MEM are looked up a cycle early, for the set entering
  // from EX and for the set staying in MEM, each with this cycle's clear and
  // fill applied. The registered invalidate clears both, so the bits read are
  // exactly those of the array after the edge.
  logic next_clear;
  logic next_fill;
  logic same_clear;
  logic same_fill;
  logic next_valid0_q;
  logic next_valid1_q;
  logic same_valid0_q;
  logic same_valid1_q;
  logic entered_q;
  logic emptied_q;

  assign next_clear = clear & (clear_set == next_set);
  assign next_fill = fill & (fill_set == next_set);
  assign same_clear = clear & (clear_set == lookup_set);
  assign same_fill = fill & (fill_set == lookup_set);

  always_ff @(posedge clk) begin
    next_valid0_q <= (next_fill & ~fill_way) | (valid0[next_set] & ~(next_clear & ~clear_way));
    next_valid1_q <= (next_fill & fill_way) | (valid1[next_set] & ~(next_clear & clear_way));
    same_valid0_q <= (same_fill & ~fill_way) | (lookup_valid0 & ~(same_clear & ~clear_way));
    same_valid1_q <= (same_fill & fill_way) | (lookup_valid1 & ~(same_clear & clear_way));
  end

  always_ff @(posedge clk) begin
    entered_q <= next_enters;
    emptied_q <= rst | invalidate;
  end

  assign lookup_valid0 = ~emptied_q & (entered_q ? next_valid0_q : same_valid0_q);
  assign lookup_valid1 = ~emptied_q & (entered_q ? next_valid1_q : same_valid1_q);

  // lru holds the way to replace next
  // a hit updates it one cycle after it leaves MEM, to keep the tag compare
  // away from the 128 flops. any victim is correct, so the lag is harmless.
  logic       touch_q;
  logic [6:0] touch_set_q;
  logic       touch_way_q;

  always_ff @(posedge clk) begin
    if (rst)
      touch_q <= 1'b0;
    else
      touch_q <= touch;
  end

  always_ff @(posedge clk) begin
    touch_set_q <= touch_set;
    touch_way_q <= touch_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      if (touch_q)
        lru[touch_set_q] <= ~touch_way_q;
      if (fill)
        lru[fill_set] <= ~fill_way;
    end
  end

  assign lookup_lru = lru[lookup_set];

endmodule
