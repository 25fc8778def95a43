# Synthesis of javari_trb or its derivative at the slow corner with gatesyn.
# Words: output folder, file list (one source a line), functional SDC, platform folder and the top
# module (javari_trb when left out).
lassign $argv out_dir file_list sdc_file platform top
if {$top eq ""} {
  set top javari_trb
}
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# Standard cells at SS, LVT then RVT, macros last
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Cells kept out of the netlist
# The platform bars the smallest drive strengths for congestion. Scan flops come later, from the
# layout's scan swap, and clock gates only from the RTL, since gating is not inferred. DFFHQx4 and
# DFFLQx4 have no scan twin, and every register is LVT, so the RVT sequential cells are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules so that the cell count can be given by unit
set_keep_hierarchy -all -across

# Sources in the order of the design description, include folders as +incdir+ lines
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[regexp {^\+incdir\+(.*)$} [string trim $line] -> folder]} {
    lappend includes -I $folder
  } else {
    lappend sources [string trim $line]
  }
}
close $handle
read_slang -top $top {*}$includes {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates of the RTL stay as placed, also one whose enable synthesis finds constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cell]

# The reset synchronisers' test-mode bypass stays the kit AND-OR cell that the RTL instantiates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_bypass]

synthesize -stages $out_dir/eqcheck
write_hints $out_dir/eqcheck

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/checks.txt
write_register_record -flat $out_dir/registers.tsv

# Cells and area by unit: the first level of each cell's path, and the second level under it
set units {}
set area {}
set total_cells 0
set total_area 0.0
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] "/."]
  set cell_area [get_property $cell area]
  set levels [list [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]]
  if {[llength $path] > 2} {
    lappend levels "[lindex $path 0]/[lindex $path 1]"
  }
  foreach unit $levels {
    dict incr units $unit
    if {![dict exists $area $unit]} {
      dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  }
  incr total_cells
  set total_area [expr {$total_area + $cell_area}]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-44s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  set parts [split $unit /]
  if {[llength $parts] == 1} {
    puts $report [format "%-44s %8d %12.1f" $unit [dict get $units $unit] [dict get $area $unit]]
  } elseif {[dict get $units $unit] >= 500} {
    puts $report [format "  %-42s %8d %12.1f" [lindex $parts 1] [dict get $units $unit] [dict get $area $unit]]
  }
}
puts $report [format "%-44s %8d %12.1f" total $total_cells $total_area]
close $report

write_netlist -flat -paths $out_dir/$top.v
