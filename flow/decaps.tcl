# Decap cells, ahead of detailed routing
# Beside each clock buffer and clock gate a decap fills the gap on either side, up to
# decap_clock_sites. Then the tiles with the most flops, the top decap_flop_tile_share of them, get
# decaps in up to decap_tile_free_share of their free sites. Decaps are FIRM, so the repairs and
# ECO rounds legalize around them, and the fillers of the final stage take what is left.
set site [expr {round($site_width * $dbu)}]

# Free gaps by row
# Each row piece keeps its occupied spans, sorted, in site units from the row's own origin.
set row_pieces {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend row_pieces $y [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient] {}]
}
proc piece_of {x y} {
  if {![dict exists $::row_pieces $y]} {
    return -1
  }
  set index 0
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $index
    }
    incr index
  }
  return -1
}
proc occupy {y index x0 x1} {
  set pieces [dict get $::row_pieces $y]
  set piece [lindex $pieces $index]
  set spans [lsort -integer -index 0 [concat [lindex $piece 3] [list [list $x0 $x1]]]]
  lset pieces $index 3 $spans
  dict set ::row_pieces $y $pieces
}
set row_unit [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_unit} {
    set index [piece_of [$box xMin] $y]
    if {$index >= 0} {
      occupy $y $index [$box xMin] [$box xMax]
    }
  }
}

# Free span next to x on one side, as {start end}, in database units
proc free_span {y index x side} {
  lassign [lindex [dict get $::row_pieces $y] $index] x0 x1 orient spans
  set left $x0
  set right $x1
  foreach span $spans {
    lassign $span s0 s1
    if {$s1 <= $x && $s1 > $left} {
      set left $s1
    }
    if {$s0 >= $x && $s0 < $right} {
      set right $s0
    }
  }
  if {$side eq "right"} {
    return [list $x $right]
  }
  return [list $left $x]
}

# Decaps in a span, largest first, packed from the side named; returns the sites used
set decap_count 0
proc place_decaps {y index span from budget flavour} {
  lassign $span s0 s1
  set used 0
  set orient [lindex [dict get $::row_pieces $y] $index 2]
  foreach {name width} $::decap_cells {
    set size [expr {$width * $::site}]
    while {$used + $width <= $budget && $s1 - $s0 >= $size} {
      set master [$::db findMaster ${name}_ASAP7_75t_$flavour]
      set inst [odb::dbInst_create $::block $master decap_$::decap_count]
      incr ::decap_count
      if {$from eq "left"} {
        set x $s0
        set s0 [expr {$s0 + $size}]
      } else {
        set s1 [expr {$s1 - $size}]
        set x $s1
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      occupy $y $index $x [expr {$x + $size}]
      incr used $width
    }
  }
  return $used
}

proc flavour {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return [expr {[info exists vt] ? $vt : "R"}]
}

# Beside the clock tree's buffers and gates
set clock_cells 0
set clock_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    continue
  }
  incr clock_cells
  set box [$inst getBBox]
  set y [$box yMin]
  set index [piece_of [$box xMin] $y]
  if {$index < 0} {
    continue
  }
  incr clock_sites [place_decaps $y $index [free_span $y $index [$box xMax] right] left $decap_clock_sites [flavour $inst]]
  incr clock_sites [place_decaps $y $index [free_span $y $index [$box xMin] left] right $decap_clock_sites [flavour $inst]]
}
set clock_decaps $decap_count
puts [format "decaps: %d beside %d clock buffers and gates, %d sites" $clock_decaps $clock_cells $clock_sites]

# Densest flop tiles
set tile [expr {round($decap_tile * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict incr flops [list [expr {$x / $tile}] [expr {$y / $tile}]]
  }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $flops]
set chosen [lrange $ranked 0 [expr {2 * int(ceil($decap_flop_tile_share * [dict size $flops])) - 1}]]
set tile_sites 0
dict for {key count} $chosen {
  lassign $key column tile_row
  set tx0 [expr {$column * $tile}]
  set tx1 [expr {$tx0 + $tile}]
  set ty0 [expr {$tile_row * $tile}]
  set ty1 [expr {$ty0 + $tile}]

  # Free sites of the tile, then decaps in its gaps up to the share
  set gaps {}
  set free 0
  dict for {y pieces} $row_pieces {
    if {$y < $ty0 || $y >= $ty1} {
      continue
    }
    set index 0
    foreach piece $pieces {
      lassign $piece x0 x1 orient spans
      set cursor [expr {max($x0, $tx0)}]
      set end [expr {min($x1, $tx1)}]
      foreach span [concat $spans [list [list $end $end]]] {
        lassign $span s0 s1
        if {$s1 <= $cursor} {
          continue
        }
        set gap_end [expr {min($s0, $end)}]
        if {$gap_end > $cursor} {
          lappend gaps [list [expr {$gap_end - $cursor}] $y $index $cursor $gap_end]
          incr free [expr {($gap_end - $cursor) / $site}]
        }
        set cursor [expr {max($cursor, $s1)}]
        if {$cursor >= $end} {
          break
        }
      }
      incr index
    }
  }
  set budget [expr {int($decap_tile_free_share * $free)}]
  foreach gap [lsort -integer -decreasing -index 0 $gaps] {
    lassign $gap size y index g0 g1
    if {$budget <= 0} {
      break
    }
    set used [place_decaps $y $index [list $g0 $g1] left $budget R]
    incr budget -$used
    incr tile_sites $used
  }
}
puts [format "decaps: %d in the %d densest flop tiles of %d, %d sites" [expr {$decap_count - $clock_decaps}] \
  [dict size $chosen] [dict size $flops] $tile_sites]
global_connect
