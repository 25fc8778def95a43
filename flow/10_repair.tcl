# Setup and hold repair at the slow and fast corners, on the built tree
set from_stage 9_clock_tree
set fast_corner 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spares.tcl]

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

# Spares stay where they were legalized: later legalizations place around them, and the map of
# cluster, cell, master and place goes to the spare check and the hand-off.
set handle [open $run_dir/10_repair_spares.txt w]
puts $handle "# cluster cell master x_um y_um orient"
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster_index]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $handle [format "%d %s %s %.3f %.3f %s" $cluster_index [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}
close $handle

estimate_parasitics -placement
report_corners placed
report_design_area
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

# Shift-mode hold on the scan-enable tree
# In functional mode scan_en is held at 0, so its tree to the SE pins and the clock gates' test
# enables is timed only in shift, against the 10 ns shift clock, and the repairs above never see
# it. Reading the shift constraints as a mode of their own replaces the functional ones in this
# session, which is why this comes last.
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
define_scene shift_slow -mode shift -liberty [lsort -unique $slow_libs]
define_scene shift_fast -mode shift -liberty [lsort -unique $fast_libs]
set_mode shift
estimate_parasitics -placement
set corners {shift_slow SS shift_fast FF}
report_corners shift
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners shift_repaired
report_design_area

write_db $run_dir/10_repair.odb
write_def $run_dir/10_repair.def
