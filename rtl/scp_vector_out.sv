module scp_vector_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        wb_vec_valid,
  input  logic [63:0] wb_vec_instr,
  input  logic [1:0]  wb_vec_ctx,
  input  logic [31:2] wb_vec_pc,
  input  logic [31:0] wb_vec_operand_a,
  input  logic [31:0] wb_vec_operand_b,
  input  logic [15:0] wb_vec_tag,
  input  logic        wb_vec_load,
  output logic        vec_entry_ready,

  output logic        vec_valid,
  output logic [63:0] vec_instr,
  output logic [1:0]  vec_ctx,
  output logic [31:0] vec_operand_a,
  output logic [31:0] vec_operand_b,
  output logic        vec_release,
  input  logic        vec_credit,
  input  logic        lmem_ack,

  input  logic [8:0]  credit_change,
  output logic [8:0]  credits,

  output logic        queue_head_valid,
  output logic [31:2] queue_head_pc,
  output logic [1:0]  queue_head_ctx,
  output logic [15:0] queue_head_tag,
  output logic        queue_head_load,
  output logic        queues_empty,

  output logic        event_vector,
  output logic        event_release,
  output logic        oldest_tag_valid,
  output logic [15:0] oldest_tag
);

  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;
  logic        queue_full;
  logic        front_valid;
  logic [63:0] front_instr;
  logic [63:0] front_control;
  logic [63:0] front_operands;
  logic        front_load;
  logic [15:0] front_tag;
  logic [31:2] front_pc;
  logic [1:0]  front_ctx;

  logic        bypass;
  logic        move;
  logic [63:0] candidate_instr;
  logic [1:0]  candidate_ctx;
  logic [31:2] candidate_pc;
  logic [15:0] candidate_tag;
  logic        candidate_load;
  logic [31:0] candidate_operand_a;
  logic [31:0] candidate_operand_b;

  logic        out_waiting;
  logic [31:2] out_pc;
  logic [15:0] out_tag;
  logic        out_load;
  logic        offer_valid;
  logic        offer_load;
  logic        load_space;
  logic        send_ready;
  logic        send;

  logic [7:0]  loads_waiting;
  logic [7:0]  loads_kept;
  logic        release_head;
  logic        address_front_valid;
  logic [15:0] address_front_tag;
  logic        address_nonempty;

  logic        out_holds_entry;
  logic        oldest_valid;
  logic [15:0] oldest;

  // vector instruction and operand queues
  assign vec_entry_ready = !queue_full;
  assign bypass          = wb_vec_valid && queue_empty && !out_waiting;
  assign queue_push      = wb_vec_valid && !queue_full && !bypass;
  assign queue_pop       = front_valid && !out_waiting;

  scp_vector_queue u_vector_queue (
    .clk            (clk),
    .rst            (rst),
    .push           (queue_push),
    .push_instr     (wb_vec_instr),
    .push_control   ({15'b0, wb_vec_load, wb_vec_tag, wb_vec_pc, wb_vec_ctx}),
    .push_operands  ({wb_vec_operand_b, wb_vec_operand_a}),
    .pop            (queue_pop),
    .front_valid    (front_valid),
    .front_instr    (front_instr),
    .front_control  (front_control),
    .front_operands (front_operands),
    .empty          (queue_empty),
    .full           (queue_full)
  );

  assign front_load = front_control[48];
  assign front_tag  = front_control[47:32];
  assign front_pc   = front_control[31:2];
  assign front_ctx  = front_control[1:0];

  // output stage
  // An entry moves into the output register whenever the register is free,
  // with or without a credit. vec_valid then rises once a credit is held, so
  // the credit count never reaches the queue or its macro pins.
  assign move = queue_pop || bypass;

  always_comb begin
    if (queue_pop) begin
      candidate_instr     = front_instr;
      candidate_ctx       = front_ctx;
      candidate_pc        = front_pc;
      candidate_tag       = front_tag;
      candidate_load      = front_load;
      candidate_operand_a = front_operands[31:0];
      candidate_operand_b = front_operands[63:32];
    end else begin
      candidate_instr     = wb_vec_instr;
      candidate_ctx       = wb_vec_ctx;
      candidate_pc        = wb_vec_pc;
      candidate_tag       = wb_vec_tag;
      candidate_load      = wb_vec_load;
      candidate_operand_a = wb_vec_operand_a;
      candidate_operand_b = wb_vec_operand_b;
    end
  end

  assign offer_valid = out_waiting || move;
  assign offer_load  = out_waiting ? out_load : candidate_load;
  assign load_space  = !loads_waiting[7];
  assign send_ready  = offer_valid && (!offer_load || load_space);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_waiting <= 1'b0;
      vec_valid   <= 1'b0;
    end else begin
      out_waiting <= offer_valid && !send;
      vec_valid   <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      vec_instr     <= candidate_instr;
      vec_ctx       <= candidate_ctx;
      vec_operand_a <= candidate_operand_a;
      vec_operand_b <= candidate_operand_b;
      out_pc        <= candidate_pc;
      out_tag       <= candidate_tag;
      out_load      <= candidate_load;
    end
  end

  // credits
  // The register holds the count less the instruction that vec_valid shows,
  // since a send is taken off at the edge that raises vec_valid. A credit
  // returned in this cycle and a CREDIT_INIT change of this cycle already
  // count in this cycle's send, which sets vec_valid for the next. The count
  // is signed, because a CREDIT_INIT lowered below the credits in flight
  // takes it negative until the engine has returned them.
  logic [8:0] credits_after_send;
  logic [8:0] credit_sum;

  assign credit_sum = credits_after_send + credit_change;

  // Every result is made with and without a credit returned in this cycle,
  // and kept, so that vec_credit, which arrives late, only selects.
  (* keep *) logic       send_with_return;
  (* keep *) logic       send_without_return;
  (* keep *) logic [8:0] credits_with_return;
  (* keep *) logic [8:0] credits_without_return;
  (* keep *) logic [7:0] loads_with_return;
  (* keep *) logic [7:0] loads_without_return;

  assign send_with_return       = send_ready && !credit_sum[8];
  assign send_without_return    = send_ready && !credit_sum[8] && (credit_sum != '0);
  assign credits_with_return    = send_with_return ? credit_sum : credit_sum + 9'd1;
  assign credits_without_return = send_without_return ? credit_sum - 9'd1 : credit_sum;
  assign loads_with_return      = (send_with_return && offer_load) ? loads_kept + 8'd1 : loads_kept;
  assign loads_without_return   = (send_without_return && offer_load) ? loads_kept + 8'd1 : loads_kept;

  assign send = vec_credit ? send_with_return : send_without_return;

  always_ff @(posedge clk) begin
    if (rst)
      credits_after_send <= 9'd8;
    else
      credits_after_send <= vec_credit ? credits_with_return : credits_without_return;
  end

  // the count as CREDITS reads it, with the instruction that is leaving
  assign credits = credits_after_send + 9'(vec_valid);

  // sent vector loads awaiting release
  assign loads_kept = loads_waiting - 8'(release_head);

  always_ff @(posedge clk) begin
    if (rst)
      loads_waiting <= '0;
    else
      loads_waiting <= vec_credit ? loads_with_return : loads_without_return;
  end

  scp_address_queue u_address_queue (
    .clk          (clk),
    .rst          (rst),
    .push         (vec_valid && out_load),
    .push_tag     (out_tag),
    .push_ctx     (vec_ctx),
    .push_address (vec_operand_a[20:0]),
    .pop          (release_head),
    .front_valid  (address_front_valid),
    .front_tag    (address_front_tag),
    .nonempty     (address_nonempty)
  );

  scp_ordering u_ordering (
    .clk          (clk),
    .rst          (rst),
    .lmem_ack     (lmem_ack),
    .head_valid   (address_front_valid),
    .head_tag     (address_front_tag),
    .release_head (release_head),
    .vec_release  (vec_release)
  );

  // oldest tag still held
  // While the queue head is still in the macros, the output register keeps
  // the tag of the last entry that left the queue, which is older than every
  // queued entry.
  assign out_holds_entry = out_waiting || vec_valid;
  assign oldest_valid    = address_nonempty || out_holds_entry || !queue_empty;

  always_comb begin
    if (address_nonempty)
      oldest = address_front_tag;
    else if (out_holds_entry || !front_valid)
      oldest = out_tag;
    else
      oldest = front_tag;
  end

  // Registered for the long path to the load/store unit. A cycle of delay
  // lets at most one more store past the 2^14 bound, far from the 2^15 at
  // which the release compare would wrap.
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_tag_valid <= 1'b0;
      oldest_tag       <= '0;
    end else begin
      oldest_tag_valid <= oldest_valid;
      oldest_tag       <= oldest;
    end
  end

  // queue head for the registers
  // In the cycle after an entry is written to an empty queue its row is
  // still being read from the macros, so its fields come from a copy taken
  // at the write.
  logic [31:2] pushed_pc;
  logic [1:0]  pushed_ctx;
  logic [15:0] pushed_tag;
  logic        pushed_load;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      pushed_pc   <= wb_vec_pc;
      pushed_ctx  <= wb_vec_ctx;
      pushed_tag  <= wb_vec_tag;
      pushed_load <= wb_vec_load;
    end
  end

  always_comb begin
    queue_head_pc   = '0;
    queue_head_ctx  = '0;
    queue_head_tag  = '0;
    queue_head_load = 1'b0;
    if (out_waiting) begin
      queue_head_pc   = out_pc;
      queue_head_ctx  = vec_ctx;
      queue_head_tag  = out_tag;
      queue_head_load = out_load;
    end else if (front_valid) begin
      queue_head_pc   = front_pc;
      queue_head_ctx  = front_ctx;
      queue_head_tag  = front_tag;
      queue_head_load = front_load;
    end else if (!queue_empty) begin
      queue_head_pc   = pushed_pc;
      queue_head_ctx  = pushed_ctx;
      queue_head_tag  = pushed_tag;
      queue_head_load = pushed_load;
    end
  end

  assign queue_head_valid = out_waiting || !queue_empty;
  assign queues_empty     = !out_waiting && queue_empty && (loads_waiting == '0);

  assign event_vector  = vec_valid;
  assign event_release = vec_release;

endmodule
