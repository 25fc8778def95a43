# Read-back of the hand-off SPEF, physical netlist and timing arcs against the hand-off netlist
# Plain Tcl on the files' text: run with tclsh and HANDOFF_DIR and HANDOFF_TOP set.
set handoff_dir $::env(HANDOFF_DIR)
set handoff_top $::env(HANDOFF_TOP)
set failures 0

proc check {passed text} {
  puts "handoff check: [expr {$passed ? {pass} : {FAIL}}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Verilog and SPEF write the same name with different escapes
proc verilog_name {word} {
  set word [string trim $word]
  if {[string index $word 0] eq "\\"} {
    return [string range $word 1 end]
  }
  return $word
}
proc spef_name {word} {
  regsub -all {\\(.)} $word {\1}
}

# Ports, nets and instances of a netlist
# Each net counts its instance pins, and a port net one more.
proc read_netlist {path} {
  set ports {}
  set nets {}
  set instances {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction - msb lsb name]} {
      set name [verilog_name $name]
      if {$msb eq ""} {
        dict set ports $name $direction
        dict incr nets $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
          dict incr nets "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*wire\s+(\\\S+ |\S+)\s*;} $line -> name]} {
      set name [verilog_name $name]
      if {![dict exists $nets $name]} {
        dict set nets $name 0
      }
    } elseif {[regexp {^\s+(\S+)\s+(\\\S+ |[^\s(]+)\s*\(} $line -> master name]} {
      dict set instances [verilog_name $name] $master
    }
    foreach {- net} [regexp -all -inline {\.\w+\(\s*(\\\S+ |[^()\s]+)\s*\)} $line] {
      dict incr nets [verilog_name $net]
    }
  }
  close $handle
  return [list $ports $nets $instances]
}

lassign [read_netlist $handoff_dir/$handoff_top.v] ports nets instances
check [expr {[dict size $ports] && [dict size $instances]}] \
  "netlist has [dict size $ports] port bits, [dict size $nets] nets, [dict size $instances] instances"

# SPEF
# Names come through the name map. Every net, instance and port must be the netlist's, and every
# instance of the cell that the netlist gives it.
set spef_path $handoff_dir/${handoff_top}_ss.spef
set name_map {}
proc resolve {word} {
  if {[dict exists $::name_map $word]} {
    return [dict get $::name_map $word]
  }
  return [spef_name $word]
}
set spef_ports {}
set spef_nets {}
set unknown_nets {}
set unknown_instances {}
set other_cells {}
set unknown_ports {}
set design ""
set section ""
set handle [open $spef_path]
while {[gets $handle line] >= 0} {
  set first [string index $line 0]
  if {$section eq "*PORTS" && $first ni {* ""}} {
    dict set spef_ports [resolve [lindex [split $line] 0]] 1
    continue
  }
  if {$first ne "*"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  switch -exact -- $keyword {
    *DESIGN {
      set design [string trim [lindex $words 1] \"]
    }
    *NAME_MAP - *PORTS - *CONN - *CAP - *RES - *END {
      set section $keyword
    }
    *D_NET {
      set section *D_NET
      set net [resolve [lindex $words 1]]
      dict set spef_nets $net 1
      if {![dict exists $nets $net]} {
        lappend unknown_nets $net
      }
    }
    *I {
      set pin [lindex $words 1]
      set instance [resolve [string range $pin 0 [expr {[string last : $pin] - 1}]]]
      set cell [lindex $words [expr {[lsearch -exact $words *D] + 1}]]
      if {![dict exists $instances $instance]} {
        lappend unknown_instances $instance
      } elseif {[dict get $instances $instance] ne $cell} {
        lappend other_cells "$instance ($cell, netlist [dict get $instances $instance])"
      }
    }
    *P {
      if {![dict exists $ports [resolve [lindex $words 1]]]} {
        lappend unknown_ports [lindex $words 1]
      }
    }
    default {
      if {$section eq "*NAME_MAP" && [llength $words] == 2} {
        dict set name_map $keyword [spef_name [lindex $words 1]]
      } elseif {$section eq "*PORTS"} {
        dict set spef_ports [resolve $keyword] 1
      }
    }
  }
}
close $handle

check [expr {$design eq $handoff_top}] "SPEF of design '$design'"
check [expr {[dict size $spef_nets] > 0 && ![llength $unknown_nets]}] \
  "SPEF has [dict size $spef_nets] nets, [llength $unknown_nets] not in the netlist [lrange $unknown_nets 0 4]"
check [expr {![llength $unknown_instances] && ![llength $other_cells]}] "SPEF instances:\
  [llength $unknown_instances] not in the netlist, [llength $other_cells] of another cell\
  [lrange [concat $unknown_instances $other_cells] 0 4]"
set missing_ports [lmap name [dict keys $ports] {expr {[dict exists $spef_ports $name] ? [continue] : $name}}]
check [expr {![llength $unknown_ports] && ![llength $missing_ports] && [dict size $spef_ports] == [dict size $ports]}] \
  "SPEF lists [dict size $spef_ports] ports, [llength $unknown_ports] not in the netlist, [llength $missing_ports]\
  of the netlist missing [lrange [concat $unknown_ports $missing_ports] 0 4]"

# Nets that join two pins or more must be extracted
set unextracted {}
dict for {net pins} $nets {
  if {$pins >= 2 && ![dict exists $spef_nets $net]} {
    lappend unextracted $net
  }
}
check [expr {![llength $unextracted]}] "[llength $unextracted] nets of two pins or more without\
  parasitics [lrange $unextracted 0 4]"

# Physical netlist
# It has the same ports with the supplies beside them, and every instance of the logic netlist with
# the same cell.
lassign [read_netlist $handoff_dir/${handoff_top}_physical.v] physical_ports - physical_instances
set supplies [lmap name [dict keys $physical_ports] {expr {[dict exists $ports $name] ? [continue] : $name}}]
set lost [lmap name [dict keys $ports] {expr {[dict exists $physical_ports $name] ? [continue] : $name}}]
check [expr {![llength $lost] && [lsort $supplies] eq {VDD VSS}}] "physical netlist has\
  [dict size $physical_ports] ports: [llength $lost] of the netlist missing, besides them [join [lsort $supplies] {, }]"
set changed {}
dict for {name master} $instances {
  if {![dict exists $physical_instances $name] || [dict get $physical_instances $name] ne $master} {
    lappend changed $name
  }
}
check [expr {![llength $changed]}] "physical netlist has [dict size $physical_instances] instances,\
  [llength $changed] of the netlist missing or of another cell [lrange $changed 0 4]"

# Timing arcs of each model: pin -> list of {related_pin timing_type}
proc liberty_arcs {path} {
  set arcs {}
  set pin ""
  set depth 0
  set timing_depth -1
  set group ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict lappend arcs $pin
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
      set group ""
    }
    if {$timing_depth >= 0} {
      append group $line "\n"
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set related ""
      set type ""
      regexp {related_pin\s*:\s*"([^"]*)"} $group -> related
      regexp {timing_type\s*:\s*(\w+)} $group -> type
      dict lappend arcs $pin [list $related $type]
      set timing_depth -1
    }
  }
  close $handle
  return $arcs
}

# Ports that the block times in functional mode, from the SDC check: name direction late early
set timed {}
set handle [open $handoff_dir/check/timed_ports_func.txt]
while {[gets $handle line] >= 0} {
  lassign $line name direction late early
  dict set timed $name [list $direction [expr {$late > 0}] [expr {$early > 0}]]
}
close $handle
check [expr {[dict size $timed] > 0}] "[dict size $timed] ports in the functional timing list"

# Each model has the clock's checks and tree arcs, an arc to clk at exactly the ports that the block
# times, setup with a late path and hold with an early one, and the same arcs at every corner.
set reference ""
foreach corner {ss tt ff} {
  set arcs [liberty_arcs $handoff_dir/${handoff_top}_$corner.lib]
  set label "[string toupper $corner] model"
  set clock_types [lsort -unique [lmap arc [expr {[dict exists $arcs clk] ? [dict get $arcs clk] : {}}] {lindex $arc 1}]]
  set absent {}
  foreach type {max_clock_tree_path min_clock_tree_path min_pulse_width minimum_period} {
    if {$type ni $clock_types} {
      lappend absent $type
    }
  }
  check [expr {![llength $absent]}] "$label clk arcs [join $clock_types {, }]"

  set wrong {}
  set counts {}
  dict for {name entry} $timed {
    lassign $entry direction late early
    set types {}
    if {[dict exists $arcs $name]} {
      foreach arc [dict get $arcs $name] {
        lassign $arc related type
        if {$related ne "clk"} {
          lappend wrong "$name ($type from '$related')"
        }
        lappend types $type
        dict incr counts $type
      }
    }
    if {$direction eq "input"} {
      set expected [expr {$late ? {setup_rising} : {}}]
      if {$early} {
        lappend expected hold_rising
      }
    } else {
      set expected [expr {$late ? {rising_edge} : {}}]
    }
    if {[lsort -unique $types] ne [lsort $expected]} {
      lappend wrong "$name ([join [lsort -unique $types] /] for [join $expected /])"
    }
  }
  set untimed [lmap name [dict keys $arcs] {expr {$name eq "clk" || [dict exists $timed $name] ? [continue] : $name}}]
  check [expr {![llength $wrong] && ![llength $untimed]}] "$label arcs\
    [join [lmap {type count} $counts {string cat $count " " $type}] {, }]; [llength $wrong] ports differ from\
    the block's timing, [llength $untimed] not in it [lrange [concat $wrong $untimed] 0 4]"

  set arc_set [lsort [concat {*}[lmap {name list} $arcs {lmap arc $list {list $name {*}$arc}}]]]
  if {$reference eq ""} {
    set reference $arc_set
  } else {
    check [expr {$arc_set eq $reference}] "$label has the same [llength $arc_set] arcs as the SS model"
  }
}

if {$failures} {
  puts "handoff check: $failures failed"
  exit 1
}
puts "handoff check: SPEF, physical netlist and arcs PASS"
