module scp_vector_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [63:0] push_instr,
  input  logic [63:0] push_control,
  input  logic [63:0] push_operands,

  input  logic        pop,
  output logic        front_valid,
  output logic [63:0] front_instr,
  output logic [63:0] front_control,
  output logic [63:0] front_operands,

  output logic        empty,
  output logic        full
);

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  row_count;
  logic [6:0]  entry_count;
  logic        read_issue;
  logic        read_pending;

  logic        head_valid;
  logic [63:0] head_instr;
  logic [63:0] head_control;
  logic [63:0] head_operands;

  logic [63:0] read_instr;
  logic [63:0] read_control;
  logic [63:0] read_operands;

  // macros in lockstep
  scp_sram_queue u_instr_queue_word (
    .clk        (clk),
    .write      (push),
    .write_addr (write_pointer),
    .write_data (push_instr),
    .read       (read_issue),
    .read_addr  (read_pointer),
    .read_data  (read_instr)
  );

  scp_sram_queue u_instr_queue_control (
    .clk        (clk),
    .write      (push),
    .write_addr (write_pointer),
    .write_data (push_control),
    .read       (read_issue),
    .read_addr  (read_pointer),
    .read_data  (read_control)
  );

  scp_sram_queue u_operand_queue (
    .clk        (clk),
    .write      (push),
    .write_addr (write_pointer),
    .write_data (push_operands),
    .read       (read_issue),
    .read_addr  (read_pointer),
    .read_data  (read_operands)
  );

  // front of the queue
  // A read is issued only when the head register will be free in the next
  // cycle, so the head and a pending read never hold entries at once. Rows
  // are counted from the write edge on, so a row is never read at the edge
  // that writes it.
  assign front_valid    = head_valid | read_pending;
  assign front_instr    = head_valid ? head_instr : read_instr;
  assign front_control  = head_valid ? head_control : read_control;
  assign front_operands = head_valid ? head_operands : read_operands;

  assign read_issue = (row_count != '0) && !(front_valid && !pop);

  assign empty = (entry_count == '0);
  assign full  = entry_count[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      row_count     <= '0;
      entry_count   <= '0;
      read_pending  <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(push);
      read_pointer  <= read_pointer + 6'(read_issue);
      row_count     <= row_count + 7'(push) - 7'(read_issue);
      entry_count   <= entry_count + 7'(push) - 7'(pop);
      read_pending  <= read_issue;
      head_valid    <= front_valid && !pop;
    end
  end

  // capture a read that was not taken
  always_ff @(posedge clk) begin
    if (read_pending && !pop) begin
      head_instr    <= read_instr;
      head_control  <= read_control;
      head_operands <= read_operands;
    end
  end

endmodule
