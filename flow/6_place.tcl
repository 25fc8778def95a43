# Global placement of the scan netlist, port buffers and design repair
set from_stage 5_scan_swap
source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -routability_driven -density $place_density

# Every port that switches gets a buffer of its own
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# Every endpoint timed and every port constrained
# Scan inputs are open until the chains are stitched, so only they may be listed as untimed here.
check_setup -verbose > $run_dir/6_place_check_setup.txt
set handle [open $run_dir/6_place_check_setup.txt]
set gaps {}
foreach line [split [read $handle] "\n"] {
  if {[string match Warning:* $line]} {
    set heading $line
  } elseif {[string trim $line] ne "" && ![string match */SI [string trim $line]]} {
    lappend gaps "$heading [string trim $line]"
  }
}
close $handle
if {[llength $gaps]} {
  error "the constraints leave gaps: [join [lrange $gaps 0 19] {; }]"
}

report_design_area
report_worst_slack -max
report_tns

write_db $run_dir/6_place.odb
