# Repair after stitching, then detailed placement
set from_stage 7_scan_stitch
source [file join [file dirname [info script]] load.tcl]

# The scan enable reaches every scan flop and clock gate, so repair gives it a buffer tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# Every endpoint timed, scan inputs included
check_setup -verbose > $run_dir/8_detail_place_check_setup.txt
set handle [open $run_dir/8_detail_place_check_setup.txt]
set gaps [string trim [read $handle]]
close $handle
if {$gaps ne ""} {
  error "the constraints leave gaps: [string range $gaps 0 2000]"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Worst setup paths over all groups, for the RTL's owners
set worst [lsort -real -index 2 [lmap path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]
}]]
set handle [open $run_dir/8_detail_place_worst.txt w]
foreach path [lrange $worst 0 19] {
  puts $handle [format "%9.1f  %s  ->  %s" [lindex $path 2] [lindex $path 0] [lindex $path 1]]
}
close $handle

write_db $run_dir/8_detail_place.odb
write_def $run_dir/8_detail_place.def
