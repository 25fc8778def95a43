# Detailed route, then one round of repair on extracted wires
set from_stage 11_global_route
set fast_corner 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set route_options [list -bottom_routing_layer $detail_route_bottom_layer \
  -top_routing_layer $detail_route_top_layer -verbose 1]
detailed_route -output_drc $run_dir/12_detail_route_first_drc.rpt {*}$route_options

# Repair on extracted wires
# The sign-off times its own extraction, so the hold margin is restored once more on extracted
# wires, and only the nets that the repair changed are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/12_detail_route_first.spef
read_spef $run_dir/12_detail_route_first.spef
report_corners extracted

global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $routed_hold_margin
report_corners repaired

# Shift-mode hold on the scan-enable tree, on the same extracted wires
# Routing moves the tree's hold in shift by up to about 20 ps from the placement estimate that the
# repair stage used. As there, the shift constraints replace the functional ones in this session,
# so the functional figures after the final route are those of the next stage.
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
  set file [$lib filename]
  if {[string match fakeram* [file tail $file]]} {
    lappend slow_libs $file
    lappend fast_libs $file
  } elseif {[string match *_SS_* [file tail $file]]} {
    lappend slow_libs $file
  } elseif {[string match *_FF_* [file tail $file]]} {
    lappend fast_libs $file
  }
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
read_spef -name extracted $run_dir/12_detail_route_first.spef
define_scene shift_slow -mode shift -liberty [lsort -unique $slow_libs] -spef extracted
define_scene shift_fast -mode shift -liberty [lsort -unique $fast_libs] -spef extracted
set_mode shift
set corners {shift_slow SS shift_fast FF}
report_corners shift
repair_timing -hold -hold_margin $routed_hold_margin
report_corners shift_repaired

detailed_placement
global_route -end_incremental
detailed_route -output_drc $run_dir/12_detail_route_drc.rpt {*}$route_options

write_db $run_dir/12_detail_route.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/12_detail_route.spef
report_design_area
