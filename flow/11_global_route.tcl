# Global route, repair on its wires, and the congestion report
set from_stage 10_repair
set fast_corner 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Clock nets above the leaves keep to the trunk layers
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
global_route -guide_file $run_dir/11_global_route.guide \
  -congestion_report_file $run_dir/11_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners routed

# Repair on the routed estimate, rerouting only what it changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corners repaired
report_design_area
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

source [file join [file dirname [info script]] decaps.tcl]
check_placement -verbose

write_db $run_dir/11_global_route.odb
write_def $run_dir/11_global_route.def
