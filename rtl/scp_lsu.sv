module scp_lsu (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // execute stage
  input  logic         ex_valid,
  input  logic         ex_advance,
  input  logic         ex_load,
  input  logic         ex_store,
  input  logic         ex_fence,
  input  logic         ex_fence_i,
  input  logic [1:0]   ex_size,
  input  logic         ex_unsigned,
  input  logic [20:0]  ex_addr,
  input  logic [31:0]  ex_store_data,
  input  logic [1:0]   ex_ctx,
  input  logic [4:0]   ex_rd,

  // memory stage
  output logic         mem_stall,
  input  logic         mem_advance,
  output logic [31:0]  mem_load_data,
  output logic         mem_load_miss,

  // miss scoreboard and refill result
  output logic         pending_valid,
  output logic [1:0]   pending_ctx,
  output logic [4:0]   pending_rd,
  output logic         refill_write_valid,
  output logic [1:0]   refill_write_ctx,
  output logic [4:0]   refill_write_rd,
  output logic [31:0]  refill_write_data,

  // store ordering
  output logic [15:0]  entered_count,
  input  logic         oldest_tag_valid,
  input  logic [15:0]  oldest_tag,

  // control and status
  input  logic         invalidate_request,
  output logic         store_buffer_empty,
  output logic         refill_outstanding,
  output logic         event_load,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_store,

  // local memory, south
  output logic         lmem_req_valid,
  output logic         lmem_req_write,
  output logic [20:2]  lmem_req_addr,
  output logic [31:0]  lmem_req_wdata,
  output logic [3:0]   lmem_req_wstrb,
  input  logic         lmem_req_ready,
  input  logic         lmem_rsp_valid,
  input  logic [127:0] lmem_rsp_data,
  input  logic         lmem_ack
);

  // memory stage
  logic        mem_valid;
  logic        mem_load;
  logic        mem_store;
  logic        mem_fence;
  logic        mem_fence_i;
  logic        mem_data_valid;
  logic [20:0] mem_addr;
  logic [1:0]  mem_size;
  logic        mem_unsigned;
  logic [31:0] mem_store_data;
  logic [1:0]  mem_ctx;
  logic [4:0]  mem_rd;
  logic        mem_leave;

  assign mem_leave = mem_valid & mem_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_valid <= 1'b0;
      mem_load <= 1'b0;
      mem_store <= 1'b0;
      mem_fence <= 1'b0;
      mem_fence_i <= 1'b0;
    end else if (ex_advance) begin
      mem_valid <= ex_valid;
      mem_load <= ex_load;
      mem_store <= ex_store;
      mem_fence <= ex_fence;
      mem_fence_i <= ex_fence_i;
    end else if (mem_advance) begin
      mem_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_advance) begin
      mem_addr <= ex_addr;
      mem_size <= ex_size;
      mem_unsigned <= ex_unsigned;
      mem_store_data <= ex_store_data;
      mem_ctx <= ex_ctx;
      mem_rd <= ex_rd;
    end
  end

  logic [6:0] mem_set;
  logic [7:0] mem_row;
  logic       mem_half;
  logic [8:0] mem_tag;

  assign mem_set = mem_addr[11:5];
  assign mem_row = mem_addr[11:4];
  assign mem_half = mem_addr[3];
  assign mem_tag = mem_addr[20:12];

  // byte lanes
  logic [3:0]  ex_mask;
  logic [3:0]  mem_mask;
  logic [31:0] mem_lanes;

  always_comb begin
    case (ex_size)
      2'd0: ex_mask = 4'b0001 << ex_addr[1:0];
      2'd1: ex_mask = 4'b0011 << ex_addr[1:0];
      default: ex_mask = 4'b1111;
    endcase
  end

  always_comb begin
    case (mem_size)
      2'd0: mem_mask = 4'b0001 << mem_addr[1:0];
      2'd1: mem_mask = 4'b0011 << mem_addr[1:0];
      default: mem_mask = 4'b1111;
    endcase
  end

  always_comb begin
    case (mem_size)
      2'd0: mem_lanes = {4{mem_store_data[7:0]}};
      2'd1: mem_lanes = {2{mem_store_data[15:0]}};
      default: mem_lanes = mem_store_data;
    endcase
  end

  // submodule wiring
  logic         buffer_overlap;
  logic         buffer_cover;
  logic [31:0]  buffer_data;
  logic         buffer_line_busy;
  logic         buffer_send_valid;
  logic [20:2]  buffer_send_addr;
  logic [31:0]  buffer_send_data;
  logic [3:0]   buffer_send_strb;
  logic         buffer_full;
  logic         buffer_empty;
  logic         store_sent;
  logic         refill_sent;
  logic         ack;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         refill_start;
  logic         refill_request;
  logic         refill_busy;
  logic [20:5]  refill_line;
  logic         refill_way;
  logic         beat_write;
  logic         beat_last;
  logic [7:0]   beat_row;
  logic [63:0]  tag_row;
  logic         valid0;
  logic         valid1;
  logic         lru;
  logic         invalidate;
  logic [63:0]  way0_low_rdata;
  logic [63:0]  way0_high_rdata;
  logic [63:0]  way1_low_rdata;
  logic [63:0]  way1_high_rdata;
  logic [63:0]  tag_rdata;

  // store-hit rows
  // A store hit is written in the cycle after it leaves the memory stage. If
  // a refill beat takes that way, the row moves to the write register and is
  // written after the beat. Both are never full at once because a store is
  // held in the memory stage while the write register is full or filling.
  logic        hit_write_valid;
  logic        hit_write_way;
  logic        hit_write_half;
  logic [7:0]  hit_write_row;
  logic [63:0] hit_write_data;
  logic        held_valid;
  logic        held_way;
  logic        held_half;
  logic [7:0]  held_row;
  logic [63:0] held_data;

  logic        row_valid;
  logic        row_way;
  logic        row_half;
  logic [7:0]  row_address;
  logic [63:0] row_data;
  logic        row_collides;
  logic        row_write;

  assign row_valid = hit_write_valid | held_valid;
  assign row_way = held_valid ? held_way : hit_write_way;
  assign row_half = held_valid ? held_half : hit_write_half;
  assign row_address = held_valid ? held_row : hit_write_row;
  assign row_data = held_valid ? held_data : hit_write_data;
  assign row_collides = row_valid & beat_write & (refill_way == row_way);
  assign row_write = row_valid & ~row_collides;

  // forwarding into the rows read
  logic        row_match;
  logic [63:0] way0_row;
  logic [63:0] way1_row;

  // The row compares are made a cycle early against the address MEM holds
  // after the edge (ex_addr if EX advances, else mem_addr) and against the row
  // in front after the edge (the current row if it is moved to held_*, else
  // the row of the store leaving MEM). held_valid, hit_write_valid and
  // mem_moved_q pick the compare at use, so hit and mem_advance never reach
  // one. A store-hit row with no new access behind it leaves MEM empty.
  logic mem_moved_q;
  logic row_new_match_q;
  logic row_same_match_q;
  logic write_new_match_q;

  always_ff @(posedge clk) begin
    if (rst)
      mem_moved_q <= 1'b0;
    else
      mem_moved_q <= ex_advance;
  end

  always_ff @(posedge clk) begin
    row_new_match_q <= {row_address, row_half} == ex_addr[11:3];
    row_same_match_q <= {row_address, row_half} == mem_addr[11:3];
    write_new_match_q <= mem_addr[11:3] == ex_addr[11:3];
  end

  always_comb begin
    if (held_valid)
      row_match = mem_moved_q ? row_new_match_q : row_same_match_q;
    else
      row_match = hit_write_valid & write_new_match_q;
  end

  always_comb begin
    if (row_match && !row_way)
      way0_row = row_data;
    else if (mem_half)
      way0_row = way0_high_rdata;
    else
      way0_row = way0_low_rdata;
  end

  always_comb begin
    if (row_match && row_way)
      way1_row = row_data;
    else if (mem_half)
      way1_row = way1_high_rdata;
    else
      way1_row = way1_low_rdata;
  end

  // tag compare
  logic hit0;
  logic hit1;
  logic hit;

  assign hit0 = valid0 & (tag_rdata[8:0] == mem_tag);
  assign hit1 = valid1 & (tag_rdata[17:9] == mem_tag);
  assign hit = hit0 | hit1;

  // load result
  // bytes are extracted from each way and from the store buffer before the
  // way select, so the tag compare only meets the last multiplexer
  logic [31:0] way0_word;
  logic [31:0] way1_word;
  logic [31:0] way0_load;
  logic [31:0] way1_load;
  logic [31:0] buffer_load;

  // word select
  // The word of each macro is picked by a one-hot register loaded with
  // mem_addr, so the address bits do not fan out to every data bit through
  // the row multiplexer. A forwarded write row still goes through it.
  logic [3:0]  word_select_q;
  logic [31:0] forward_word;
  logic [31:0] way0_macro_word;
  logic [31:0] way1_macro_word;

  always_ff @(posedge clk) begin
    if (ex_advance) begin
      word_select_q[0] <= ~ex_addr[3] & ~ex_addr[2];
      word_select_q[1] <= ~ex_addr[3] & ex_addr[2];
      word_select_q[2] <= ex_addr[3] & ~ex_addr[2];
      word_select_q[3] <= ex_addr[3] & ex_addr[2];
    end
  end

  assign forward_word = mem_addr[2] ? row_data[63:32] : row_data[31:0];

  assign way0_macro_word = ({32{word_select_q[0]}} & way0_low_rdata[31:0])
                         | ({32{word_select_q[1]}} & way0_low_rdata[63:32])
                         | ({32{word_select_q[2]}} & way0_high_rdata[31:0])
                         | ({32{word_select_q[3]}} & way0_high_rdata[63:32]);
  assign way1_macro_word = ({32{word_select_q[0]}} & way1_low_rdata[31:0])
                         | ({32{word_select_q[1]}} & way1_low_rdata[63:32])
                         | ({32{word_select_q[2]}} & way1_high_rdata[31:0])
                         | ({32{word_select_q[3]}} & way1_high_rdata[63:32]);

  assign way0_word = (row_match && !row_way) ? forward_word : way0_macro_word;
  assign way1_word = (row_match && row_way) ? forward_word : way1_macro_word;

  scp_load_extract u_extract_way0 (
    .word        (way0_word),
    .offset      (mem_addr[1:0]),
    .size        (mem_size),
    .is_unsigned (mem_unsigned),
    .result      (way0_load)
  );

  scp_load_extract u_extract_way1 (
    .word        (way1_word),
    .offset      (mem_addr[1:0]),
    .size        (mem_size),
    .is_unsigned (mem_unsigned),
    .result      (way1_load)
  );

  scp_load_extract u_extract_buffer (
    .word        (buffer_data),
    .offset      (mem_addr[1:0]),
    .size        (mem_size),
    .is_unsigned (mem_unsigned),
    .result      (buffer_load)
  );

  always_comb begin
    if (buffer_cover)
      mem_load_data = buffer_load;
    else if (hit1)
      mem_load_data = way1_load;
    else
      mem_load_data = way0_load;
  end

  // store merge
  logic [63:0] hit_row;
  logic [7:0]  row_mask;
  logic [63:0] merged_row;

  assign hit_row = hit1 ? way1_row : way0_row;
  assign row_mask = mem_addr[2] ? {mem_mask, 4'b0000} : {4'b0000, mem_mask};

  always_comb begin
    for (int i = 0; i < 8; i++)
      merged_row[8*i +: 8] = row_mask[i] ? mem_lanes[8*(i%4) +: 8] : hit_row[8*i +: 8];
  end

  // store bound
  // the hold is registered for both values that entered_count can take at the
  // edge. oldest_tag only moves forward, so a tag one cycle old can only hold
  // a store longer.
  logic [15:0] store_distance;
  logic [15:0] store_distance_next;
  logic        distance_hold_q;
  logic        distance_hold_next_q;
  logic        entered_q;
  logic        store_distance_hold;

  assign store_distance = entered_count - oldest_tag;
  assign store_distance_next = store_distance + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_hold_q <= 1'b0;
      distance_hold_next_q <= 1'b0;
      entered_q <= 1'b0;
    end else begin
      distance_hold_q <= oldest_tag_valid & |store_distance[15:14];
      distance_hold_next_q <= oldest_tag_valid & |store_distance_next[15:14];
      entered_q <= mem_leave & mem_store;
    end
  end

  assign store_distance_hold = entered_q ? distance_hold_next_q : distance_hold_q;

  // stalls
  logic        held_busy;
  logic        refill_line_match;
  logic        needs_data;
  logic        early_stall;
  logic        late_stall;
  logic        mem_retry;

  assign held_busy = held_valid | row_collides;
  assign needs_data = mem_load | mem_store;

  // The line compare is also made a cycle early. A refill started at the edge
  // takes the line of the load leaving MEM, else refill_line holds, so
  // refill_started_q picks the compare made against the right line.
  logic refill_started_q;
  logic line_new_match_q;
  logic line_same_match_q;
  logic line_moved_match_q;

  always_ff @(posedge clk) begin
    if (rst)
      refill_started_q <= 1'b0;
    else
      refill_started_q <= refill_start;
  end

  always_ff @(posedge clk) begin
    line_new_match_q <= ex_addr[20:5] == refill_line;
    line_same_match_q <= mem_addr[20:5] == refill_line;
    line_moved_match_q <= ex_addr[20:5] == mem_addr[20:5];
  end

  always_comb begin
    if (refill_started_q)
      refill_line_match = refill_busy & line_moved_match_q;
    else
      refill_line_match = refill_busy & (mem_moved_q ? line_new_match_q : line_same_match_q);
  end

  always_comb begin
    early_stall = 1'b0;
    if (mem_load)
      early_stall = buffer_overlap & ~buffer_cover;
    if (mem_store)
      early_stall = buffer_full | store_distance_hold | refill_line_match | held_busy;
    if (mem_fence)
      early_stall = ~buffer_empty;
    if (mem_fence_i)
      early_stall = refill_busy;
  end

  // A second miss is known only after the tag compare, too late to steer the
  // macro address, so the load reads again one cycle later.
  assign late_stall = mem_load & ~hit & ~buffer_cover & refill_busy;

  assign mem_retry = mem_valid & needs_data & (~mem_data_valid | early_stall);
  assign mem_stall = mem_valid & ((needs_data & ~mem_data_valid) | early_stall | late_stall);
  assign mem_load_miss = mem_valid & mem_load & ~hit & ~buffer_cover;

  // macro access
  // Refill beats and the tag write come first, then the store-hit row, then
  // the read for the memory stage.
  logic       read_request;
  logic [7:0] read_row;
  logic       read_half;
  logic       read_blocked;
  logic       beat_way0;
  logic       beat_way1;
  logic       write_way0_low;
  logic       write_way0_high;
  logic       write_way1_low;
  logic       write_way1_high;
  logic [7:0] write_row0;
  logic [7:0] write_row1;

  // A stalled access reads its own row again, because the macro output holds
  // only for one cycle. The read from EX does not wait for the fault checks
  // after the address add, because a faulting access only reads a row that
  // nothing uses.
  assign read_request = mem_retry | ex_load | ex_store;
  assign read_row = mem_retry ? mem_row : ex_addr[11:4];
  assign read_half = mem_retry ? mem_half : ex_addr[3];

  assign beat_way0 = beat_write & ~refill_way;
  assign beat_way1 = beat_write & refill_way;
  assign write_way0_low = beat_way0 | (row_write & ~row_way & ~row_half);
  assign write_way0_high = beat_way0 | (row_write & ~row_way & row_half);
  assign write_way1_low = beat_way1 | (row_write & row_way & ~row_half);
  assign write_way1_high = beat_way1 | (row_write & row_way & row_half);
  assign write_row0 = beat_way0 ? beat_row : row_address;
  assign write_row1 = beat_way1 ? beat_row : row_address;

  assign read_blocked = beat_write | (row_write & (row_half == read_half));

  always_ff @(posedge clk) begin
    if (rst)
      mem_data_valid <= 1'b0;
    else if (mem_valid && !mem_advance)
      mem_data_valid <= mem_retry & ~read_blocked;
    else
      mem_data_valid <= ex_advance & ex_valid & (ex_load | ex_store) & ~read_blocked;
  end

  scp_sram_data u_data_way0_low (
    .clk    (clk),
    .enable (write_way0_low | (read_request & ~read_half)),
    .write  (write_way0_low),
    .addr   (write_way0_low ? write_row0 : read_row),
    .wdata  (beat_way0 ? beat_data[63:0] : row_data),
    .rdata  (way0_low_rdata)
  );

  scp_sram_data u_data_way0_high (
    .clk    (clk),
    .enable (write_way0_high | (read_request & read_half)),
    .write  (write_way0_high),
    .addr   (write_way0_high ? write_row0 : read_row),
    .wdata  (beat_way0 ? beat_data[127:64] : row_data),
    .rdata  (way0_high_rdata)
  );

  scp_sram_data u_data_way1_low (
    .clk    (clk),
    .enable (write_way1_low | (read_request & ~read_half)),
    .write  (write_way1_low),
    .addr   (write_way1_low ? write_row1 : read_row),
    .wdata  (beat_way1 ? beat_data[63:0] : row_data),
    .rdata  (way1_low_rdata)
  );

  scp_sram_data u_data_way1_high (
    .clk    (clk),
    .enable (write_way1_high | (read_request & read_half)),
    .write  (write_way1_high),
    .addr   (write_way1_high ? write_row1 : read_row),
    .wdata  (beat_way1 ? beat_data[127:64] : row_data),
    .rdata  (way1_high_rdata)
  );

  scp_sram_tag u_tag (
    .clk    (clk),
    .enable (beat_last | read_request),
    .write  (beat_last),
    .addr   (beat_last ? refill_line[11:5] : read_row[7:1]),
    .wdata  (tag_row),
    .rdata  (tag_rdata)
  );

  // store-hit write stage and write register
  always_ff @(posedge clk) begin
    if (rst)
      hit_write_valid <= 1'b0;
    else
      hit_write_valid <= mem_leave & mem_store & hit;
  end

  // loaded every cycle, since the row is written or moved on in the next one
  always_ff @(posedge clk) begin
    hit_write_way <= hit1;
    hit_write_half <= mem_half;
    hit_write_row <= mem_row;
    hit_write_data <= merged_row;
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= row_collides;
  end

  always_ff @(posedge clk) begin
    if (row_collides) begin
      held_way <= row_way;
      held_half <= row_half;
      held_row <= row_address;
      held_data <= row_data;
    end
  end

  // store buffer
  scp_store_buffer u_store_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enter          (mem_leave & mem_store),
    .enter_addr     (mem_addr[20:2]),
    .enter_data     (mem_lanes),
    .enter_strb     (mem_mask),
    .entering       (mem_valid & mem_store),
    .lookup_addr    (ex_addr[20:2]),
    .lookup_mask    (ex_mask),
    .lookup_capture (ex_advance),
    .lookup_overlap (buffer_overlap),
    .lookup_cover   (buffer_cover),
    .lookup_data    (buffer_data),
    .line_addr      (refill_line),
    .line_busy      (buffer_line_busy),
    .send_valid     (buffer_send_valid),
    .send_addr      (buffer_send_addr),
    .send_data      (buffer_send_data),
    .send_strb      (buffer_send_strb),
    .send_taken     (store_sent),
    .ack            (ack),
    .full           (buffer_full),
    .empty          (buffer_empty),
    .entered_count  (entered_count)
  );

  assign store_buffer_empty = buffer_empty;

  // refill
  assign refill_start = mem_leave & mem_load & ~hit & ~buffer_cover;

  scp_refill u_refill (
    .clk                (clk),
    .rst                (rst),
    .start              (refill_start),
    .start_addr         (mem_addr),
    .start_size         (mem_size),
    .start_unsigned     (mem_unsigned),
    .start_ctx          (mem_ctx),
    .start_rd           (mem_rd),
    .start_way          (lru),
    .start_other_tag    (lru ? tag_rdata[8:0] : tag_rdata[17:9]),
    .line_busy          (buffer_line_busy),
    .request            (refill_request),
    .sent               (refill_sent),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_write         (beat_write),
    .beat_last          (beat_last),
    .beat_row           (beat_row),
    .tag_row            (tag_row),
    .busy               (refill_busy),
    .line               (refill_line),
    .way                (refill_way),
    .pending_valid      (pending_valid),
    .pending_ctx        (pending_ctx),
    .pending_rd         (pending_rd),
    .refill_write_valid (refill_write_valid),
    .refill_write_data  (refill_write_data)
  );

  assign refill_write_ctx = pending_ctx;
  assign refill_write_rd = pending_rd;
  assign refill_outstanding = pending_valid;

  // valid and lru bits
  // An invalidate waits until no refill is in flight, and fires at once when
  // none is, so it never meets a refill's valid update.
  logic invalidate_waiting;

  assign invalidate = (mem_leave & mem_fence_i) | ((invalidate_request | invalidate_waiting) & ~refill_busy);

  always_ff @(posedge clk) begin
    if (rst)
      invalidate_waiting <= 1'b0;
    else
      invalidate_waiting <= (invalidate_request | invalidate_waiting) & refill_busy;
  end

  scp_cache_state u_cache_state (
    .clk           (clk),
    .rst           (rst),
    .lookup_set    (mem_set),
    .next_set      (ex_addr[11:5]),
    .next_enters   (ex_advance),
    .lookup_valid0 (valid0),
    .lookup_valid1 (valid1),
    .lookup_lru    (lru),
    .touch         (mem_leave & needs_data & hit),
    .touch_set     (mem_set),
    .touch_way     (hit1),
    .clear         (refill_sent),
    .clear_set     (refill_line[11:5]),
    .clear_way     (refill_way),
    .fill          (beat_last),
    .fill_set      (refill_line[11:5]),
    .fill_way      (refill_way),
    .invalidate    (invalidate)
  );

  // local memory port
  scp_lmem_port u_lmem_port (
    .clk            (clk),
    .rst            (rst),
    .refill_request (refill_request),
    .refill_line    (refill_line),
    .refill_sent    (refill_sent),
    .store_valid    (buffer_send_valid),
    .store_addr     (buffer_send_addr),
    .store_data     (buffer_send_data),
    .store_strb     (buffer_send_strb),
    .store_sent     (store_sent),
    .ack            (ack),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .lmem_req_valid (lmem_req_valid),
    .lmem_req_write (lmem_req_write),
    .lmem_req_addr  (lmem_req_addr),
    .lmem_req_wdata (lmem_req_wdata),
    .lmem_req_wstrb (lmem_req_wstrb),
    .lmem_req_ready (lmem_req_ready),
    .lmem_rsp_valid (lmem_rsp_valid),
    .lmem_rsp_data  (lmem_rsp_data),
    .lmem_ack       (lmem_ack)
  );

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_load <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_store <= 1'b0;
    end else begin
      event_load <= mem_leave & mem_load;
      event_hit <= mem_leave & mem_load & (hit | buffer_cover);
      event_miss <= refill_start;
      event_store <= mem_leave & mem_store;
    end
  end

endmodule
