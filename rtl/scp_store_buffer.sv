module scp_store_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // store leaving the memory stage
  input  logic         enter,
  input  logic [20:2]  enter_addr,
  input  logic [31:0]  enter_data,
  input  logic [3:0]   enter_strb,

  // load forwarding, compared in EX and used in MEM
  input  logic         entering,
  input  logic [20:2]  lookup_addr,
  input  logic [3:0]   lookup_mask,
  input  logic         lookup_capture,
  output logic         lookup_overlap,
  output logic         lookup_cover,
  output logic [31:0]  lookup_data,

  // refill line check
  input  logic [20:5]  line_addr,
  output logic         line_busy,

  // oldest unsent entry to the request port
  output logic         send_valid,
  output logic [20:2]  send_addr,
  output logic [31:0]  send_data,
  output logic [3:0]   send_strb,
  input  logic         send_taken,

  input  logic         ack,

  output logic         full,
  output logic         empty,
  output logic [15:0]  entered_count
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_sent;
  logic [20:2]      entry_addr [DEPTH];
  logic [31:0]      entry_data [DEPTH];
  logic [3:0]       entry_strb [DEPTH];

  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] send_pointer;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_sent <= '0;
    end else begin
      if (ack)
        entry_valid[head] <= 1'b0;
      if (send_taken)
        entry_sent[send_pointer] <= 1'b1;
      if (enter)
        entry_valid[tail] <= 1'b1;
      if (enter)
        entry_sent[tail] <= 1'b0;
    end
  end

  // entry contents
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [20:2] stored_addr;
    logic [31:0] stored_data;
    logic [3:0]  stored_strb;

    scp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((enter & (tail == 3'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_addr <= enter_addr;
      stored_data <= enter_data;
      stored_strb <= enter_strb;
    end

    assign entry_addr[i] = stored_addr;
    assign entry_data[i] = stored_data;
    assign entry_strb[i] = stored_strb;
  end

  // pointers
  // the count's successor is kept in a register of its own, so that the
  // late enter only selects it
  logic [15:0] entered_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      send_pointer <= '0;
      entered_count <= '0;
      entered_next <= 16'd1;
    end else begin
      if (ack)
        head <= head + 3'd1;
      if (enter)
        tail <= tail + 3'd1;
      if (send_taken)
        send_pointer <= send_pointer + 3'd1;
      if (enter) begin
        entered_count <= entered_next;
        entered_next <= entered_next + 16'd1;
      end
    end
  end

  assign full = &entry_valid;
  assign empty = ~|entry_valid;

  // sending
  assign send_valid = entry_valid[send_pointer] & ~entry_sent[send_pointer];
  assign send_addr = entry_addr[send_pointer];
  assign send_data = entry_data[send_pointer];
  assign send_strb = entry_strb[send_pointer];

  // overlapping entries
  // the address in EX is compared with the entries as they will be after the
  // edge, with the store leaving MEM in the tail slot. no store can enter
  // while the load then waits in MEM, so the tail stays put and an
  // acknowledge can only remove entries from the registered result.
  logic [DEPTH-1:0] candidate_valid;
  logic [20:2]      candidate_addr [DEPTH];
  logic [3:0]       candidate_strb [DEPTH];
  logic [DEPTH-1:0] overlap;
  logic [DEPTH-1:0] covers;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entering && tail == 3'(i)) begin
        candidate_valid[i] = 1'b1;
        candidate_addr[i] = enter_addr;
        candidate_strb[i] = enter_strb;
      end else begin
        candidate_valid[i] = entry_valid[i];
        candidate_addr[i] = entry_addr[i];
        candidate_strb[i] = entry_strb[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      overlap[i] = candidate_valid[i] & (candidate_addr[i] == lookup_addr) & |(candidate_strb[i] & lookup_mask);
      covers[i] = (candidate_strb[i] & lookup_mask) == lookup_mask;
    end
  end

  logic [DEPTH-1:0] overlap_q;
  logic [DEPTH-1:0] covers_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      overlap_q <= '0;
      covers_q <= '0;
    end else if (lookup_capture) begin
      overlap_q <= overlap;
      covers_q <= covers;
    end
  end

  // youngest overlapping entry, chosen in MEM
  logic [DEPTH-1:0] younger [DEPTH];
  logic [DEPTH-1:0] select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      for (int j = 0; j < DEPTH; j++)
        younger[i][j] = 3'(j - i - 1) < 3'(tail - 3'(i) - 3'd1);
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      select[i] = overlap_q[i] & ~|(overlap_q & younger[i]);
  end

  always_comb begin
    lookup_data = '0;
    for (int i = 0; i < DEPTH; i++)
      lookup_data = lookup_data | ({32{select[i]}} & entry_data[i]);
  end

  assign lookup_overlap = |(overlap_q & entry_valid);
  assign lookup_cover = |(select & covers_q) & |(select & entry_valid);

  // refill line check
  always_comb begin
    line_busy = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      line_busy = line_busy | (entry_valid[i] & (entry_addr[i][20:5] == line_addr));
  end

endmodule
