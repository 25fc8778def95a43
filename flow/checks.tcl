# Checks on a placed database: constraint queries, timed endpoints, macros and supply pins
# CHECK_STAGE names the database. CHECK_LEGALIZED is 1 once detailed placement has put every cell
# on a row, which the placement and rail checks of standard cells need.
set from_stage $::env(CHECK_STAGE)
set legalized [expr {[info exists ::env(CHECK_LEGALIZED)] && $::env(CHECK_LEGALIZED)}]
set faults {}

# Constraint queries that match nothing
# While the SDC is read, every pattern of a query on the file's own lines must match on its own, so
# that one misspelt name in a list is caught too. Queries made inside procs, such as those of the
# port-budget helpers, may come back empty.
namespace eval strict {}
proc strict_query {command words} {
  set found [::strict::$command {*}$words]
  if {[info level] != 2 || "-quiet" in $words} {
    return $found
  }
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $words [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns $word
    }
  }
  if {![llength $patterns] && ![llength $found]} {
    error "constraint query '$command $words' matches nothing"
  }
  foreach pattern $patterns {
    if {![llength [::strict::$command {*}$options $pattern]]} {
      error "constraint query '$command $pattern' matches nothing"
    }
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict::$command
  proc ::$command {args} "strict_query $command \$args"
}

source [file join [file dirname [info script]] load.tcl]
puts "checks: $::env(SDC_FILE) read, every query matched"

# Timed endpoints and constrained ports
# Before the chains are stitched an SI pin has no net, and only such a pin may be left untimed.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && $scan_input ne "" && [$scan_input getNet] in {NULL ""}} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
set report $run_dir/checks_${from_stage}_[file rootname [file tail $::env(SDC_FILE)]].txt
check_setup -verbose > $report
set handle [open $report]
set heading ""
set exempt 0
foreach line [split [read $handle] "\n"] {
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match Warning:* $item]} {
    set heading $item
  } elseif {[string match "*unconstrained endpoint*" $heading] && [dict exists $open_scan_inputs $item]} {
    incr exempt
  } else {
    lappend faults "timing: $item ([string trim [string range $heading 8 end]])"
  }
}
close $handle
puts "checks: endpoints and ports timed, $exempt open scan inputs left for stitching"

# Macros
# Each macro is placed and fixed, inside the core, unrotated, on the manufacturing grid, with every
# signal pin centred on a track of its layer, clear of the other macros and of every row.
proc boxes_overlap {first second} {
  expr {[$first xMin] < [$second xMax] && [$first xMax] > [$second xMin]
    && [$first yMin] < [$second yMax] && [$first yMax] > [$second yMin]}
}
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro: $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro: $name is turned [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name reaches outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "macro: $name at ($x, $y) is off the manufacturing grid"
  }
  set off_track {}
  foreach pin [$macro getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$pin getGeometries] {
      lassign $shape layer rect
      set tracks [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        lassign [$tracks getGridPatternY 0] origin count step
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        lassign [$tracks getGridPatternX 0] origin count step
      }
      if {($centre - $origin) % $step || $centre < $origin || $centre > $origin + ($count - 1) * $step} {
        lappend off_track [[$pin getMTerm] getName]
      }
    }
  }
  if {[llength $off_track]} {
    lappend faults "macro: [llength $off_track] signal pins of $name are off their tracks ([lindex $off_track 0] first)"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $macro] + 1}] end] {
    if {[boxes_overlap $box [$other getBBox]]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
  set rows_under [lmap row [$block getRows] {
    if {![boxes_overlap $box [$row getBBox]]} {
      continue
    }
    $row getName
  }]
  if {[llength $rows_under]} {
    lappend faults "macro: [llength $rows_under] rows run under $name ([lindex $rows_under 0] first)"
  }
}
puts "checks: [llength $macros] macros looked at"

# Standard cells on rows and sites, once they are legalized
if {$legalized && [catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# Supply pins
# Every supply pin of every instance must be on VDD or VSS after the global connections are applied,
# and the grid must reach each of them. Before legalization the cells stand off their rails, so the
# grid is then checked only for itself, the macros and the taps.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net in {NULL ""} || [$net getName] ne $expected} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend faults "supply: [$inst getName]/[[$pin getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend faults "supply: [expr {$open_supplies - 20}] more supply pins not on their net"
}
foreach net {VDD VSS} {
  set options [expr {$legalized ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend faults "supply: check_power_grid on $net failed ($message, its warnings are above)"
  }
}

foreach fault $faults {
  puts "checks: FAIL $fault"
}
if {[llength $faults]} {
  error "[llength $faults] placement check faults in $from_stage"
}
puts "checks: $from_stage passed"
