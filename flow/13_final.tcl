# Fill, the final database and DEF, and timing on extracted wires
set from_stage 12_detail_route
set fast_corner 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Plain fillers only, since decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF go out before extraction, which drops the router's patches
write_db $run_dir/13_final.odb
write_def $run_dir/13_final.def
write_verilog $run_dir/13_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/13_final.spef
read_spef $run_dir/13_final.spef
report_corners final
report_design_area
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format end
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
