`timescale 1ps/1ps
module reset_check_tb;

  localparam int CORE_PERIOD = 1111;
  localparam int BUS_PERIOD = 2500;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         bundle_valid = 1'b0;
  logic [127:0] bundle_data = '0;
  logic         vec_credit = 1'b0;
  logic         lmem_req_ready = 1'b1;
  logic         lmem_rsp_valid = 1'b0;
  logic [127:0] lmem_rsp_data = '0;
  logic         lmem_ack = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         bundle_ready;
  logic         vec_valid;
  logic [63:0]  vec_instr;
  logic [1:0]   vec_ctx;
  logic [31:0]  vec_operand_a;
  logic [31:0]  vec_operand_b;
  logic         vec_release;
  logic         lmem_req_valid;
  logic         lmem_req_write;
  logic [20:2]  lmem_req_addr;
  logic [31:0]  lmem_req_wdata;
  logic [3:0]   lmem_req_wstrb;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  scp dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #400;
    forever #(BUS_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs by clock, checked once the synchronized resets have
  // reached the logic
  logic core_checking = 1'b0;
  logic bus_checking = 1'b0;
  int core_samples = 0;
  int bus_samples = 0;
  int unknown = 0;

  task automatic report(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK %s is %0b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      report("bundle_ready", bundle_ready);
      report("vec_valid", vec_valid);
      report("vec_release", vec_release);
      report("lmem_req_valid", lmem_req_valid);
      report("lmem_req_write", lmem_req_write);
      report("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_samples++;
      report("ahb_hreadyout", ahb_hreadyout);
      report("ahb_hresp", ahb_hresp);
    end
  end

  // both resets, one AHB read of the identification register, then idle
  initial begin
    repeat (4) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    bus_checking = 1'b1;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;

    repeat (24) @(posedge hclk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(posedge hclk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do
      @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && bus_samples < 200);
    $display("ID READ %h response %b", ahb_hrdata, ahb_hresp);
    repeat (16) @(posedge hclk);

`ifdef INJECT_X
    force dut.ahb_hresp = 1'bx;
    repeat (2) @(posedge hclk);
    release dut.ahb_hresp;
`endif

    repeat (8) @(posedge hclk);
    $display("RESET DONE core samples %0d bus samples %0d unknown %0d", core_samples, bus_samples, unknown);
    $finish;
  end

  initial begin
    #1000000;
    $display("RESET TIMEOUT");
    $finish;
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
