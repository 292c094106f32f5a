`timescale 1ns/1ps

module scp_tb;

  // record kinds and flags, as model/stimulus.py writes them
  localparam int KIND_HEADER = 0;
  localparam int KIND_BUNDLE = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_SYNC = 3;
  localparam int KIND_AHB = 4;
  localparam int KIND_LMEM = 5;
  localparam int KIND_CREDIT = 6;
  localparam int KIND_CORE_RESET = 7;
  localparam int KIND_AHB_RESET = 8;
  localparam int KIND_POKE = 9;
  localparam int KIND_NOISE = 10;
  localparam int KIND_GAPS = 11;
  localparam int KIND_END = 12;
  localparam int KIND_WAIT = 13;
  localparam int KIND_RESET_RACE = 14;
  localparam int KIND_RATE = 15;

  localparam int AHB_WRITE = 1;
  localparam int AHB_EXPECT_ERROR = 2;
  localparam int AHB_STALL_COUNT = 4;
  localparam int AHB_SUM_START = 8;
  localparam int AHB_SUM_CHECK = 16;
  localparam int AHB_EITHER = 64;
  localparam int AHB_HEAD = 128;
  // bench-only flags
  localparam int AHB_CUT = 256;
  localparam int AHB_MAY_ERROR = 512;
  localparam int AHB_PHANTOM = 1024;
  localparam int AHB_RACE = 2048;

  localparam int CREDIT_RETURN = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_RELEASE = 2;
  localparam int CREDIT_RELEASE_IDLE = 3;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int VEC_DEPTH = 1 << 16;
  localparam int STORE_DEPTH = 1 << 16;
  localparam int RELEASE_DEPTH = 1 << 15;
  localparam int OP_DEPTH = 1 << 12;

  localparam int STORE_DISTANCE = 1 << 14;
  localparam int ADDRESS_QUEUE = 128;
  localparam int RELEASE_LIMIT = 16;
  localparam int PROGRESS_LIMIT = 50000;
  localparam longint CYCLE_LIMIT = 3000000;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h00C;
  localparam logic [11:0] REG_CREDITS = 12'h010;
  localparam logic [11:0] REG_QUEUE_HEAD_TAG = 12'h018;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COUNTER_STALL = 12'h0B8;
  localparam logic [11:0] REG_COUNTER_STORES = 12'h0A8;

  // clocks and resets

  real core_period_ns = 1.111;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // the high half takes the odd picosecond, so the period is exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // hclk at 400 MHz, out of phase with core_clk
  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ports

  logic         bundle_valid = 1'b0;
  logic [127:0] bundle_data = '0;
  logic         bundle_ready;
  logic         vec_valid;
  logic [63:0]  vec_instr;
  logic [1:0]   vec_ctx;
  logic [31:0]  vec_operand_a;
  logic [31:0]  vec_operand_b;
  logic         vec_release;
  logic         vec_credit = 1'b0;
  logic         lmem_req_valid;
  logic         lmem_req_write;
  logic [20:2]  lmem_req_addr;
  logic [31:0]  lmem_req_wdata;
  logic [3:0]   lmem_req_wstrb;
  logic         lmem_req_ready = 1'b0;
  logic         lmem_rsp_valid = 1'b0;
  logic [127:0] lmem_rsp_data = '0;
  logic         lmem_ack = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  logic phantom_data = 1'b0;
  logic phantom_ready = 1'b1;
  assign ahb_hready = phantom_data ? phantom_ready : ahb_hreadyout;

  scp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .bundle_valid   (bundle_valid),
    .bundle_data    (bundle_data),
    .bundle_ready   (bundle_ready),
    .vec_valid      (vec_valid),
    .vec_instr      (vec_instr),
    .vec_ctx        (vec_ctx),
    .vec_operand_a  (vec_operand_a),
    .vec_operand_b  (vec_operand_b),
    .vec_release    (vec_release),
    .vec_credit     (vec_credit),
    .lmem_req_valid (lmem_req_valid),
    .lmem_req_write (lmem_req_write),
    .lmem_req_addr  (lmem_req_addr),
    .lmem_req_wdata (lmem_req_wdata),
    .lmem_req_wstrb (lmem_req_wstrb),
    .lmem_req_ready (lmem_req_ready),
    .lmem_rsp_valid (lmem_rsp_valid),
    .lmem_rsp_data  (lmem_rsp_data),
    .lmem_ack       (lmem_ack),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // expected traces

  logic [159:0] stim [0:STIM_DEPTH-1];
  logic [191:0] vec_expected [0:VEC_DEPTH-1];
  logic [63:0]  store_expected [0:STORE_DEPTH-1];
  logic [95:0]  release_expected [0:RELEASE_DEPTH-1];
  int record_count = 0;
  int vec_total = 0;
  int store_total = 0;
  int release_total = 0;
  logic [31:0] id_value = '0;
  string test_name = "";

  // failure and randomness

  bit failed = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL %s: %s", test_name, message);
      $finish;
    end
  endtask

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 0)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic logic [31:0] initial_word(input logic [31:0] word_address);
    logic [31:0] value;
    value = word_address * 32'h9E37_79B1 + 32'h7F4A_7C15;
    value ^= value >> 16;
    value = value * 32'h85EB_CA6B;
    value ^= value >> 13;
    value = value * 32'hC2B2_AE35;
    value ^= value >> 16;
    return value;
  endfunction

  // local memory

  logic [31:0] memory [int];

  function automatic logic [31:0] memory_word(input int word_address);
    if (memory.exists(word_address))
      return memory[word_address];
    return initial_word(word_address);
  endfunction

  int lmem_latency = 4;
  int lmem_gap = 0;
  int lmem_ready_percent = 100;
  longint ack_due [$];
  longint last_ack_due = 0;
  int unacked [$];
  bit refill_active = 1'b0;
  longint beat_due [2];
  int beats_sent = 0;
  logic [127:0] beat_data [2];
  bit request_waiting = 1'b0;
  logic [56:0] request_seen = '0;
  bit ack_driven = 1'b0;

  // vector engine

  int credits = 8;
  int credit_delay = 0;
  bit credit_exact = 1'b0;
  bit credit_hold = 1'b0;
  int credits_held = 0;
  int credit_write_op = -1;
  int credit_write_value = 0;
  int credit_init = 8;
  int in_flight = 0;
  longint credit_due [$];
  longint last_credit_due = 0;
  bit credit_driven = 1'b0;

  // heads seen by a racing queue-head read
  int head_op = -1;
  int head_first = -1;
  int head_last = -1;
  bit head_empty = 1'b0;
  int head_reads = 0;
  int head_full = 0;

  // trace positions

  int handshakes = 0;
  int vec_taken = 0;
  int vec_ptr = 0;
  int store_ptr = 0;
  int ack_ptr = 0;
  int release_ptr = 0;
  int loads_sent = 0;
  int vec_base = 0;
  int store_base = 0;
  int release_base = 0;
  longint load_left [0:RELEASE_DEPTH-1];
  longint release_ready_since = -1;
  longint last_progress = 0;
  longint stall_count = 0;
  longint stall_run = 0;
  longint handshake_cycle [0:VEC_DEPTH-1];
  logic [31:0] handshake_pc [0:VEC_DEPTH-1];

  // bundle driver

  logic [159:0] drive_queue [$];
  bit presenting = 1'b0;
  int idle_left = 0;
  int gap_percent = 0;
  bit driver_hold = 1'b1;

  // core reset window, as edge numbers

  bit core_quiet = 1'b1;
  longint quiet_from = 4;
  longint quiet_to = -1;
  longint flush_at = -1;
  int next_vec_base = 0;
  int next_store_base = 0;
  int next_release_base = 0;
  bit clean_reset = 1'b0;
  longint spurious_to = -1;
  longint reset_fall = -1;
  longint reset_end = -1;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = 0;
  realtime core_edge_time = 0;

  // coverage of the run, printed at the end
  int most_loads_waiting = 0;
  int most_stores_waiting = 0;
  int refills = 0;
  int longest_release = 0;
  int reset_errors = 0;
  int reset_late_okay = 0;
  int reset_write_op = -1;
  int reset_write_debug = -1;
  int cut_in_wait = 0;
  int race_errors = 0;
  int race_early_okay = 0;
  int race_late_okay = 0;
  int latency_checked = 0;
  int ahb_resets = 0;
  int cut_writes = 0;
  int cut_performed = 0;
  int cut_dropped = 0;

  // latency and throughput checks

  int latency_vec [$];
  longint latency_cycle [$];
  int window_start_vec = -1;
  int window_end_vec = -1;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  int window_start_handshake = 0;
  int window_end_handshake = 0;
  longint window_vec_start = 0;
  longint window_vec_end = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;

  // steady runs of a case: first handshake, first vector instruction, length
  int rate_handshake [$];
  int rate_vec [$];
  int rate_length [$];
  longint last_handshake_cycle = -2;
  int paced_vec [$];
  int paced_length [$];
  longint last_vec_cycle = -2;
  bit verbose = 1'b0;

  // core-domain process: sample at the edge, then drive for the next cycle

  always @(posedge core_clk) begin
    logic sample_valid, sample_ready, sample_vec, sample_release, sample_req;
    logic [191:0] expected;
    logic [63:0] store;
    longint now;
    int tag;
    bit progress;

    cycle++;
    core_edge_time = $realtime;
    now = cycle - 1;
    progress = 1'b0;
    sample_valid = bundle_valid;
    sample_ready = bundle_ready;
    sample_vec = vec_valid;
    sample_release = vec_release;
    sample_req = lmem_req_valid;

    // outputs while the core domain is in reset
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (sample_ready || sample_vec || sample_release || sample_req)
        fail($sformatf("output high in reset: bundle_ready %0b vec_valid %0b vec_release %0b lmem_req_valid %0b",
                       sample_ready, sample_vec, sample_release, sample_req));
    end

    // release tokens, against loads sent and acknowledges seen before this cycle
    if (!core_quiet) begin
      if (sample_release) begin
        progress = 1'b1;
        if (release_ptr >= loads_sent)
          fail($sformatf("release token %0d with no vector load sent before it", release_ptr - release_base));
        tag = int'(release_expected[release_ptr][31:0]);
        if (ack_ptr - store_base < tag)
          fail($sformatf("release token %0d for tag %0d after only %0d acknowledges", release_ptr - release_base,
                         tag, ack_ptr - store_base));
        if (load_left[release_ptr] >= now)
          fail($sformatf("release token %0d not after its load left", release_ptr - release_base));
        if (release_ready_since >= 0 && now - release_ready_since > longest_release)
          longest_release = int'(now - release_ready_since);
        release_ptr++;
        release_ready_since = -1;
      end
      if (release_ptr < loads_sent && ack_ptr - store_base >= int'(release_expected[release_ptr][31:0])) begin
        if (release_ready_since < 0)
          release_ready_since = now;
        else if (now - release_ready_since > RELEASE_LIMIT)
          fail($sformatf("release token %0d missing %0d cycles after its stores were committed",
                         release_ptr - release_base, now - release_ready_since));
      end
    end

    // vector instructions, with credits returned before this cycle
    if (!core_quiet && latency_vec.size() != 0 && latency_vec[0] == vec_ptr && latency_cycle[0] == now) begin
      if (credits <= 0)
        fail($sformatf("latency check of vector instruction %0d could not run: no credit", vec_ptr));
      if (!sample_vec)
        fail($sformatf("vector instruction %0d did not leave five cycles after its handshake", vec_ptr));
    end
    if (!core_quiet && latency_vec.size() != 0 && latency_cycle[0] < now) begin
      if (latency_vec[0] > vec_ptr)
        fail($sformatf("latency check of vector instruction %0d could not run: %0d instructions ahead of it",
                       latency_vec[0], latency_vec[0] - vec_ptr));
      else
        fail($sformatf("vector instruction %0d did not leave five cycles after its handshake", latency_vec[0]));
    end
    if (!core_quiet && paced_vec.size() != 0 && vec_ptr >= paced_vec[0] && !sample_vec && vec_waiting(now) &&
        credit_write_op < 0 && credits > 0)
      fail($sformatf("vector instruction %0d of a paced run still waits %0d cycles after its handshake, with a credit count of %0d",
                     vec_ptr - paced_vec[0], now - handshake_cycle[vec_expected[vec_ptr][47:32]], credits));
    if (sample_vec && !core_quiet) begin
      progress = 1'b1;
      if (credits + credit_write_gain() <= 0)
        fail($sformatf("vec_valid without a credit: count %0d", credits));
      if (vec_ptr >= vec_total)
        fail("vector instruction beyond the expected trace");
      expected = vec_expected[vec_ptr];
      if (vec_instr !== expected[191:128] || vec_ctx !== expected[1:0] || vec_operand_a !== expected[127:96]
          || vec_operand_b !== expected[95:64])
        fail($sformatf("vector instruction %0d (bundle %0d): expected word %h context %0d operands %h %h, seen %h %0d %h %h",
                       vec_ptr, expected[63:32], expected[191:128], expected[1:0], expected[127:96], expected[95:64],
                       vec_instr, vec_ctx, vec_operand_a, vec_operand_b));
      if (latency_vec.size() != 0 && latency_vec[0] == vec_ptr) begin
        if (latency_cycle[0] != now)
          fail($sformatf("vector instruction %0d left %0d cycles after its handshake, not 5", vec_ptr,
                         now - latency_cycle[0] + 5));
        void'(latency_vec.pop_front());
        void'(latency_cycle.pop_front());
        latency_checked++;
      end
      foreach (rate_vec[run])
        if (vec_ptr > rate_vec[run] && vec_ptr < rate_vec[run] + rate_length[run] && now != last_vec_cycle + 1)
          fail($sformatf("vector instruction %0d of a steady run left %0d cycles after the one before",
                         vec_ptr - rate_vec[run], now - last_vec_cycle));
      if (rate_vec.size() != 0 && vec_ptr == rate_vec[0] + rate_length[0] - 1) begin
        void'(rate_handshake.pop_front());
        void'(rate_vec.pop_front());
        void'(rate_length.pop_front());
      end
      last_vec_cycle = now;
      if (verbose)
        $display("%0d: vector instruction %0d sent", now, vec_ptr);
      if (vec_ptr == window_start_vec)
        window_vec_start = now;
      if (vec_ptr == window_end_vec)
        window_vec_end = now;
      if (expected[8]) begin
        load_left[loads_sent] = now;
        loads_sent++;
        if (loads_sent - release_ptr > most_loads_waiting)
          most_loads_waiting = loads_sent - release_ptr;
        if (loads_sent - release_ptr > ADDRESS_QUEUE)
          fail($sformatf("%0d vector loads wait for release", loads_sent - release_ptr));
      end
      vec_ptr++;
      if (paced_vec.size() != 0 && vec_ptr >= paced_vec[0] + paced_length[0]) begin
        void'(paced_vec.pop_front());
        void'(paced_length.pop_front());
      end
      credits--;
      in_flight++;
      if (in_flight > engine_slots())
        fail($sformatf("vector instruction %0d sent with %0d already in the engine, which has %0d slots", vec_ptr - 1,
                       in_flight - 1, engine_slots()));
      if (credit_hold)
        credits_held++;
      else if (credit_exact) begin
        if (last_credit_due >= cycle + credit_delay)
          fail("bench: a credit cannot return at its fixed delay");
        last_credit_due = cycle + credit_delay;
        credit_due.push_back(last_credit_due);
      end else begin
        last_credit_due = (last_credit_due + 1 > cycle + random_below(credit_delay + 1)) ?
                          last_credit_due + 1 : cycle + random_below(credit_delay + 1);
        credit_due.push_back(last_credit_due);
      end
    end
    if (credit_driven && !core_quiet) begin
      credits++;
      in_flight--;
    end

    // bundle handshakes
    if (sample_valid && sample_ready && !core_quiet) begin
      logic [159:0] entry;
      progress = 1'b1;
      if (!presenting || drive_queue.size() == 0)
        fail("bundle taken while none was offered");
      entry = drive_queue.pop_front();
      presenting = 1'b0;
      if (entry[151]) begin
        latency_vec.push_back(int'(entry[148:128]));
        latency_cycle.push_back(now + 5);
      end
      if (entry[150]) begin
        window_start_vec = int'(entry[148:128]);
        window_start_cycle = now;
        window_start_handshake = handshakes;
        window_start_time = $realtime;
      end
      if (entry[149]) begin
        window_end_vec = int'(entry[148:128]);
        window_end_cycle = now;
        window_end_handshake = handshakes;
        window_end_time = $realtime;
      end
      foreach (rate_handshake[run])
        if (handshakes > rate_handshake[run] && handshakes < rate_handshake[run] + rate_length[run] &&
            now != last_handshake_cycle + 1)
          fail($sformatf("bundle %0d of a steady run taken %0d cycles after the one before",
                         handshakes - rate_handshake[run], now - last_handshake_cycle));
      last_handshake_cycle = now;
      if (verbose)
        $display("%0d: bundle %0d taken, context %0d", now, handshakes, entry[1:0]);
      handshake_cycle[handshakes % VEC_DEPTH] = now;
      handshake_pc[handshakes % VEC_DEPTH] = entry[31:0];
      if (vec_taken < vec_total && int'(vec_expected[vec_taken][63:32]) == handshakes)
        vec_taken++;
      handshakes++;
    end

    // every head that a racing queue-head read may sample in this cycle
    if (!core_quiet && head_op >= 0 && !op_done[head_op] && op_accepted[head_op] >= 0 &&
        op_accepted[head_op] <= now) begin
      if (vec_ptr < vec_taken) begin
        if (head_first < 0)
          head_first = vec_ptr;
        head_last = vec_ptr;
        if (!vec_waiting(now))
          head_empty = 1'b1;
      end else
        head_empty = 1'b1;
    end
    if (sample_valid && !sample_ready && cycle > quiet_to)
      stall_count++;

    // local-memory requests
    if (sample_req && !core_quiet) begin
      logic [56:0] request;
      request = {lmem_req_write, lmem_req_addr, lmem_req_wdata, lmem_req_wstrb};
      if (request_waiting && request !== request_seen)
        fail($sformatf("lmem request changed while waiting: %h then %h", request_seen, request));
      if (lmem_req_ready) begin
        progress = 1'b1;
        if (lmem_req_write) begin
          if (store_ptr >= store_total)
            fail($sformatf("store to word %h beyond the expected trace", lmem_req_addr));
          store = store_expected[store_ptr];
          if (lmem_req_wstrb !== store[63:60] || lmem_req_addr !== store[50:32] ||
              (lmem_req_wdata & {{8{store[63]}}, {8{store[62]}}, {8{store[61]}}, {8{store[60]}}}) !== store[31:0])
            fail($sformatf("store %0d: expected word %h data %h strobe %h, seen %h %h %h", store_ptr - store_base,
                           store[50:32], store[31:0], store[63:60], lmem_req_addr, lmem_req_wdata, lmem_req_wstrb));
          begin
            logic [31:0] word;
            word = memory_word(int'(lmem_req_addr));
            for (int lane = 0; lane < 4; lane++)
              if (lmem_req_wstrb[lane])
                word[8*lane +: 8] = lmem_req_wdata[8*lane +: 8];
            memory[int'(lmem_req_addr)] = word;
          end
          if (unacked.size() >= 8)
            fail("more than eight stores sent and not acknowledged");
          unacked.push_back(int'(lmem_req_addr));
          if (unacked.size() > most_stores_waiting)
            most_stores_waiting = unacked.size();
          last_ack_due = (last_ack_due + 1 > now + lmem_latency) ? last_ack_due + 1 : now + lmem_latency;
          ack_due.push_back(last_ack_due);
          store_ptr++;
        end else begin
          if (lmem_req_addr[4:2] != 3'd0 || lmem_req_wdata != '0 || lmem_req_wstrb != '0)
            fail($sformatf("refill request %h with data %h strobe %h", lmem_req_addr, lmem_req_wdata, lmem_req_wstrb));
          if (refill_active)
            fail("second refill request while one is outstanding");
          foreach (unacked[index])
            if (unacked[index] >> 3 == int'(lmem_req_addr) >> 3)
              fail($sformatf("refill of line %h while a store to word %h is not acknowledged", lmem_req_addr,
                             unacked[index]));
          for (int word = 0; word < 8; word++)
            beat_data[word / 4][32*(word % 4) +: 32] = memory_word((int'(lmem_req_addr) & ~7) + word);
          refill_active = 1'b1;
          refills++;
          if (verbose)
            $display("%0d: refill request for word %h", now, lmem_req_addr);
          beats_sent = 0;
          beat_due[0] = now + lmem_latency;
          beat_due[1] = beat_due[0] + 1 + random_below(lmem_gap + 1);
        end
        request_waiting = 1'b0;
      end else begin
        request_waiting = 1'b1;
        request_seen = request;
      end
    end else
      request_waiting = 1'b0;

    // acknowledges seen by the block in the cycle that just ended
    if (ack_driven && !core_quiet) begin
      ack_ptr++;
      void'(unacked.pop_front());
      progress = 1'b1;
    end

    // store bound, against the oldest waiting vector load and the oldest vector instruction not sent
    if (!core_quiet && release_ptr < release_total && release_ptr < release_base + RELEASE_DEPTH &&
        int'(release_expected[release_ptr][95:64]) < handshakes && store_ptr - store_base >
        int'(release_expected[release_ptr][31:0]) + STORE_DISTANCE && release_ptr >= release_base)
      fail($sformatf("%0d stores sent while the vector load with tag %0d waits", store_ptr - store_base,
                     release_expected[release_ptr][31:0]));
    if (!core_quiet && vec_ptr < vec_total && int'(vec_expected[vec_ptr][63:32]) < handshakes &&
        store_ptr - store_base > int'(vec_expected[vec_ptr][31:16]) + STORE_DISTANCE)
      fail($sformatf("%0d stores sent while vector instruction %0d with tag %0d is not sent", store_ptr - store_base,
                     vec_ptr - vec_base, vec_expected[vec_ptr][31:16]));

    // watchdog
    if (progress)
      last_progress = cycle;
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("no progress for %0d cycles: %0d handshakes, vector %0d of %0d, store %0d of %0d, release %0d of %0d",
                     PROGRESS_LIMIT, handshakes, vec_ptr, vec_total, store_ptr, store_total, release_ptr, release_total));
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
    stall_run = (sample_valid && !sample_ready) ? stall_run + 1 : 0;

    // core reset entered at this edge
    if (cycle == flush_at) begin
      core_quiet = 1'b1;
      driver_hold = 1'b1;
      vec_base = next_vec_base;
      store_base = next_store_base;
      release_base = next_release_base;
      flush_core_side();
      if (clean_reset)
        memory.delete();
    end

    // drive the next cycle
    if (cycle == quiet_to) begin
      core_quiet = 1'b0;
      driver_hold = 1'b0;
    end
    ack_driven = 1'b0;
    credit_driven = 1'b0;
    lmem_ack <= 1'b0;
    lmem_rsp_valid <= 1'b0;
    vec_credit <= 1'b0;
    if (core_quiet) begin
      if (cycle <= spurious_to) begin
        lmem_ack <= random_next() % 3 == 0;
        vec_credit <= random_next() % 3 == 0;
        lmem_rsp_valid <= random_next() % 4 == 0;
        lmem_rsp_data <= {random_next(), random_next(), random_next(), random_next()};
      end
      lmem_req_ready <= random_next() % 2 == 0;
    end else begin
      if (ack_due.size() != 0 && ack_due[0] <= cycle) begin
        if (ack_due[0] < cycle)
          fail("bench: acknowledge scheduled in the past");
        void'(ack_due.pop_front());
        lmem_ack <= 1'b1;
        ack_driven = 1'b1;
      end
      if (refill_active && beats_sent < 2 && beat_due[beats_sent] == cycle) begin
        lmem_rsp_valid <= 1'b1;
        lmem_rsp_data <= beat_data[beats_sent];
        if (verbose)
          $display("%0d: refill beat %0d", cycle, beats_sent);
        beats_sent++;
        if (beats_sent == 2)
          refill_active = 1'b0;
      end else if (random_next() % 2 == 0)
        lmem_rsp_data <= {random_next(), random_next(), random_next(), random_next()};
      lmem_req_ready <= random_below(100) < lmem_ready_percent;
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        vec_credit <= 1'b1;
        credit_driven = 1'b1;
      end
    end

    // bundle driver
    if (driver_hold) begin
      bundle_valid <= 1'b0;
      presenting = 1'b0;
    end else if (!presenting) begin
      bundle_valid <= 1'b0;
      if (idle_left > 0)
        idle_left--;
      else if (drive_queue.size() != 0) begin
        if (drive_queue[0][159:152] == KIND_IDLE) begin
          idle_left = int'(drive_queue[0][151:128]) - 1;
          void'(drive_queue.pop_front());
        end else if (gap_percent == 0 || random_below(100) >= gap_percent) begin
          bundle_valid <= 1'b1;
          bundle_data <= drive_queue[0][127:0];
          presenting = 1'b1;
        end
      end
    end
  end

  // a CREDIT_INIT write in progress may already have taken effect
  function automatic int credit_write_gain();
    if (credit_write_op >= 0 && credit_write_value > credit_init)
      return credit_write_value - credit_init;
    return 0;
  endfunction

  // the engine has CREDIT_INIT slots
  function automatic int engine_slots();
    return credit_init + credit_write_gain();
  endfunction

  // vector instruction vec_ptr has been taken and could have left by now
  function automatic bit vec_waiting(input longint now);
    if (vec_ptr >= vec_taken)
      return 1'b0;
    return now >= handshake_cycle[vec_expected[vec_ptr][47:32]] + 5;
  endfunction

  task automatic release_credits(input int count);
    if (count == 0 || count > credits_held)
      count = credits_held;
    for (int index = 0; index < count; index++) begin
      last_credit_due = (last_credit_due + 1 > cycle + index) ? last_credit_due + 1 : cycle + index;
      credit_due.push_back(last_credit_due);
    end
    credits_held -= count;
    credit_hold = credits_held > 0;
  endtask

  // AHB-Lite master

  logic [11:0] op_addr [0:OP_DEPTH-1];
  logic [2:0]  op_size [0:OP_DEPTH-1];
  logic [31:0] op_wdata [0:OP_DEPTH-1];
  logic [31:0] op_expected [0:OP_DEPTH-1];
  logic [31:0] op_mask [0:OP_DEPTH-1];
  int          op_flags [0:OP_DEPTH-1];
  bit          op_done [0:OP_DEPTH-1];
  longint      op_accepted [0:OP_DEPTH-1];
  realtime     op_accepted_time [0:OP_DEPTH-1];
  bit          op_error [0:OP_DEPTH-1];
  logic [31:0] op_rdata [0:OP_DEPTH-1];
  realtime     op_done_time [0:OP_DEPTH-1];
  int op_next = 0;
  int ahb_queue [$];
  int address_op = -1;
  int data_op = -1;
  bit error_first = 1'b0;
  bit idle_address = 1'b0;
  bit idle_data = 1'b0;
  bit ahb_quiet = 1'b1;
  longint ahb_check_from = 0;
  longint ahb_check_to = -1;
  longint ahb_garbage_to = -1;
  longint ahb_release_edge = -1;
  bit noise = 1'b0;
  logic [31:0] sum = '0;
  int ahb_completed = 0;

  function automatic int new_op(input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                                input logic [31:0] expected, input logic [31:0] mask, input int flags);
    int id;
    id = op_next % OP_DEPTH;
    op_next++;
    op_addr[id] = address;
    op_size[id] = size;
    op_wdata[id] = wdata;
    op_expected[id] = expected;
    op_mask[id] = mask;
    op_flags[id] = flags;
    op_done[id] = 1'b0;
    op_accepted[id] = -1;
    op_accepted_time[id] = -1.0;
    return id;
  endfunction

  function automatic string op_text(input int id);
    if ((op_flags[id] & AHB_WRITE) != 0)
      return $sformatf("AHB write of %h to %h", op_wdata[id], op_addr[id]);
    return $sformatf("AHB read of %h", op_addr[id]);
  endfunction

  task automatic complete(input int id, input logic error, input logic [31:0] rdata);
    int flags;
    logic [31:0] expected;
    flags = op_flags[id];
    op_done[id] = 1'b1;
    ahb_completed++;
    last_progress = cycle;
    op_error[id] = error;
    op_rdata[id] = rdata;
    op_done_time[id] = $realtime;
    // the write moves the count by the change of CREDIT_INIT, at some point inside the transfer
    if (id == credit_write_op) begin
      credit_write_op = -1;
      if (!error) begin
        credits += credit_write_value - credit_init;
        credit_init = credit_write_value;
      end
    end
    // the CONTROL write that meets a core reset sets DEBUG only if it completes after the reset. one that
    // completes before it was performed before the reset, which clears it
    if (id == reset_write_op) begin
      if ($test$plusargs("verbose"))
        $display("%0d: reset write accepted %0.2f ns from the fall, completed %0.2f ns from it, error %0b, reset ends at cycle %0d",
                 cycle, op_accepted_time[id] - reset_fall_time, $realtime - reset_fall_time, error, reset_end);
      reset_write_op = -1;
      reset_write_debug = (!error && reset_fall_time > op_accepted_time[id] - 5.0 && cycle >= reset_end) ?
                          int'(op_wdata[id][1]) : 0;
    end else if ((flags & AHB_WRITE) != 0 && op_addr[id] == REG_CONTROL)
      reset_write_debug = -1;
    if ((flags & AHB_CUT) != 0)
      return;
    if ((flags & AHB_EXPECT_ERROR) != 0) begin
      if (!error)
        fail($sformatf("%s: expected an ERROR response, got OKAY", op_text(id)));
      return;
    end
    if (error) begin
      if ((flags & AHB_MAY_ERROR) != 0 && reset_fall >= 0 && op_accepted[id] <= reset_end && cycle >= reset_fall) begin
        reset_errors++;
        return;
      end
      fail($sformatf("%s: unexpected ERROR response", op_text(id)));
    end
    // a transfer performed just before the reset may still complete within three hclk cycles of the fall.
    // one started well inside the reset must be refused, even if it completes after the reset
    if (reset_fall >= 0 && cycle >= reset_fall && cycle < reset_end && $realtime > reset_fall_time + 7.51)
      fail($sformatf("%s: OKAY while the core domain is in reset, %0.2f ns after core_rst_n fell", op_text(id),
                     $realtime - reset_fall_time));
    if (reset_fall >= 0 && op_accepted_time[id] > reset_fall_time + 10.0 && op_accepted_time[id] < reset_rise_time - 15.0)
      fail($sformatf("%s: OKAY for a transfer started %0.2f ns into a core reset", op_text(id),
                     op_accepted_time[id] - reset_fall_time));
    if (reset_fall >= 0 && cycle >= reset_fall && cycle < reset_end)
      reset_late_okay++;
    if ((flags & AHB_WRITE) != 0) begin
      if (op_addr[id] == REG_COUNTER_STALL || op_addr[id] == REG_COUNTER_STALL + 4)
        stall_count = 0;
      return;
    end
    if ((flags & AHB_HEAD) != 0) begin
      check_head(id, rdata);
      return;
    end
    // a write cut by an AHB reset was performed with its data or not at all
    if ((flags & AHB_EITHER) != 0) begin
      if (rdata !== op_expected[id] && rdata !== op_wdata[id])
        fail($sformatf("%s after a write cut by an AHB reset: read %h, neither %h as before nor %h as written",
                       op_text(id), rdata, op_wdata[id], op_expected[id]));
      cut_writes++;
      if (op_expected[id] !== op_wdata[id]) begin
        if (rdata === op_expected[id])
          cut_performed++;
        else
          cut_dropped++;
      end
      return;
    end
    expected = op_expected[id];
    if (op_addr[id] == REG_CONTROL && !op_mask[id][1] && reset_write_debug >= 0) begin
      expected[1] = reset_write_debug[0];
      op_mask[id][1] = 1'b1;
    end
    if ((flags & AHB_STALL_COUNT) != 0)
      expected = stall_count[31:0];
    if ((flags & AHB_SUM_START) != 0)
      sum = rdata;
    if ((flags & AHB_SUM_CHECK) != 0)
      rdata = rdata + sum;
    if ((rdata & op_mask[id]) !== (expected & op_mask[id]))
      fail($sformatf("%s: expected %h (mask %h), read %h", op_text(id), expected, op_mask[id], rdata));
  endtask

  function automatic logic [31:0] head_field(input logic [11:0] address, input int index);
    if (address == REG_QUEUE_HEAD_TAG)
      return {1'b1, 14'd0, vec_expected[index][8], vec_expected[index][31:16]};
    return handshake_pc[vec_expected[index][47:32]];
  endfunction

  // tag bits 15:0 are compared only for a vector load
  function automatic logic [31:0] head_mask(input logic [11:0] address, input int index);
    if (address == REG_QUEUE_HEAD_TAG && !vec_expected[index][8])
      return 32'hFFFF_0000;
    return '1;
  endfunction

  task automatic check_head(input int id, input logic [31:0] rdata);
    bit match;
    string heads;
    head_op = -1;
    if (head_first < 0 && !head_empty)
      fail($sformatf("%s racing the vector output could not be checked: no core cycle inside it", op_text(id)));
    match = head_empty && rdata === '0;
    heads = "";
    if (head_empty)
      heads = "0";
    for (int index = head_first; index >= 0 && index <= head_last; index++) begin
      if ((rdata & head_mask(op_addr[id], index)) === (head_field(op_addr[id], index) & head_mask(op_addr[id], index)))
        match = 1'b1;
      if (heads.len() != 0)
        heads = {heads, " "};
      heads = {heads, $sformatf("%h", head_field(op_addr[id], index))};
    end
    if (!match)
      fail($sformatf("%s racing the vector output: read %h, expected one of %s", op_text(id), rdata, heads));
    head_reads++;
    if (!head_empty)
      head_full++;
  endtask

  task automatic drive_address(input int id);
    address_op = id;
    idle_address = 1'b0;
    ahb_hsel <= (op_flags[id] & AHB_PHANTOM) == 0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= op_addr[id];
    ahb_hwrite <= (op_flags[id] & AHB_WRITE) != 0;
    ahb_hsize <= op_size[id];
  endtask

  task automatic drive_idle();
    idle_address = 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= random_next() % 2 == 0;
    ahb_haddr <= 12'(random_next());
    if (random_next() % 2 == 0) begin
      ahb_hsel <= 1'b1;
      idle_address = 1'b1;
    end else begin
      ahb_hsel <= 1'b0;
      if (random_next() % 4 == 0)
        ahb_htrans <= 2'b10;
    end
  endtask

  always @(posedge hclk) begin
    logic ready_in;
    hcycle++;
    ready_in = ahb_hready;

    if (hcycle >= ahb_check_from && hcycle <= ahb_check_to && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("AHB reset: hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));

    if (ahb_quiet) begin
      phantom_data <= 1'b0;
      if (hcycle <= ahb_garbage_to && hcycle >= ahb_check_from - 1) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        ahb_haddr <= REG_COUNTER_STORES;
        ahb_hsize <= 3'd2;
        ahb_hwdata <= random_next();
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      if (hcycle == ahb_release_edge) begin
        ahb_quiet = 1'b0;
        if (ahb_queue.size() != 0)
          drive_address(ahb_queue.pop_front());
      end
    end else begin
      // data phase
      if (data_op >= 0) begin
        if (ready_in) begin
          if (ahb_hresp && !error_first)
            fail($sformatf("%s: ERROR response without its first cycle", op_text(data_op)));
          if (!ahb_hresp && error_first)
            fail($sformatf("%s: ERROR response not completed", op_text(data_op)));
          complete(data_op, ahb_hresp, ahb_hrdata);
          data_op = -1;
          error_first = 1'b0;
        end else if (ahb_hresp)
          error_first = 1'b1;
        else if (error_first)
          fail($sformatf("%s: ERROR response not completed", op_text(data_op)));
      end else if (idle_data && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("idle transfer answered with hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));

      // address phase
      if (ready_in) begin
        idle_data = 1'b0;
        phantom_data <= 1'b0;
        if (address_op >= 0) begin
          op_accepted[address_op] = cycle;
          op_accepted_time[address_op] = $realtime;
          if ((op_flags[address_op] & AHB_HEAD) != 0) begin
            head_op = address_op;
            head_first = -1;
            head_last = -1;
            head_empty = 1'b0;
          end
          if (op_addr[address_op] == REG_CREDIT_INIT && (op_flags[address_op] & AHB_WRITE) != 0 &&
              (op_flags[address_op] & (AHB_PHANTOM | AHB_RACE)) == 0) begin
            credit_write_op = address_op;
            credit_write_value = int'(op_wdata[address_op][7:0]);
          end
          if ((op_flags[address_op] & AHB_PHANTOM) != 0) begin
            phantom_data <= 1'b1;
            op_done[address_op] = 1'b1;
          end else begin
            data_op = address_op;
            ahb_hwdata <= op_wdata[address_op];
          end
          address_op = -1;
        end else
          idle_data = idle_address;
        idle_address = 1'b0;
        if (ahb_queue.size() != 0)
          drive_address(ahb_queue.pop_front());
        else if (noise && data_op < 0 && random_below(100) < 10) begin
          if (random_next() % 2 == 0)
            drive_address(new_op(REG_ID, 3'd2, '0, id_value, '1, AHB_MAY_ERROR));
          else
            drive_address(new_op(12'(random_next()), 3'd2, random_next(), '0, '0, AHB_PHANTOM | AHB_WRITE));
        end else
          drive_idle();
      end
      phantom_ready <= random_below(100) >= 30;
    end
  end

  task automatic ahb_do(input int id);
    ahb_queue.push_back(id);
    while (!op_done[id])
      @(posedge hclk);
  endtask

  // present an address phase between hclk edges
  task automatic ahb_present_now(input int id);
    if (address_op >= 0)
      fail("AHB access after the core reset could not start: the address phase is busy");
    address_op = id;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = op_addr[id];
    ahb_hwrite = (op_flags[id] & AHB_WRITE) != 0;
    ahb_hsize = op_size[id];
    idle_address = 1'b0;
  endtask

  // true within 20 ps of an hclk rising edge, where a blocking drive would race the master
  function automatic bit near_hclk_edge();
    real phase;
    phase = $realtime - 1.62;
    phase = phase - 2.5 * $floor(phase / 2.5);
    return phase < 0.02 || phase > 2.48;
  endfunction

  // sequencer steps

  task automatic do_sync(input logic [159:0] record);
    int want_handshakes, want_vec, want_store, want_release, drain;
    longint start;
    want_handshakes = int'(record[31:0]);
    want_vec = int'(record[63:32]);
    want_store = int'(record[95:64]);
    want_release = int'(record[127:96]);
    drain = int'(record[151:128]);
    start = cycle;
    while (!(handshakes >= want_handshakes && vec_ptr >= want_vec && store_ptr >= want_store && ack_ptr >= want_store
             && release_ptr >= want_release && credit_due.size() == 0 && !refill_active)) begin
      @(posedge core_clk);
      if (cycle - start > 400000)
        fail($sformatf("sync not reached: handshakes %0d of %0d, vector %0d of %0d, store %0d of %0d, acknowledged %0d, release %0d of %0d",
                       handshakes, want_handshakes, vec_ptr, want_vec, store_ptr, want_store, ack_ptr, release_ptr,
                       want_release));
    end
    repeat (drain) @(posedge core_clk);
    if (handshakes != want_handshakes || vec_ptr != want_vec || store_ptr != want_store || release_ptr != want_release)
      fail($sformatf("activity past the sync point: handshakes %0d of %0d, vector %0d of %0d, store %0d of %0d, release %0d of %0d",
                     handshakes, want_handshakes, vec_ptr, want_vec, store_ptr, want_store, release_ptr, want_release));
  endtask

  task automatic do_ahb(input logic [159:0] record);
    int flags;
    flags = int'(record[31:16]);
    ahb_do(new_op(record[11:0], record[14:12], record[63:32], record[95:64], record[127:96], flags));
  endtask

  task automatic flush_core_side();
    drive_queue.delete();
    presenting = 1'b0;
    idle_left = 0;
    ack_due.delete();
    unacked.delete();
    last_ack_due = 0;
    refill_active = 1'b0;
    request_waiting = 1'b0;
    credit_due.delete();
    last_credit_due = 0;
    credit_hold = 1'b0;
    credits_held = 0;
    credits = 8;
    credit_init = 8;
    credit_write_op = -1;
    in_flight = 0;
    handshakes = 0;
    vec_ptr = vec_base;
    vec_taken = vec_base;
    store_ptr = store_base;
    ack_ptr = store_base;
    release_ptr = release_base;
    loads_sent = release_base;
    release_ready_since = -1;
    latency_vec.delete();
    latency_cycle.delete();
    rate_handshake.delete();
    rate_vec.delete();
    rate_length.delete();
    paced_vec.delete();
    paced_length.delete();
    stall_count = 0;
  endtask

  task automatic core_reset_ahb(input int write_id, input longint fall, input int low);
    while (!op_done[write_id])
      @(posedge hclk);
    while (cycle < fall + low - 16) begin
      ahb_do(new_op(REG_ID, 3'd2, '0, id_value, '1, AHB_MAY_ERROR));
      repeat (random_below(3)) @(posedge hclk);
    end
  endtask

  task automatic do_core_reset(input logic [159:0] record);
    int remaining, low, lead, write_id;
    bit ahb_during;
    longint fall;
    remaining = int'(record[15:0]);
    low = int'(record[31:16]);
    ahb_during = record[129];
    lead = int'(record[143:136]);
    if (low < 6)
      fail("bench: core reset shorter than six cycles");
    // a stalled intake also triggers the reset, so that a full vector queue is reset too
    while (drive_queue.size() > remaining && stall_run < 200)
      @(posedge core_clk);
    // a CONTROL write meets the fall, lead hclk cycles after its address phase
    if (ahb_during) begin
      write_id = new_op(REG_CONTROL, 3'd2, 32'h3, '0, '0, AHB_WRITE | AHB_MAY_ERROR);
      reset_write_op = write_id;
      reset_write_debug = -1;
      ahb_queue.push_back(write_id);
      if (lead > 0) begin
        while (op_accepted[write_id] < 0 && !op_done[write_id])
          @(posedge hclk);
        repeat (lead) @(posedge hclk);
      end
    end
    @(posedge core_clk);
    #0.2;
    fall = cycle;
    core_rst_n = 1'b0;
    if (verbose)
      $display("%0d: core_rst_n falls, registers reset at the end of cycle %0d", fall, fall + 2);
    if (ahb_during)
      fork
        core_reset_ahb(write_id, fall, low);
      join_none
    reset_fall_time = $realtime;
    reset_rise_time = $realtime + low * core_period_ns;
    next_vec_base = int'(record[127:96]);
    next_store_base = int'(record[95:64]);
    next_release_base = int'(record[63:32]);
    clean_reset = record[128];
    reset_fall = fall;
    reset_end = fall + low + 2;
    flush_at = fall + 3;
    quiet_from = fall + 4;
    quiet_to = fall + low + 2;
    spurious_to = record[130] ? fall + low - 1 : -1;
    while (cycle < fall + low) begin
      @(posedge core_clk);
      #0.2;
    end
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    if (ahb_during)
      fork
        begin
          int id;
          @(posedge core_clk);
          #0.1;
          while (near_hclk_edge())
            #0.05;
          id = new_op(REG_CREDIT_INIT, 3'd2, '0, 32'd8, '1, 0);
          ahb_present_now(id);
          while (!op_done[id])
            @(posedge hclk);
        end
      join_none
  endtask

  function automatic bit near_core_edge();
    real phase;
    phase = $realtime - core_edge_time;
    return phase < 0.03 || phase > core_period_ns - 0.03;
  endfunction

  // A register write meets a core reset of three cycles, its fall swept from the address phase to past the
  // response. ERROR means the write had no effect. OKAY up to three hclk cycles after the fall can come from
  // a write performed before the reset, which clears it, and a later OKAY means it was performed after it.
  task automatic do_reset_race(input logic [159:0] record);
    int steps, id, read_id;
    logic [11:0] address;
    logic [31:0] data, reset_value, written_value, expected;
    longint fall;
    realtime fall_time;
    bit late;
    steps = int'(record[151:128]);
    address = record[11:0];
    data = record[63:32];
    reset_value = record[95:64];
    written_value = record[127:96];
    for (int step = 0; step < steps; step++) begin
      id = new_op(address, 3'd2, data, '0, '0, AHB_WRITE | AHB_MAY_ERROR | AHB_RACE);
      ahb_queue.push_back(id);
      wait (op_accepted[id] >= 0);
      if (op_accepted_time[id] + 0.05 + 0.29 * step > $realtime)
        #(op_accepted_time[id] + 0.05 + 0.29 * step - $realtime);
      while (near_core_edge())
        #0.05;

      // the shortest reset: core_rst_n low at three core_clk edges
      fall = cycle;
      fall_time = $realtime;
      core_rst_n = 1'b0;
      next_vec_base = vec_ptr;
      next_store_base = store_ptr;
      next_release_base = release_ptr;
      clean_reset = 1'b0;
      reset_fall = fall;
      reset_end = fall + 5;
      flush_at = fall + 3;
      quiet_from = fall + 4;
      quiet_to = fall + 5;
      spurious_to = -1;
      reset_fall_time = fall_time;
      reset_rise_time = fall_time + 3 * core_period_ns;
      while (cycle < fall + 3) begin
        @(posedge core_clk);
        #0.2;
      end
      core_rst_n = 1'b1;
      while (!op_done[id] || core_quiet)
        @(posedge hclk);

      late = !op_error[id] && op_done_time[id] > fall_time + 7.5;
      if (op_error[id])
        race_errors++;
      else if (late)
        race_late_okay++;
      else
        race_early_okay++;
      expected = late ? written_value : reset_value;
      read_id = new_op(address, 3'd2, '0, '0, '0, 0);
      ahb_do(read_id);
      if (op_rdata[read_id] !== expected)
        fail($sformatf("%s answered %s %0.2f ns after a core reset fell %0.2f ns after its address phase: %h reads %h, not %h",
                       op_text(id), op_error[id] ? "ERROR" : "OKAY", op_done_time[id] - fall_time,
                       fall_time - op_accepted_time[id], address, op_rdata[read_id], expected));
      if (address == REG_CREDIT_INIT) begin
        read_id = new_op(REG_CREDITS, 3'd2, '0, '0, '0, 0);
        ahb_do(read_id);
        if (op_rdata[read_id] !== expected)
          fail($sformatf("%s answered %s after a core reset: the credit count reads %h, not %h", op_text(id),
                         op_error[id] ? "ERROR" : "OKAY", op_rdata[read_id], expected));
      end

      // back to the reset state
      ahb_do(new_op(address, 3'd2, (address == REG_CONTROL) ? 32'h9 : reset_value, '0, '0, AHB_WRITE | AHB_RACE));
      credits = 8;
      credit_init = 8;
    end
  endtask

  // A master in reset drives IDLE at once and its write data is undefined, so both change at the fall of
  // hresetn. The fall is placed phase picoseconds into data-phase cycle offset of the transfer.
  task automatic do_ahb_reset(input logic [159:0] record);
    int offset, low, id;
    realtime fall_time;
    offset = int'(record[7:0]);
    low = int'(record[15:8]);
    id = new_op(record[43:32], 3'd2, record[95:64], '0, '0, (record[16] ? AHB_WRITE : 0) | AHB_CUT);
    ahb_queue.push_back(id);
    wait (op_accepted[id] >= 0);
    fall_time = op_accepted_time[id] + 2.5 * offset + real'(record[31:20]) / 1000.0;
    if (fall_time < $realtime)
      fail("bench: AHB reset placed in the past");
    #(fall_time - $realtime);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = ahb_resets[0] ? 32'hA5A5_A5A5 : 32'h0000_0000;
    ahb_resets++;
    if (data_op == id && !op_done[id])
      cut_in_wait++;
    else if (record[17])
      fail($sformatf("bench: the AHB reset missed the data phase of the %s", op_text(id)));
    if (credit_write_op == id)
      credit_write_op = -1;
    ahb_quiet = 1'b1;
    ahb_queue.delete();
    address_op = -1;
    data_op = -1;
    error_first = 1'b0;
    op_done[id] = 1'b1;
    idle_address = 1'b0;
    idle_data = 1'b0;
    phantom_data = 1'b0;
    ahb_check_from = hcycle + 4;
    ahb_check_to = hcycle + low + 2;
    ahb_garbage_to = hcycle + low;
    ahb_release_edge = hcycle + low + 2;
    repeat (low) @(posedge hclk);
    #0.3 hresetn = 1'b1;
  endtask

  task automatic do_credit(input logic [159:0] record);
    int stall, stores;
    longint begin_cycle;
    case (int'(record[7:0]))
      CREDIT_RETURN: begin
        credit_delay = int'(record[31:16]);
        credit_exact = record[8];
      end
      CREDIT_HOLD: credit_hold = 1'b1;
      CREDIT_RELEASE: begin
        @(posedge core_clk);
        release_credits(int'(record[63:32]));
      end
      default: begin
        // the intake must stall on the store bound, exactly at the stated number of stores. the stall
        // can go on from before the last credit return, when that credit did not move the bound
        stall = int'(record[31:16]);
        stores = int'(record[95:64]);
        begin_cycle = cycle;
        while (stall_run < stall || cycle - begin_cycle < stall) begin
          @(posedge core_clk);
          if (drive_queue.size() == 0)
            fail($sformatf("intake did not stall on the store bound: %0d stores sent, bound at %0d",
                           store_ptr - store_base, stores));
        end
        #0.2;
        $display("credits returned at cycle %0d, after %0d stores, %0d cycles of stalled intake", cycle,
                 store_ptr - store_base, stall_run);
        if (store_ptr - store_base != stores)
          fail($sformatf("intake stalled after %0d stores, not at the bound of %0d (the oldest tag held plus 2^14)",
                         store_ptr - store_base, stores));
        release_credits(int'(record[63:32]));
      end
    endcase
  endtask

  // main sequence

  initial begin
    string path;
    int seed;
    int file;
    logic [159:0] record;
    int index;
    real bundle_rate, vec_rate;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    path = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      path = $sformatf("%s_%0d", test_name, seed);
      random_state = 32'h9E37_79B9 ^ seed;
    end
    for (int slot = 0; slot < RELEASE_DEPTH; slot++)
      load_left[slot] = 0;
    file = $fopen({"tb/vectors/", path, ".stim.hex"}, "r");
    if (file == 0)
      fail({"missing tb/vectors/", path, ".stim.hex"});
    $fclose(file);
    $readmemh({"tb/vectors/", path, ".stim.hex"}, stim);
    $readmemh({"tb/vectors/", path, ".vec.hex"}, vec_expected);
    $readmemh({"tb/vectors/", path, ".store.hex"}, store_expected);
    $readmemh({"tb/vectors/", path, ".release.hex"}, release_expected);
    if (stim[0][159:152] != KIND_HEADER)
      fail("stimulus has no header");
    record_count = int'(stim[0][31:0]);
    vec_total = int'(stim[0][63:32]);
    store_total = int'(stim[0][95:64]);
    release_total = int'(stim[0][127:96]);
    id_value = {8'h53, stim[0][151:128]};
    if (record_count > STIM_DEPTH || vec_total > VEC_DEPTH || store_total > STORE_DEPTH || release_total > RELEASE_DEPTH)
      fail("stimulus larger than the bench's arrays");

    // both resets low for twelve cycles of their clocks
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (12) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        quiet_to = cycle + 2;
      end
      begin
        repeat (12) @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
        ahb_check_from = 4;
        ahb_check_to = hcycle + 2;
        ahb_release_edge = hcycle + 2;
      end
    join
    wait (!core_quiet && !ahb_quiet);

    verbose = $test$plusargs("verbose");
    for (index = 1; index < record_count; index++) begin
      record = stim[index];
      if (verbose && record[159:152] != KIND_BUNDLE && record[159:152] != KIND_IDLE)
        $display("%0d: record %0d kind %0d %h", cycle, index, record[159:152], record[151:0]);
      case (int'(record[159:152]))
        KIND_BUNDLE, KIND_IDLE: drive_queue.push_back(record);
        KIND_SYNC: do_sync(record);
        KIND_AHB: do_ahb(record);
        KIND_LMEM: begin
          lmem_latency = int'(record[15:0]);
          lmem_gap = int'(record[31:16]);
          lmem_ready_percent = int'(record[39:32]);
        end
        KIND_CREDIT: do_credit(record);
        KIND_CORE_RESET: do_core_reset(record);
        KIND_AHB_RESET: do_ahb_reset(record);
        KIND_POKE: memory[int'(record[18:0])] = record[63:32];
        KIND_NOISE: noise = record[128];
        KIND_GAPS: gap_percent = int'(record[151:128]);
        KIND_END: break;
        KIND_WAIT: repeat (int'(record[151:128])) @(posedge core_clk);
        KIND_RESET_RACE: do_reset_race(record);
        KIND_RATE: begin
          if (record[64]) begin
            paced_vec.push_back(int'(record[63:32]));
            paced_length.push_back(int'(record[151:128]));
          end else begin
            rate_handshake.push_back(int'(record[31:0]));
            rate_vec.push_back(int'(record[63:32]));
            rate_length.push_back(int'(record[151:128]));
          end
        end
        default: fail($sformatf("unknown record kind %0d at record %0d", record[159:152], index));
      endcase
    end
    if (index >= record_count)
      fail("stimulus ended without its end record");
    if (rate_vec.size() != 0)
      fail($sformatf("steady run from vector instruction %0d not complete", rate_vec[0]));
    if (paced_vec.size() != 0)
      fail($sformatf("paced run from vector instruction %0d not complete", paced_vec[0]));
    if (head_reads != 0 && head_full == 0)
      fail($sformatf("none of %0d racing queue-head reads met a head waiting in every cycle of its transfer",
                     head_reads));
    if (vec_ptr != vec_total || store_ptr != store_total || release_ptr != release_total)
      fail($sformatf("trace not complete: vector %0d of %0d, store %0d of %0d, release %0d of %0d", vec_ptr, vec_total,
                     store_ptr, store_total, release_ptr, release_total));

    $display("%s: %0d cycles, %0d vector instructions, %0d stores, %0d release tokens, %0d AHB transfers", test_name,
             cycle, vec_total, store_total, release_total, ahb_completed);
    $display("refills %0d, most stores unacknowledged %0d, most loads waiting %0d, longest release wait %0d",
             refills, most_stores_waiting, most_loads_waiting, longest_release);
    $display("latency checks %0d, AHB errors in core reset %0d, OKAY after the fall %0d, transfers cut in wait states %0d, stall cycles %0d",
             latency_checked, reset_errors, reset_late_okay, cut_in_wait, stall_count);
    if (head_reads != 0)
      $display("queue-head reads racing the vector output: %0d, %0d with a head waiting throughout", head_reads,
               head_full);
    if (cut_writes != 0)
      $display("writes cut by an AHB reset and read back: %0d, of those that change the register %0d performed and %0d not",
               cut_writes, cut_performed, cut_dropped);
    if (race_errors + race_early_okay + race_late_okay != 0)
      $display("writes meeting a short core reset: %0d ERROR, %0d OKAY before it, %0d OKAY after it", race_errors,
               race_early_okay, race_late_okay);
    if (window_start_vec >= 0) begin
      if (window_end_vec < 0 || window_end_cycle <= window_start_cycle || window_vec_end <= window_vec_start)
        fail("steady window not measured");
      bundle_rate = real'(window_end_handshake - window_start_handshake) / real'(window_end_cycle - window_start_cycle);
      vec_rate = real'(window_end_vec - window_start_vec) / real'(window_vec_end - window_vec_start);
      $display("FIGURE bundles_per_cycle %0.4f", bundle_rate);
      $display("FIGURE vec_per_cycle %0.4f", vec_rate);
      $display("FIGURE steady_start_ns %0.1f", window_start_time);
      $display("FIGURE steady_end_ns %0.1f", window_end_time);
    end
    $display("FIGURE cycles %0d", cycle);
    if (window_start_vec >= 0 && (bundle_rate < 0.99 || vec_rate < 0.99))
      fail($sformatf("steady rate below one a cycle: %0.4f bundles, %0.4f vector instructions", bundle_rate, vec_rate));
    $display("BENCH PASS");
    $finish;
  end

endmodule
