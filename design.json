{
 "top": "datolite_ptw",
 "files": [
  "rtl/ptw_pkg.sv",
  "rtl/datolite_ptw.sv",
  "rtl/ptw_axi_read.sv",
  "rtl/ptw_clock_gate.sv",
  "rtl/ptw_context_table.sv",
  "rtl/ptw_lookup.sv",
  "rtl/ptw_mbist.sv",
  "rtl/ptw_mbist_engine.sv",
  "rtl/ptw_metal_revision.sv",
  "rtl/ptw_regfile_128x64.sv",
  "rtl/ptw_region_table.sv",
  "rtl/ptw_regs.sv",
  "rtl/ptw_reset_sync.sv",
  "rtl/ptw_span_cutter.sv",
  "rtl/ptw_span_output.sv",
  "rtl/ptw_span_queue.sv",
  "rtl/ptw_sram_128x64.sv",
  "rtl/ptw_sram_256x64.sv",
  "rtl/ptw_stream_context.sv",
  "rtl/ptw_stream_frontend.sv",
  "rtl/ptw_sync.sv",
  "rtl/ptw_tap.sv",
  "rtl/ptw_walk_cache.sv",
  "rtl/ptw_walker.sv",
  "rtl/ptw_walker_alloc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "tck",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "datolite_ptw_tb",
  "files": [
   "build/bench/tb/ptw_tb_report.sv",
   "build/bench/tb/ptw_ref_model.sv",
   "build/bench/tb/ptw_tb_operations.sv",
   "build/bench/tb/ptw_tb_ahb_master.sv",
   "build/bench/tb/ptw_tb_axi_memory.sv",
   "build/bench/tb/ptw_tb_descriptor_driver.sv",
   "build/bench/tb/ptw_tb_scoreboard.sv",
   "build/bench/tb/ptw_tb_tap_driver.sv",
   "build/bench/tb/datolite_ptw_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hits",
   "+test=leaf_miss",
   "+test=faults",
   "+test=invalidation",
   "+test=pages_2m",
   "+test=resets",
   "+test=mbist",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=review",
   "+test=protocol"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/bench/tb/ptw_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
