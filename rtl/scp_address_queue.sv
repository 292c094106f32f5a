module scp_address_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [15:0] push_tag,
  input  logic [1:0]  push_ctx,
  input  logic [20:0] push_address,

  input  logic        pop,
  output logic        front_valid,
  output logic [15:0] front_tag,
  output logic        nonempty
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  row_count;
  logic        read_issue;
  logic        read_pending;
  logic        read_pending_high;

  logic        bypass;
  logic        write_row;
  logic [63:0] write_data;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;

  logic        incoming;
  logic [15:0] incoming_tag;

  logic        slot0_valid;
  logic [15:0] slot0_tag;
  logic        slot1_valid;
  logic [15:0] slot1_tag;
  logic        slot0_valid_next;
  logic        slot1_valid_next;

  // macros by depth
  assign bypass     = push && (row_count == '0) && !read_pending && !slot1_valid;
  assign write_row  = push && !bypass;
  assign write_data = {25'b0, push_ctx, push_address, push_tag};

  scp_sram_queue u_address_queue_low (
    .clk        (clk),
    .write      (write_row && !write_pointer[6]),
    .write_addr (write_pointer[5:0]),
    .write_data (write_data),
    .read       (read_issue && !read_pointer[6]),
    .read_addr  (read_pointer[5:0]),
    .read_data  (read_data_low)
  );

  scp_sram_queue u_address_queue_high (
    .clk        (clk),
    .write      (write_row && write_pointer[6]),
    .write_addr (write_pointer[5:0]),
    .write_data (write_data),
    .read       (read_issue && read_pointer[6]),
    .read_addr  (read_pointer[5:0]),
    .read_data  (read_data_high)
  );

  // two tag slots in front of the macros
  // A new entry skips the macros only while they and the read path are empty,
  // which keeps the slots in order. A read is issued only when slot 1 will be
  // free, so the returning row always has a slot.
  assign incoming     = read_pending || bypass;
  assign incoming_tag = !read_pending ? push_tag :
                        read_pending_high ? read_data_high[15:0] : read_data_low[15:0];

  always_comb begin
    slot0_valid_next = slot0_valid;
    slot1_valid_next = slot1_valid;
    if (pop) begin
      slot0_valid_next = slot1_valid || incoming;
      slot1_valid_next = slot1_valid && incoming;
    end else if (incoming) begin
      slot0_valid_next = 1'b1;
      slot1_valid_next = slot0_valid;
    end
  end

  assign read_issue = (row_count != '0) && !slot1_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      row_count     <= '0;
      read_pending  <= 1'b0;
      slot0_valid   <= 1'b0;
      slot1_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(write_row);
      read_pointer  <= read_pointer + 7'(read_issue);
      row_count     <= row_count + 8'(write_row) - 8'(read_issue);
      read_pending  <= read_issue;
      slot0_valid   <= slot0_valid_next;
      slot1_valid   <= slot1_valid_next;
    end
  end

  // slot 0 keeps the last tag after a pop; it is older than every entry left
  always_ff @(posedge clk) begin
    if (read_issue)
      read_pending_high <= read_pointer[6];
    if (pop && slot1_valid)
      slot0_tag <= slot1_tag;
    else if ((pop || !slot0_valid) && incoming)
      slot0_tag <= incoming_tag;
    if ((pop && slot1_valid && incoming) || (!pop && slot0_valid && incoming))
      slot1_tag <= incoming_tag;
  end

  assign front_valid = slot0_valid;
  assign front_tag   = slot0_tag;
  assign nonempty    = slot0_valid || read_pending || (row_count != '0);

endmodule
