# Read-back of the hand-off timing models in a session of their own
# Each must carry the netlist's ports with their directions and the operating point of its corner's
# kit library, and the clock-to-output must fall from SS to TT to FF.
source [file join [file dirname [info script]] handoff_load.tcl]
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
set netlist [open $handoff_dir/$handoff_top.v]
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

# Operating point of a Liberty file, from its header
proc operating_point {path} {
  set handle [open $path]
  set header [read $handle 4000]
  close $handle
  set point {}
  foreach name {nom_process nom_temperature nom_voltage} {
    if {[regexp "$name\\s*:\\s*(\[-0-9.\]+)" $header -> value]} {
      lappend point [expr {double($value)}]
    } else {
      lappend point none
    }
  }
  return $point
}

# Timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  set model $handoff_dir/${handoff_top}_$corner.lib
  set kit [glob $lib_dir/asap7sc7p5t_SEQ_LVT_[string toupper $corner]_nldm_*.lib]
  check [expr {[operating_point $model] eq [operating_point $kit]}] "[string toupper $corner] model at\
    [join [operating_point $model] {, }] (process, temperature, voltage), kit library at [join [operating_point $kit] {, }]"
  read_liberty -corner $corner $model
  set lib_bits {}
  foreach pin [get_lib_pins ${handoff_top}_$corner/$handoff_top/*] {
    dict set lib_bits [get_name $pin] [get_property $pin direction]
  }
  compare_ports "[string toupper $corner] model" $lib_bits
}

# Test top around the model
# The block is instantiated alone with every port on a top port of the same name, so that the
# arrival at an output is the model's clock-to-output.
file mkdir $handoff_dir/check
set top_file $handoff_dir/check/${handoff_top}_model_top.v
set top [open $top_file w]
puts $top "module ${handoff_top}_model_top ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
  lassign $declaration direction msb lsb
  puts $top "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
}
puts $top "  $handoff_top u_block ([join [lmap name [dict keys $ports] {string cat ".$name\($name\)"}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design ${handoff_top}_model_top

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
