{
 "top": "scp",
 "files": [
  "build/b1/src/rtl/scp.sv",
  "build/b1/src/rtl/scp_address_queue.sv",
  "build/b1/src/rtl/scp_ahb_crossing.sv",
  "build/b1/src/rtl/scp_ahb_slave.sv",
  "build/b1/src/rtl/scp_alu.sv",
  "build/b1/src/rtl/scp_cache_state.sv",
  "build/b1/src/rtl/scp_clock_gate.sv",
  "build/b1/src/rtl/scp_core.sv",
  "build/b1/src/rtl/scp_counter.sv",
  "build/b1/src/rtl/scp_decode.sv",
  "build/b1/src/rtl/scp_divider.sv",
  "build/b1/src/rtl/scp_generator_update.sv",
  "build/b1/src/rtl/scp_generators.sv",
  "build/b1/src/rtl/scp_intake.sv",
  "build/b1/src/rtl/scp_lmem_port.sv",
  "build/b1/src/rtl/scp_load_extract.sv",
  "build/b1/src/rtl/scp_lsu.sv",
  "build/b1/src/rtl/scp_multiplier.sv",
  "build/b1/src/rtl/scp_ordering.sv",
  "build/b1/src/rtl/scp_refill.sv",
  "build/b1/src/rtl/scp_regfile.sv",
  "build/b1/src/rtl/scp_registers.sv",
  "build/b1/src/rtl/scp_reset_sync.sv",
  "build/b1/src/rtl/scp_sram_data.sv",
  "build/b1/src/rtl/scp_sram_queue.sv",
  "build/b1/src/rtl/scp_sram_tag.sv",
  "build/b1/src/rtl/scp_store_buffer.sv",
  "build/b1/src/rtl/scp_sync.sv",
  "build/b1/src/rtl/scp_vector_out.sv",
  "build/b1/src/rtl/scp_vector_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "scp_tb",
  "files": [
   "build/b1/src/tb/scp_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/b1/src/tb/vectors"
  ],
  "seconds": 12,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=storm",
   "+test=release",
   "+test=starve",
   "+test=faults",
   "+test=core_reset",
   "+test=ahb_reset",
   "+test=directed",
   "+test=readonly"
  ]
 },
 "spec": "build/b1/src/doc/interface.rst",
 "model": "build/b1/src/model/scp_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bundles_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
