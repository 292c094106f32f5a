module scp #(
  parameter int NUM_CONTEXTS = 4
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

endmodule
