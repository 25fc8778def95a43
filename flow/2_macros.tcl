# Macros in three columns, found by master and instance name
set from_stage 1_floorplan
source [file join [file dirname [info script]] load.tcl]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Macros by role
# The database escapes the brackets of generate names, as in gen_lane\[0\].
set replicas {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [string match *u_leaf_queue* $name]} {
    set leaf_queue $inst
  } elseif {$master eq "fakeram7_64x256" && [string match *u_node_queue* $name]} {
    set node_queue $inst
  } elseif {$master eq "fakeram7_256x32" && [string match *u_area_table* $name]} {
    set area_table $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {gen_lane\\?\[(\d+)\\?\].*u_replica_([ps])} $name -> lane side]} {
    dict set replicas $lane $side $inst
  }
}
foreach role {leaf_queue node_queue area_table} {
  if {![info exists $role]} {
    error "no macro found for $role"
  }
}
if {[dict size $replicas] != $cost_lanes} {
  error "expected $cost_lanes cost lanes with two replicas each, found lanes [dict keys $replicas]"
}

set small [$db findMaster fakeram7_256x32]
set large [$db findMaster fakeram7_64x256]
set small_width [expr {[$small getWidth] / double($dbu)}]
set small_height [expr {[$small getHeight] / double($dbu)}]
set large_width [expr {[$large getWidth] / double($dbu)}]
set large_height [expr {[$large getHeight] / double($dbu)}]

# Placement snaps macros up to the M4 track grid, so the tops are rounded down to it first
set track_step 0.048
set large_top [expr {floor(($core_top - $large_height) / $track_step) * $track_step}]
set small_top [expr {floor(($core_top - $small_height) / $track_step) * $track_step}]

# West column
# Pins of the 256x32 and 64x256 lie on their west edge in R0, so MY turns them east toward the logic.
place_macro -macro_name [$leaf_queue getName] -orientation MY \
  -location [list $core_left $large_top]
place_macro -macro_name [$area_table getName] -orientation MY \
  -location [list $core_left [expr {$core_bottom + $south_band_height}]]

# Loop box
# Lanes 0 and 1 stand along the top edge and lanes 2 and 3 along the bottom edge, leaving the
# centre band for the enumerator, the min-cost tree and finalize. In each tile the P replica is
# mirrored so that both pin edges face the lane logic between them.
# With five lanes the four tiles move out to the box's corners and lane 4 stands in the band's row,
# at the share band_tile_share of its length from the west end.
set box_left [expr {$core_left + $west_column_share * $core_width}]
set box_right [expr {$core_right - $east_column_share * $core_width}]
set tile_width [expr {2 * $small_width + $lane_logic_width}]
if {$cost_lanes == 5} {
  set tile_gap [expr {($box_right - $box_left - 3 * $tile_width) / 4}]
  set band_bottom [expr {floor(($core_bottom + $core_top - $small_height) / 2 / $track_step) * $track_step}]
} else {
  set tile_gap [expr {($box_right - $box_left - 2 * $tile_width) / 3}]
}
dict for {lane sides} $replicas {
  if {$cost_lanes == 5 && $lane == 4} {
    set tile_left [expr {$box_left + $tile_gap + $band_tile_share * ($box_right - $box_left - 2 * $tile_gap - $tile_width)}]
    set tile_bottom $band_bottom
  } elseif {$cost_lanes == 5} {
    set tile_left [expr {$lane % 2 ? $box_right - $tile_gap - $tile_width : $box_left + $tile_gap}]
    set tile_bottom [expr {$lane < 2 ? $small_top : $core_bottom}]
  } else {
    set tile_left [expr {$box_left + $tile_gap + ($lane % 2) * ($tile_width + $tile_gap)}]
    set tile_bottom [expr {$lane < 2 ? $small_top : $core_bottom}]
  }
  place_macro -macro_name [[dict get $sides p] getName] -orientation MY \
    -location [list $tile_left $tile_bottom]
  place_macro -macro_name [[dict get $sides s] getName] -orientation R0 \
    -location [list [expr {$tile_left + $small_width + $lane_logic_width}] $tile_bottom]
}

# East column
place_macro -macro_name [$node_queue getName] -orientation R0 \
  -location [list [expr {$core_right - $large_width}] $core_bottom]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-48s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

write_db $run_dir/2_macros.odb
