# Die, core and rows sized from the synthesized netlist
source [file join [file dirname [info script]] load.tcl]

# Area that the core must hold
# Standard cells count at their scan size, since every flop but the synchronisers' becomes SDFH
# after the floorplan. Taps and endcaps are counted at a rate per row, and the rows are refined once.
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

# Die height H from (1.5 H - 2 m) (H - 2 m) = core area, rounded to whole rows
set tap_count 0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_needed [expr {($cell_area + $tap_count * $tap_area + $macro_area) / $target_utilization}]
  set die_height [expr {(($die_aspect + 1) * $core_margin + sqrt(pow(($die_aspect - 1) * $core_margin, 2)
    + $die_aspect * $core_needed)) / $die_aspect}]
  set row_count [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
  set core_height [expr {$row_count * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [expr {round($die_aspect * $die_height * 1000) / 1000.0}]
  set site_count [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
  set core_width [expr {$site_count * $site_width}]
  set tap_count [expr {int($row_count * $tap_cells_per_row)}]
}

puts [format "floorplan: standard cells %.1f um2 (scan size), taps about %d (%.1f um2), macros %.1f um2" \
  $cell_area $tap_count [expr {$tap_count * $tap_area}] $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $row_count \
  [expr {100 * ($cell_area + $tap_count * $tap_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $run_dir/1_floorplan.odb
