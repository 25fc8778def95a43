# Read-back of one mode's hand-off SDC with the hand-off netlist and SPEF
# The worst slacks must equal those of the session that wrote the SDC from the project's own.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_spef $handoff_dir/javari_trb.spef
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]

# Figures of the writing session, from its log
set log [open $handoff_dir/sdc_$mode.log]
set found [regexp {handoff: \S+ mode .* setup WNS (\S+), hold WNS (\S+)} [read $log] -> written_setup written_hold]
close $log
if {!$found} {
  error "handoff check: no figures in sdc_$mode.log"
}

set line [format "%s SDC read back: setup WNS %.1f (written %s), hold WNS %.1f (written %s)" \
  $mode $setup $written_setup $hold $written_hold]
if {abs($setup - $written_setup) > 0.1 || abs($hold - $written_hold) > 0.1} {
  error "handoff check: FAIL $line"
}
puts "handoff check: pass $line"
