# Setup and hold repair at the slow and fast corners, on the built tree
set from_stage 9_clock_tree
set fast_corner 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_corners before

# SLVT is free to timing repair alone
unset_dont_use $slvt_cells
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $slvt_cells]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_corners repaired

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners placed
report_design_area
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

write_db $run_dir/10_repair.odb
write_def $run_dir/10_repair.def
