{
 "top": "javari_trb",
 "files": [
  "build/drill/rtl/trb_pkg.sv",
  "build/drill/rtl/trb_fp32_add.sv",
  "build/drill/rtl/trb_fp32_mul.sv",
  "build/drill/rtl/trb_clock_gate.sv",
  "build/drill/rtl/trb_sram_256x32.sv",
  "build/drill/rtl/trb_sram_64x256.sv",
  "build/drill/rtl/trb_reset_sync.sv",
  "build/drill/rtl/trb_clock_divider.sv",
  "build/drill/rtl/trb_counters.sv",
  "build/drill/rtl/trb_axil_regs.sv",
  "build/drill/rtl/trb_leaf_queue.sv",
  "build/drill/rtl/trb_subset_bounds.sv",
  "build/drill/rtl/trb_partition_enum.sv",
  "build/drill/rtl/trb_cost_lane.sv",
  "build/drill/rtl/trb_min_tree.sv",
  "build/drill/rtl/trb_finalize.sv",
  "build/drill/rtl/trb_split_store.sv",
  "build/drill/rtl/trb_loop_check.sv",
  "build/drill/rtl/trb_cost_loop.sv",
  "build/drill/rtl/trb_topology_emitter.sv",
  "build/drill/rtl/trb_node_queue.sv",
  "build/drill/rtl/javari_trb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.2195,
   "target_ns": 1.2195
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "javari_trb_tb",
  "files": [
   "tb/javari_trb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=stall",
   "+test=directed",
   "+test=axil",
   "+test=scale",
   "+test=reset_core",
   "+test=reset_axil",
   "+test=reset_both",
   "+test=reset_async",
   "+test=random +seed=3"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/trb_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/javari_trb_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_treelet_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
