module scp #(
  parameter int NUM_CONTEXTS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // bundle intake, west
  input  logic         bundle_valid,
  input  logic [127:0] bundle_data,
  output logic         bundle_ready,

  // vector output, east
  output logic         vec_valid,
  output logic [63:0]  vec_instr,
  output logic [1:0]   vec_ctx,
  output logic [31:0]  vec_operand_a,
  output logic [31:0]  vec_operand_b,
  output logic         vec_release,
  input  logic         vec_credit,

  // local memory, south
  output logic         lmem_req_valid,
  output logic         lmem_req_write,
  output logic [20:2]  lmem_req_addr,
  output logic [31:0]  lmem_req_wdata,
  output logic [3:0]   lmem_req_wstrb,
  input  logic         lmem_req_ready,
  input  logic         lmem_rsp_valid,
  input  logic [127:0] lmem_rsp_data,
  input  logic         lmem_ack,

  // AHB-Lite slave, north
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset_n_sync;
  logic         rst;
  logic         ahb_reset_n_sync;
  logic         hrst;

  logic         control_enable;
  logic         control_debug;
  logic         control_halt;
  logic         invalidate_request;
  logic         debug_fault_halt;
  logic         pipeline_idle;
  logic         store_buffer_empty;

  logic         fault_valid;
  logic [1:0]   fault_ctx;
  logic [3:0]   fault_cause;
  logic [31:0]  fault_pc;
  logic         block_fault_valid;
  logic [1:0]   block_fault_context;
  logic [31:0]  block_fault_pc;

  logic         event_bundle;
  logic         event_load;
  logic         event_hit;
  logic         event_miss;
  logic         event_store;
  logic         event_vector;
  logic         event_release;

  logic         window_valid;
  logic         window_write;
  logic [1:0]   window_ctx;
  logic [4:0]   window_index;
  logic [31:0]  window_wdata;
  logic [31:0]  window_rdata;

  logic         wb_vec_valid;
  logic [63:0]  wb_vec_instr;
  logic [1:0]   wb_vec_ctx;
  logic [31:2]  wb_vec_pc;
  logic [31:0]  wb_vec_operand_a;
  logic [31:0]  wb_vec_operand_b;
  logic [15:0]  wb_vec_tag;
  logic         wb_vec_load;
  logic         vec_entry_ready;
  logic         oldest_tag_valid;
  logic [15:0]  oldest_tag;

  logic [8:0]   credit_change;
  logic [8:0]   credits;
  logic         queue_head_valid;
  logic [31:2]  queue_head_pc;
  logic [1:0]   queue_head_ctx;
  logic [15:0]  queue_head_tag;
  logic         queue_head_load;
  logic         queues_empty;

  logic         request;
  logic [11:2]  request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;

  logic         access_valid;
  logic         access_write;
  logic [11:2]  access_address;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;

  // resets
  scp_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_reset_n_sync)
  );

  assign rst = ~core_reset_n_sync;

  // The slave's reset follows hresetn at once, so that no transfer is taken
  // from a bus whose master is already in reset.
  scp_reset_sync u_ahb_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .sync_reset_n (ahb_reset_n_sync)
  );

  assign hrst = ~ahb_reset_n_sync;

  // pipeline and load/store unit
  scp_core #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_core (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .bundle_valid        (bundle_valid),
    .bundle_data         (bundle_data),
    .bundle_ready        (bundle_ready),
    .lmem_req_valid      (lmem_req_valid),
    .lmem_req_write      (lmem_req_write),
    .lmem_req_addr       (lmem_req_addr),
    .lmem_req_wdata      (lmem_req_wdata),
    .lmem_req_wstrb      (lmem_req_wstrb),
    .lmem_req_ready      (lmem_req_ready),
    .lmem_rsp_valid      (lmem_rsp_valid),
    .lmem_rsp_data       (lmem_rsp_data),
    .lmem_ack            (lmem_ack),
    .control_enable      (control_enable),
    .control_debug       (control_debug),
    .control_halt        (control_halt),
    .invalidate_request  (invalidate_request),
    .debug_fault_halt    (debug_fault_halt),
    .pipeline_idle       (pipeline_idle),
    .store_buffer_empty  (store_buffer_empty),
    .fault_valid         (fault_valid),
    .fault_ctx           (fault_ctx),
    .fault_cause         (fault_cause),
    .fault_pc            (fault_pc),
    .block_fault_valid   (block_fault_valid),
    .block_fault_context (block_fault_context),
    .block_fault_pc      (block_fault_pc),
    .event_bundle        (event_bundle),
    .event_load          (event_load),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_store         (event_store),
    .window_valid        (window_valid),
    .window_write        (window_write),
    .window_ctx          (window_ctx),
    .window_index        (window_index),
    .window_wdata        (window_wdata),
    .window_rdata        (window_rdata),
    .wb_vec_valid        (wb_vec_valid),
    .wb_vec_instr        (wb_vec_instr),
    .wb_vec_ctx          (wb_vec_ctx),
    .wb_vec_pc           (wb_vec_pc),
    .wb_vec_operand_a    (wb_vec_operand_a),
    .wb_vec_operand_b    (wb_vec_operand_b),
    .wb_vec_tag          (wb_vec_tag),
    .wb_vec_load         (wb_vec_load),
    .vec_entry_ready     (vec_entry_ready),
    .oldest_tag_valid    (oldest_tag_valid),
    .oldest_tag          (oldest_tag)
  );

  // vector output, address queue and ordering
  scp_vector_out u_vector_out (
    .clk               (core_clk),
    .rst               (rst),
    .wb_vec_valid      (wb_vec_valid),
    .wb_vec_instr      (wb_vec_instr),
    .wb_vec_ctx        (wb_vec_ctx),
    .wb_vec_pc         (wb_vec_pc),
    .wb_vec_operand_a  (wb_vec_operand_a),
    .wb_vec_operand_b  (wb_vec_operand_b),
    .wb_vec_tag        (wb_vec_tag),
    .wb_vec_load       (wb_vec_load),
    .vec_entry_ready   (vec_entry_ready),
    .vec_valid         (vec_valid),
    .vec_instr         (vec_instr),
    .vec_ctx           (vec_ctx),
    .vec_operand_a     (vec_operand_a),
    .vec_operand_b     (vec_operand_b),
    .vec_release       (vec_release),
    .vec_credit        (vec_credit),
    .lmem_ack          (lmem_ack),
    .credit_change     (credit_change),
    .credits           (credits),
    .queue_head_valid  (queue_head_valid),
    .queue_head_pc     (queue_head_pc),
    .queue_head_ctx    (queue_head_ctx),
    .queue_head_tag    (queue_head_tag),
    .queue_head_load   (queue_head_load),
    .queues_empty      (queues_empty),
    .event_vector      (event_vector),
    .event_release     (event_release),
    .oldest_tag_valid  (oldest_tag_valid),
    .oldest_tag        (oldest_tag)
  );

  // configuration registers
  scp_registers #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_registers (
    .clk                 (core_clk),
    .rst                 (rst),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .control_enable      (control_enable),
    .control_debug       (control_debug),
    .control_halt        (control_halt),
    .invalidate_request  (invalidate_request),
    .debug_fault_halt    (debug_fault_halt),
    .pipeline_idle       (pipeline_idle),
    .store_buffer_empty  (store_buffer_empty),
    .fault_valid         (fault_valid),
    .fault_ctx           (fault_ctx),
    .fault_cause         (fault_cause),
    .fault_pc            (fault_pc),
    .block_fault_valid   (block_fault_valid),
    .block_fault_context (block_fault_context),
    .block_fault_pc      (block_fault_pc),
    .event_bundle        (event_bundle),
    .event_vector        (event_vector),
    .event_load          (event_load),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_store         (event_store),
    .event_release       (event_release),
    .bundle_valid        (bundle_valid),
    .bundle_ready        (bundle_ready),
    .window_valid        (window_valid),
    .window_write        (window_write),
    .window_ctx          (window_ctx),
    .window_index        (window_index),
    .window_wdata        (window_wdata),
    .window_rdata        (window_rdata),
    .credit_change       (credit_change),
    .credits             (credits),
    .queue_head_valid    (queue_head_valid),
    .queue_head_pc       (queue_head_pc),
    .queue_head_ctx      (queue_head_ctx),
    .queue_head_tag      (queue_head_tag),
    .queue_head_load     (queue_head_load),
    .queues_empty        (queues_empty)
  );

  // register access, core side
  scp_ahb_crossing u_crossing (
    .clk             (core_clk),
    .rst             (rst),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // ahb-lite slave, hclk side
  scp_ahb_slave u_ahb (
    .hclk            (hclk),
    .hrst            (hrst),
    .core_reset_n    (core_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  // scan
  assign scan_out = '0;

endmodule
