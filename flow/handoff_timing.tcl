# Liberty timing model of the routed block at one corner
# A model written with several corners loaded carries the slow corner's clock-to-output at every
# corner, so each corner has a session of its own. The SDC given here has no port driving cells,
# which the model writer can count into every arc, the clock's included.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set process $::env(HANDOFF_CORNER)
set corner [string tolower $process]

# Liberty of this corner only
# The SRAMs have a typical view alone, which stands for every corner. Of the two issues of the fast
# RVT SIMPLE library, the earlier is read, as in the layout.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(RUN_DIR)/13_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Parasitics
# ASAP7 has one extraction rule set, so the one SPEF serves every corner.
read_spef $handoff_dir/javari_trb.spef
report_parasitic_annotation

# Block timing at this corner, for the log
set setup [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set hold [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts [format "handoff: %s block setup WNS %.1f, hold WNS %.1f" $process \
  [get_property $setup slack] [get_property $hold slack]]

write_timing_model -library_name javari_trb_$corner -cell_name javari_trb $handoff_dir/javari_trb_$corner.lib
