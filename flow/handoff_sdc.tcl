# One mode's SDC for hand-off, written from the hand-off netlist and SPEF
# The project's SDC finds port budgets from the clock tree with procedures of the sign-off setup,
# so the hand-off copy is the one that the timer writes back, with every reference pin resolved.
# Reading the hand-off netlist and SPEF here also shows that they link and annotate.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_spef $handoff_dir/javari_trb.spef
report_parasitic_annotation -report_unannotated

set setup [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set hold [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts [format "handoff: %s mode at SS on the hand-off netlist, %d ports, %d instances, setup WNS %.1f, hold WNS %.1f" \
  $mode [llength [get_ports *]] [llength [get_cells *]] [get_property $setup slack] [get_property $hold slack]]

write_sdc -no_timestamp $handoff_dir/javari_trb_$mode.sdc
