# Read-back of the hand-off abstract and timing models in a session of their own
# Both must carry the netlist's ports with their directions, the supply pins must be on M7, and
# every corner's clock-to-output must fall from SS to TT to FF.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set corners {ss tt ff}
set failures 0

proc check {passed text} {
  puts "handoff check: [expr {$passed ? {pass} : {FAIL}}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Ports of the netlist
# The port declarations come first in the module and end where the wires begin.
set ports {}
set netlist [open $handoff_dir/javari_trb.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction - msb lsb name]} {
    dict set ports $name [list $direction $msb $lsb]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set port_bits {}
dict for {name declaration} $ports {
  lassign $declaration direction msb lsb
  if {$msb eq ""} {
    dict set port_bits $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set port_bits "$name\[$bit\]" $direction
    }
  }
}
check [expr {[dict size $port_bits] > 0}] "netlist declares [dict size $port_bits] port bits"

# Abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/javari_trb.lef
set master [[ord::get_db] findMaster javari_trb]
check [expr {$master ne "NULL" && $master ne ""}] "abstract holds the macro javari_trb"
check [expr {[$master getType] eq "BLOCK"}] "abstract is of class [$master getType]"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "handoff check: abstract is %.2f by %.2f um" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

set lef_bits {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    check [expr {[dict keys $layers] eq {M7}}] "supply pin $name has shapes on [join [dict keys $layers] {, }]"
    continue
  }
  dict set lef_bits $name [string tolower [$mterm getIoType]]
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
check [expr {[dict size $obstructions] > 0}] "abstract blocks [join [lsort [dict keys $obstructions]] {, }]"

# Ports compared with the netlist's, names and directions
proc compare_ports {view bits} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $::port_bits {
    if {![dict exists $bits $name]} {
      lappend missing $name
    } elseif {[dict get $bits $name] ne $direction} {
      lappend turned $name
    }
  }
  foreach name [dict keys $bits] {
    if {![dict exists $::port_bits $name]} {
      lappend extra $name
    }
  }
  check [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "$view has [dict size $bits] signal ports, [llength $missing] missing, [llength $extra] extra,\
    [llength $turned] with another direction [lrange [concat $missing $extra $turned] 0 4]"
}
compare_ports abstract $lef_bits

# Timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff_dir/javari_trb_$corner.lib
  set lib_bits {}
  foreach pin [get_lib_pins javari_trb_$corner/javari_trb/*] {
    dict set lib_bits [get_name $pin] [get_property $pin direction]
  }
  compare_ports "[string toupper $corner] model" $lib_bits
}

# Test top around the model
# The block is instantiated alone with every port on a top port of the same name, so that the
# arrival at an output is the model's clock-to-output.
file mkdir $handoff_dir/check
set top_file $handoff_dir/check/javari_trb_model_top.v
set top [open $top_file w]
puts $top "module javari_trb_model_top ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
  lassign $declaration direction msb lsb
  puts $top "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
}
puts $top "  javari_trb u_block ([join [lmap name [dict keys $ports] {string cat ".$name\($name\)"}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design javari_trb_model_top

create_clock -name clk -period 10000 [get_ports clk]
set_output_delay 0 -clock clk [all_outputs]

# Clock-to-output at each corner, latest and earliest over all outputs
set clock_to_output {}
foreach corner $corners {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -to [all_outputs] -sort_by_slack] 0]
    check [expr {$path ne ""}] "[string toupper $corner] model has a $delay path from clk to an output"
    if {$path eq ""} {
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    dict set clock_to_output $corner $delay $arrival
    puts [format "handoff check: %s %s clock-to-output %.1f ps at %s" [string toupper $corner] \
      [expr {$delay eq "max" ? "latest" : "earliest"}] $arrival [get_full_name [get_property $path endpoint]]]
  }
}
foreach delay {max min} {
  set ordered 0
  catch {
    set ordered [expr {[dict get $clock_to_output ff $delay] < [dict get $clock_to_output tt $delay]
      && [dict get $clock_to_output tt $delay] < [dict get $clock_to_output ss $delay]}]
  }
  check $ordered "[expr {$delay eq {max} ? {latest} : {earliest}}] clock-to-output falls from SS to TT to FF"
}

if {$failures} {
  error "handoff check: $failures failed"
}
puts "handoff check: PASS"
