# Read-back of one mode's hand-off SDC with the hand-off netlist and SPEF
# Every object that the SDC names must be in the netlist, clk must have the revision's period, and
# the worst slacks must equal those of the session that wrote the SDC from the project's own.
source [file join [file dirname [info script]] handoff_load.tcl]
set mode $::env(HANDOFF_MODE)
set failures 0

set mode_text "$mode SDC:"
proc check {passed text} {
  puts "handoff check: [expr {$passed ? {pass} : {FAIL}}] $::mode_text $text"
  if {!$passed} {
    incr ::failures
  }
}

read_corner_liberty SS
read_handoff_netlist

# Queries that match nothing
# While the SDC is read, each name in a query must match on its own, so that one stale name in a
# list is caught too. The timer's own look-ups, made with -quiet, may come back empty.
set queries 0
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {"-quiet" in $args} {
      return [::handoff_COMMAND {*}$args]
    }
    set options {}
    set names {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        set names $word
      }
    }
    foreach name $names {
      incr ::queries
      if {![llength [::handoff_COMMAND -quiet {*}$options $name]]} {
        lappend ::unmatched "COMMAND $name"
      }
    }
    ::handoff_COMMAND {*}$args
  }]
}
read_constraints $handoff_dir/${handoff_top}_$mode.sdc $handoff_dir/${handoff_top}_ss.spef
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
check [expr {$queries > 0 && ![llength $unmatched]}] \
  "$queries names queried, [llength $unmatched] match nothing [lrange $unmatched 0 4]"

# Clocks
lassign [period_matches] matches period
check $matches [format "clk period %.1f ps, expected %s" $period $::env(HANDOFF_PERIOD_PS)]
if {$mode eq "func"} {
  set divided [get_clocks -quiet axil_clk]
  set divided_period [expr {[llength $divided] ? [get_property $divided period] : 0}]
  check [expr {abs($divided_period - 2 * $period) < 0.01}] [format "axil_clk period %.1f ps, twice clk's" $divided_period]
}

# Worst slacks against those of the writing session, from its log
lassign [worst_slacks] setup hold
set log [open $handoff_dir/sdc_$mode.log]
set found [regexp {handoff: \S+ mode .* setup WNS (\S+), hold WNS (\S+)} [read $log] -> written_setup written_hold]
close $log
check $found "figures of the writing session found in sdc_$mode.log"
if {$found} {
  check [expr {abs($setup - $written_setup) <= 0.1 && abs($hold - $written_hold) <= 0.1}] [format \
    "setup WNS %.1f (written %s), hold WNS %.1f (written %s)" $setup $written_setup $hold $written_hold]
}

# Ports that the block times in functional mode
# The timing models must have an arc at exactly these ports, which the netlist check compares.
if {$mode eq "func"} {
  set handle [open $handoff_dir/check/timed_ports_func.txt w]
  set timed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $port direction]
    set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
    set late [llength [find_timing_paths $endpoint $port -path_delay max]]
    set early [llength [find_timing_paths $endpoint $port -path_delay min]]
    puts $handle "$name $direction $late $early"
    incr timed [expr {$late > 0}]
  }
  close $handle
  check [expr {$timed > 0}] "$timed of [llength [get_ports *]] ports have a timed path"
}

if {$failures} {
  error "handoff check: $failures failed"
}
puts "handoff check: $mode SDC PASS"
