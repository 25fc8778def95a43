# Read-back of the hand-off abstract and netlist ports against the database they came from
source [file join [file dirname [info script]] handoff_load.tcl]
set failures 0

proc check {passed text} {
  puts "handoff check: [expr {$passed ? {pass} : {FAIL}}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Shapes of a pin as sorted "layer xmin ymin xmax ymax" lines
proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

read_db $::env(RUN_DIR)/$::env(HANDOFF_STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set database_ports {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set database_ports [$bterm getName] \
    [list [string tolower [$bterm getIoType]] [$bterm getSigType] [shapes $boxes]]
}
check [expr {[dict size $database_ports] > 0}] "database $::env(HANDOFF_STAGE).odb has [dict size $database_ports] ports"

read_lef $handoff_dir/$handoff_top.lef
set master [[ord::get_db] findMaster $handoff_top]
check [expr {$master ne "NULL" && $master ne ""}] "abstract holds the macro $handoff_top"
if {$master eq "NULL" || $master eq ""} {
  error "handoff check: $failures failed"
}
check [expr {[$master getType] eq "BLOCK"}] "abstract is of class [$master getType]"

# Outline
# The die starts at the origin, so the LEF's size and pin coordinates compare directly.
check [expr {[$die xMin] == 0 && [$die yMin] == 0}] "database die starts at ([$die xMin], [$die yMin])"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] [format \
  "abstract is %.3f x %.3f um, database die %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Pins: name, direction, use and every shape
set missing {}
set extra {}
set differing {}
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set lef [list [string tolower [$mterm getIoType]] [$mterm getSigType] [shapes $boxes]]
  foreach shape [lindex $lef 2] {
    dict incr layers "[lindex $shape 0] [expr {[$mterm getSigType] in {POWER GROUND} ? {supply} : {signal}}]"
  }
  if {![dict exists $database_ports $name]} {
    lappend extra $name
  } elseif {[dict get $database_ports $name] ne $lef} {
    lappend differing $name
  }
}
dict for {name port} $database_ports {
  if {[$master findMTerm $name] in {NULL ""}} {
    lappend missing $name
  }
}
check [expr {![llength $missing] && ![llength $extra] && ![llength $differing]}] \
  "abstract has [llength [$master getMTerms]] pins, [llength $missing] missing, [llength $extra] extra,\
  [llength $differing] with another direction, use or shape [lrange [concat $missing $extra $differing] 0 4]"
dict for {layer count} $layers {
  puts "handoff check: $count $layer shapes"
}
foreach net {VDD VSS} {
  set pin_layers [lsort -unique [lmap shape [lindex [dict get $database_ports $net] 2] {lindex $shape 0}]]
  check [expr {$pin_layers eq {M7}}] "supply pin $net on [join $pin_layers {, }]"
}

# Obstructions
# Each routing layer up to M7 is blocked over the whole outline.
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend open $layer
  }
}
check [expr {![llength $open]}] "abstract blocks the whole outline on [join [lsort -unique $blocked] {, }];\
  of M1 to M7 [expr {[llength $open] ? "not [join $open {, }]" : {none is open}}]"

# Netlist ports against the database's signal ports
set netlist_bits {}
set netlist [open $handoff_dir/$handoff_top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction - msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_bits $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_bits "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set mismatched {}
dict for {name port} $database_ports {
  if {[lindex $port 1] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $netlist_bits $name] || [dict get $netlist_bits $name] ne [lindex $port 0]} {
    lappend mismatched $name
  }
  dict unset netlist_bits $name
}
check [expr {![llength $mismatched] && ![dict size $netlist_bits]}] "netlist ports: [llength $mismatched] missing or\
  turned, [dict size $netlist_bits] extra [lrange [concat $mismatched [dict keys $netlist_bits]] 0 4]"

if {$failures} {
  error "handoff check: $failures failed"
}
puts "handoff check: abstract PASS"
