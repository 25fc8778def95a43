# Die, core and rows of the fixed outline
source [file join [file dirname [info script]] load.tcl]

# Area that the core holds, for the report
# Standard cells count at their scan size, since every flop but the synchronisers' becomes SDFH
# after the floorplan. Taps and endcaps are counted at a rate per row.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size vt]
      && ![string match *u_reset_sync* [$inst getName]]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

set row_count [expr {int(round($core_height / $row_height))}]
set site_count [expr {int(round($core_width / $site_width))}]
set tap_count [expr {int($row_count * $tap_cells_per_row)}]

puts [format "floorplan: standard cells %.1f um2 (scan size), taps about %d (%.1f um2), macros %.1f um2" \
  $cell_area $tap_count [expr {$tap_count * $tap_area}] $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%% (target %.0f%%)" \
  $die_width $die_height $core_width $core_height $row_count $site_count \
  [expr {100 * ($cell_area + $tap_count * $tap_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $target_utilization}]]

# Planned figures for the floorplan check
set plan [open $run_dir/1_floorplan_plan.txt w]
puts $plan [format "standard_cells_um2 %.3f" $cell_area]
puts $plan [format "taps_um2 %.3f" [expr {$tap_count * $tap_area}]]
puts $plan [format "macros_um2 %.3f" $macro_area]
puts $plan [format "core_um2 %.3f" [expr {$core_width * $core_height}]]
close $plan

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $run_dir/1_floorplan.odb
