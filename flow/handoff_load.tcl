# Libraries, netlist and constraints for a hand-off session
# The thread count is set first, since the one in settings.tcl is meant for the layout stages.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_top $::env(HANDOFF_TOP)

# Liberty of one corner (SS, TT or FF)
# The SRAMs have a typical view alone, which stands for every corner. Of the two issues of the fast
# RVT SIMPLE library, the earlier is read, as in the layout.
proc read_corner_liberty {process} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_*.lib]
  }
  read_liberty $::lib_dir/fakeram7_256x32.lib
  read_liberty $::lib_dir/fakeram7_64x256.lib
}

# Hand-off netlist
proc read_handoff_netlist {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/fakeram7_256x32.lef
  read_lef $::platform_dir/lef/fakeram7_64x256.lef
  read_verilog $::handoff_dir/$::handoff_top.v
  link_design $::handoff_top
}

# Constraints on the extracted block
# The SPEF goes in first, so that the port budgets count from the clock arrivals on the extracted
# tree, and again after the SDC, so that its port loads are timed.
proc read_constraints {sdc spef} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
}

# Period of clk against the one that the Makefile gives for the revision and mode
proc period_matches {} {
  set period [get_property [get_clocks clk] period]
  return [list [expr {abs($period - $::env(HANDOFF_PERIOD_PS)) < 0.01}] $period]
}

# Worst setup and hold slack
proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}
