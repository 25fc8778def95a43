# Libraries, the design and its constraints for one stage of the layout
# A stage sets from_stage to the database it starts from, or leaves it unset to start from the netlist.
source [file join [file dirname [info script]] settings.tcl]
set run_dir $::env(RUN_DIR)
set_thread_count $thread_count

# Liberty at the slow corner, macros last
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x256.lib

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
  link_design javari_trb
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
