module scp_refill (
  input  logic         clk,
  input  logic         rst,

  // miss leaving the memory stage
  input  logic         start,
  input  logic [20:0]  start_addr,
  input  logic [1:0]   start_size,
  input  logic         start_unsigned,
  input  logic [1:0]   start_ctx,
  input  logic [4:0]   start_rd,
  input  logic         start_way,
  input  logic [8:0]   start_other_tag,

  // request
  input  logic         line_busy,
  output logic         request,
  input  logic         sent,

  // beats
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_write,
  output logic         beat_last,
  output logic [7:0]   beat_row,
  output logic [63:0]  tag_row,

  output logic         busy,
  output logic [20:5]  line,
  output logic         way,

  // scoreboard and result
  output logic         pending_valid,
  output logic [1:0]   pending_ctx,
  output logic [4:0]   pending_rd,
  output logic         refill_write_valid,
  output logic [31:0]  refill_write_data
);

  logic       requested;
  logic       beat_index;
  logic [4:0] offset;
  logic [1:0] size;
  logic       is_unsigned;
  logic [8:0] other_tag;

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      requested <= 1'b0;
      beat_index <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      requested <= 1'b0;
      beat_index <= 1'b0;
    end else begin
      if (sent)
        requested <= 1'b1;
      if (beat_write)
        beat_index <= 1'b1;
      if (beat_last)
        busy <= 1'b0;
    end
  end

  // context
  always_ff @(posedge clk) begin
    if (start) begin
      line <= start_addr[20:5];
      offset <= start_addr[4:0];
      size <= start_size;
      is_unsigned <= start_unsigned;
      way <= start_way;
      other_tag <= start_other_tag;
      pending_ctx <= start_ctx;
      pending_rd <= start_rd;
    end
  end

  // A store that hits the victim line leaves the memory stage at the latest in
  // the cycle the request is loaded, so its row is written before the first
  // beat, which the request and beat registers delay by two cycles.
  assign request = busy & ~requested & ~line_busy;

  // beats
  assign beat_write = beat_valid & busy & requested;
  assign beat_last = beat_write & beat_index;
  assign beat_row = {line[11:5], beat_index};

  always_comb begin
    tag_row = '0;
    if (way) begin
      tag_row[8:0] = other_tag;
      tag_row[17:9] = line[20:12];
    end else begin
      tag_row[8:0] = line[20:12];
      tag_row[17:9] = other_tag;
    end
  end

  // load result
  logic [31:0] beat_word;
  logic [31:0] result;

  always_comb begin
    case (offset[3:2])
      2'd0: beat_word = beat_data[31:0];
      2'd1: beat_word = beat_data[63:32];
      2'd2: beat_word = beat_data[95:64];
      default: beat_word = beat_data[127:96];
    endcase
  end

  scp_load_extract u_extract (
    .word        (beat_word),
    .offset      (offset[1:0]),
    .size        (size),
    .is_unsigned (is_unsigned),
    .result      (result)
  );

  always_ff @(posedge clk) begin
    if (beat_write && beat_index == offset[4])
      refill_write_data <= result;
  end

  // scoreboard
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      refill_write_valid <= 1'b0;
    end else begin
      refill_write_valid <= beat_last;
      if (start)
        pending_valid <= 1'b1;
      else if (refill_write_valid)
        pending_valid <= 1'b0;
    end
  end

endmodule
