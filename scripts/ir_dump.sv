`timescale 1ns/1ps

module ir_dump;

  string vcd_file = "ir_workload.vcd";
  int settle_cycles = 1000;
  int dump_cycles = 4000;
  realtime dump_start;

  initial begin
    void'($value$plusargs("ir_vcd=%s", vcd_file));
    void'($value$plusargs("ir_settle=%d", settle_cycles));
    void'($value$plusargs("ir_cycles=%d", dump_cycles));

    // window opens on the bench's steady-start bundle
    wait (scp_tb.window_start_vec >= 0);
    repeat (settle_cycles) @(posedge scp_tb.core_clk);

    dump_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, scp_tb.dut);
    repeat (dump_cycles) @(posedge scp_tb.core_clk);
    $dumpflush;

    // the run stops here, because $dumpoff would close the file with every
    // signal at x and count as a toggle
    if (scp_tb.window_end_vec >= 0)
      $display("IR_DUMP FAIL steady window closed before %0.1f ns", $realtime);
    else
      $display("IR_DUMP PASS %0d cycles from %0.1f to %0.1f ns", dump_cycles, dump_start, $realtime);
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
