# Libraries, the design and its constraints for one stage of the layout
# A stage sets from_stage to the database it starts from, or leaves it unset to start from the netlist.
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(DESIGN_SETTINGS)] && $::env(DESIGN_SETTINGS) ne ""} {
  source $::env(DESIGN_SETTINGS)
}
set run_dir $::env(RUN_DIR)
set_thread_count $thread_count

# Liberty at the slow corner, macros last
# From the clock tree on, a stage sets fast_corner to time the fast corner beside the slow one.
# The SRAMs have only a typical view, which serves both.
if {[info exists fast_corner]} {
  define_corners slow fast
  set corners {slow SS fast FF}
} else {
  set corners {{} SS}
}
# The fast RVT SIMPLE library comes in two issues; the earlier one, which the platform lists, is read.
foreach {corner process} $corners {
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$option [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_*.lib]
  }
  read_liberty {*}$option $lib_dir/fakeram7_256x32.lib
  read_liberty {*}$option $lib_dir/fakeram7_64x256.lib
}

if {[info exists from_stage]} {
  read_db $run_dir/$from_stage.odb
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_verilog $::env(NETLIST)
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "javari_trb"}]
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Worst and total negative slack at each corner, for the stage logs
proc report_corners {label} {
  foreach corner [dict keys $::corners] {
    set line "$label $corner:"
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0] slack]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      append line [format " %s WNS %.1f TNS %.1f (%d)," $check $worst $total [llength $paths]]
    }
    puts [string trimright $line ,]
  }
}
