{
 "top": "scp",
 "files": [
  "rtl/scp.sv",
  "rtl/scp_address_queue.sv",
  "rtl/scp_ahb_crossing.sv",
  "rtl/scp_ahb_slave.sv",
  "rtl/scp_alu.sv",
  "rtl/scp_cache_state.sv",
  "rtl/scp_clock_gate.sv",
  "rtl/scp_core.sv",
  "rtl/scp_counter.sv",
  "rtl/scp_decode.sv",
  "rtl/scp_divider.sv",
  "rtl/scp_generator_update.sv",
  "rtl/scp_generators.sv",
  "rtl/scp_intake.sv",
  "rtl/scp_lmem_port.sv",
  "rtl/scp_load_extract.sv",
  "rtl/scp_lsu.sv",
  "rtl/scp_multiplier.sv",
  "rtl/scp_ordering.sv",
  "rtl/scp_refill.sv",
  "rtl/scp_regfile.sv",
  "rtl/scp_registers.sv",
  "rtl/scp_reset_sync.sv",
  "rtl/scp_sram_data.sv",
  "rtl/scp_sram_queue.sv",
  "rtl/scp_sram_tag.sv",
  "rtl/scp_store_buffer.sv",
  "rtl/scp_sync.sv",
  "rtl/scp_vector_out.sv",
  "rtl/scp_vector_queue.sv"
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
   "tb/scp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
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
   "+test=directed"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/scp_model.py",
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
