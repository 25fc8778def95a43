# Spare clusters, created once the clock tree is built, ahead of the repair's legalization
# The tree is built first because its builder clusters registers by place: spares legalized before
# it moved enough registers to reshape the tree and lose about 500 hold buffers' worth of SRAM and
# D-pin hold margin (run spare-1). Every spare input is tied low through the cluster's tie cell and
# every output is left open. Gates and ties are dont_touch, so no repair sizes, buffers or removes
# them. The flop is left free of dont_touch; its D, SI and SE are tied like the gates' inputs, and
# its clock pin joins the leaf net of the ungated clk tree whose register is nearest the cluster,
# so a fix needs no clock hookup. It is placed beside that register, since at the cluster's own
# point its wire made it the latest sink of the tree, 13 ps later than any register (run spare-1).

# Leaf nets of the ungated clk tree: clock nets that feed register clock pins and reach the clk port
# through buffers and inverters alone
proc ungated_leaves {} {
  set root [[$::block findBTerm clk] getNet]
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set walk $net
    set ungated 0
    for {set level 0} {$level < 32} {incr level} {
      if {$walk eq $root} {
        set ungated 1
        break
      }
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set walk [$input getNet]
    }
    if {$ungated} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}
set leaves [ungated_leaves]
if {![llength $leaves]} {
  error "spares: no leaf net of the ungated clk tree"
}

# Nearest register on such a leaf, as {net x y}
proc nearest_leaf {x y} {
  set best ""
  foreach leaf $::leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [$sink getLocation] sx sy
      set gap [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $net $sx $sy]
        set best_gap $gap
      }
    }
  }
  return $best
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Keep-out boxes: every macro with its halo
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A point inside a keep-out moves to the nearest of its edges, a little beyond it
proc free_point {x y} {
  set margin [expr {round(1.0 * $::dbu)}]
  foreach pass {1 2 3} {
    set moved 0
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set choices [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
          [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
          [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
        set choices [lmap choice $choices {
          lassign $choice gap cx cy
          if {$cx < $::core_x0 || $cx > $::core_x1 || $cy < $::core_y0 || $cy > $::core_y1} continue
          set choice
        }]
        lassign [lindex [lsort -integer -index 0 $choices] 0] gap x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Cluster places
# The grid's points sit at the centres of equal cells of the core. A control unit's extra clusters
# sit at the centres of equal slices of its cells, sorted along the unit's longer side.
set points {}
set step_x [expr {($core_x1 - $core_x0) / double($spare_grid_columns)}]
set step_y [expr {($core_y1 - $core_y0) / double($spare_grid_rows)}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    lappend points [list grid [expr {round($core_x0 + ($column + 0.5) * $step_x)}] \
      [expr {round($core_y0 + ($row + 0.5) * $step_y)}]]
  }
}
foreach {unit count} $spare_unit_clusters {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend places [$inst getLocation]
    }
  }
  if {[llength $places] < $count} {
    error "spares: unit $unit has [llength $places] cells"
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set places [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $places]
  set slice [expr {double([llength $places]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $places [expr {round($part * $slice)}] [expr {round(($part + 1) * $slice) - 1}]]
    set x 0
    set y 0
    foreach place $members {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    lappend points [list $unit [expr {round($x / double([llength $members]))}] \
      [expr {round($y / double([llength $members]))}]]
  }
}

# Clusters
# The cells of a cluster start in one row at its point, and the legalization below spreads them.
set cluster 0
set spares {}
foreach point $points {
  lassign $point origin x y
  lassign [free_point $x $y] x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set cursor [expr {$x + [[$tie getMaster] getWidth]}]
  foreach {function count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster ${function}_ASAP7_75t_$spare_vt]
      set name spare_${cluster}_[string tolower $function]_$index
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lassign [nearest_leaf $x $y] leaf_net flop_x flop_y
            $iterm connect $leaf_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      if {[$master isSequential]} {
        $inst setLocation $flop_x $flop_y
      } else {
        $inst setLocation [expr {min($cursor, $core_x1 - [$master getWidth])}] $y
      }
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + [$master getWidth]}]
      lappend spares $inst
    }
  }
  lappend spares $tie
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster [llength $spares] $spare_area]
