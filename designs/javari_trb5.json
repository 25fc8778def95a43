{
 "top": "javari_trb5",
 "files": [
  "rtl/trb_pkg.sv",
  "rtl/trb_fp32_add.sv",
  "rtl/trb_fp32_mul.sv",
  "rtl/trb_clock_gate.sv",
  "rtl/trb_sram_256x32.sv",
  "rtl/trb_sram_64x256.sv",
  "rtl/trb_reset_sync.sv",
  "rtl/trb_clock_divider.sv",
  "rtl/trb_counters.sv",
  "rtl/trb_axil_regs.sv",
  "rtl/trb_leaf_queue.sv",
  "rtl/trb_subset_bounds.sv",
  "rtl/trb_partition_enum.sv",
  "rtl/trb_cost_lane.sv",
  "rtl/trb_min_tree.sv",
  "rtl/trb_finalize.sv",
  "rtl/trb_split_store.sv",
  "rtl/trb_loop_check.sv",
  "rtl/trb_cost_loop.sv",
  "rtl/trb_topology_emitter.sv",
  "rtl/trb_node_queue.sv",
  "rtl/javari_trb5.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.1765,
   "target_ns": 1.1765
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
  "top": "javari_trb5_tb",
  "files": [
   "tb/javari_trb5_tb.sv"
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
   "+test=directed,counter_full,counter_late",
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
  "config": "flow/javari_trb5.tcl",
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
