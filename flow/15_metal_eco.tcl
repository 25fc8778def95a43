# Metal-only ECO: a fix's netlist mapped onto spare cells of a routed database
# Every cell keeps its master, place and orientation, fill included: the fix only reconnects pins
# of spares that stand ready, and the router then draws the nets whose pins changed. The start
# folder and stage, the fix netlist and the table of its connections are parameters of the stage.
set eco_dir $::env(RUN_DIR)
set start_dir $::env(ECO_START_DIR)
set start_stage $::env(ECO_START_STAGE)
set fix_netlist $::env(FIX_NETLIST)
set fix_connections $::env(FIX_CONNECTIONS)
set started [clock milliseconds]

set threads [ord::thread_count]
set from_stage $start_stage
set fast_corner 1
set ::clock_tree_built 1
set ::env(RUN_DIR) $start_dir
source [file join [file dirname [info script]] load.tcl]
set ::env(RUN_DIR) $eco_dir
set run_dir $eco_dir
set_thread_count $threads

# Every cell as it stands, for the check at the end
proc cell_table {} {
  set table {}
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set start_cells [cell_table]

# Fix netlist
# One flat module of kit cells, one instance a statement, as synthesis writes it.
set handle [open $fix_netlist]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
if {![regexp {module\s+(\w+)\s*\(([^)]*)\)\s*;(.*)endmodule} $text -> fix_top port_list body]} {
  error "metal eco: no module in $fix_netlist"
}
set fix_cells {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(input|output|wire)\s} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name pins]} {
    error "metal eco: statement not read: $statement"
  }
  set connections {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]*)\s*\)} $pins] {
    dict set connections $pin $net
  }
  dict set fix_cells $name [list $master $connections]
}
puts "metal eco: fix $fix_top, [dict size $fix_cells] cells"

# Connections of the fix's ports
set port_inputs {}
set port_outputs {}
set clock_ports {}
set registers {}
set handle [open $fix_connections]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set words [split [regsub -all {\s+} $line " "]]
  switch -- [lindex $words 0] {
    clock {
      lappend clock_ports [lindex $words 1]
    }
    register {
      dict set registers [lindex $words 1] [lindex $words 2]
    }
    input - output {
      lassign $words kind port inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "metal eco: no pin $inst_name/$pin_name for port $port"
      }
      set iterm [$inst findITerm $pin_name]
      if {$kind eq "input"} {
        if {[$iterm getNet] eq "NULL"} {
          error "metal eco: pin $inst_name/$pin_name has no net"
        }
        dict set port_inputs $port $iterm
      } else {
        dict lappend port_outputs $port $iterm
      }
    }
    default {
      error "metal eco: line not read: $line"
    }
  }
}
close $handle

# Spares that stand ready: every input on the cluster's tie net and every output open
set flop_map {DFFHQNx1 SDFHx1}
proc spare_function {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  if {[dict exists $::flop_map $base]} {
    return [dict get $::flop_map $base]
  }
  return $base
}
set ready {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster] || [string match *_tie [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] > 1} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_low")} {
      set free 0
    }
  }
  if {$free} {
    dict lappend ready $cluster $inst
  }
}

# One cluster for the whole fix where one holds it, the nearest to the pins that the fix joins
set pins [concat [dict values $port_inputs] {*}[dict values $port_outputs]]
set sum_x 0
set sum_y 0
foreach iterm $pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $pins]}]
set centre_y [expr {$sum_y / [llength $pins]}]
set needed {}
dict for {name entry} $fix_cells {
  dict lappend needed [spare_function [lindex $entry 0]] $name
}
set ranked {}
dict for {cluster members} $ready {
  lassign [[lindex $members 0] getLocation] x y
  lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $cluster]
}
set chosen ""
foreach entry [lsort -integer -index 0 $ranked] {
  lassign $entry gap cluster
  set holds 1
  dict for {function names} $needed {
    set count [llength [lmap inst [dict get $ready $cluster] {
      if {[spare_function [[$inst getMaster] getName]] ne $function} continue
      set inst
    }]]
    if {$count < [llength $names]} {
      set holds 0
    }
  }
  if {$holds} {
    set chosen $cluster
    break
  }
}
if {$chosen eq ""} {
  error "metal eco: no cluster holds the fix's cells"
}
set mapping {}
set free [dict get $ready $chosen]
dict for {function names} $needed {
  foreach name $names {
    foreach inst $free {
      if {[spare_function [[$inst getMaster] getName]] eq $function} {
        dict set mapping $name $inst
        set free [lsearch -all -inline -not -exact $free $inst]
        break
      }
    }
  }
}
foreach entry $ranked {
  if {[lindex $entry 1] eq $chosen} {
    set chosen_gap [lindex $entry 0]
  }
}
puts [format "metal eco: cluster %s, %.1f um from the centre of the pins the fix joins" $chosen \
  [expr {$chosen_gap / double($dbu)}]]

# Edits
# The incremental session starts before any pin changes, so that it sees them. Tie nets and the
# spares are dont_touch, so the flag is lifted for the reconnection alone.
global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$old_held} {
    $old setDoNotTouch 0
  }
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  if {$old_held} {
    $old setDoNotTouch 1
  }
  touch $net
}

set fix_nets {}
proc fix_net {name} {
  if {[dict exists $::port_inputs $name]} {
    return [[dict get $::port_inputs $name] getNet]
  }
  if {![dict exists $::fix_nets $name]} {
    set net [odb::dbNet_create $::block [regsub -all {[^A-Za-z0-9_]} "metal_eco_$name" _]]
    dict set ::fix_nets $name $net
  }
  return [dict get $::fix_nets $name]
}
set report {}
dict for {name inst} $mapping {
  lassign [dict get $fix_cells $name] master connections
  dict for {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal eco: spare [$inst getName] has no pin $pin for $name"
    }
    if {$net_name in $clock_ports} {
      if {[[$iterm getNet] getSigType] ne "CLOCK"} {
        error "metal eco: spare [$inst getName] has no clock on $pin"
      }
      continue
    }
    reconnect $iterm [fix_net $net_name]
  }
  lappend report [list $name $master [$inst getName] [[$inst getMaster] getName]]
}

# Names of the registers that spare flops stand for, for the equivalence checker
set names [open $run_dir/15_metal_eco_names.txt w]
dict for {register design_name} $registers {
  set found 0
  dict for {name inst} $mapping {
    if {$name eq $register || [string match "${register}\$*" $name]} {
      puts $names [list [$inst getName] $design_name]
      set found 1
    }
  }
  if {!$found} {
    error "metal eco: the fix has no register $register"
  }
}
close $names
dict for {port iterms} $port_outputs {
  foreach iterm $iterms {
    reconnect $iterm [fix_net $port]
  }
}

# Wires of every net whose pins changed
set start_length 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr start_length [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_options [list -bottom_routing_layer $detail_route_bottom_layer \
  -top_routing_layer $detail_route_top_layer -verbose 1]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -output_drc $run_dir/15_metal_eco_drc.rpt {*}$route_options
global_connect

# Nothing placed, moved, resized or removed
set moved {}
dict for {name entry} [cell_table] {
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $entry} {
    lappend moved $name
  }
}
if {[llength $moved] || [dict size [cell_table]] != [dict size $start_cells]} {
  error "metal eco: cells changed: [lrange $moved 0 9]"
}

write_db $run_dir/15_metal_eco.odb
write_def $run_dir/15_metal_eco.def
write_verilog $run_dir/15_metal_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/15_metal_eco.spef
read_spef $run_dir/15_metal_eco.spef

# Report: spares used, their distance from the pins they join, wire, timing and time taken
set out [open $run_dir/15_metal_eco_report.txt w]
puts $out "# fix cell, its master, the spare used, the spare's master, distance to the nearest pin of its farthest net (um)"
foreach entry $report {
  lassign $entry name master spare spare_master
  set inst [$block findInst $spare]
  lassign [$inst getLocation] sx sy
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [string match spare_*_tie_low [$net getName]]} {
      continue
    }
    set near ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] ox oy
      set gap [expr {abs($ox - $sx) + abs($oy - $sy)}]
      if {$near eq "" || $gap < $near} {
        set near $gap
      }
    }
    if {$near ne ""} {
      set far [expr {max($far, $near)}]
    }
  }
  puts $out [format "spare %s %s %s %s %.1f" $name $master $spare $spare_master [expr {$far / double($dbu)}]]
}
set final_length 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr final_length [$wire getLength]
  }
}
puts $out [format "nets %d touched, wire %.1f um before and %.1f um after" [dict size $touched] \
  [expr {$start_length / double($dbu)}] [expr {$final_length / double($dbu)}]]
foreach net [dict values $touched] {
  puts $out "net [$net getName]"
}
close $out

report_corners final
set through [lmap net [dict values $touched] {
  if {[string match spare_*_tie_low [$net getName]]} continue
  get_nets [$net getName]
}]
report_checks -path_delay max -corner slow -through $through -digits 1 -fields {slew cap fanout} > $run_dir/15_metal_eco_paths.rpt
report_checks -path_delay min -corner fast -through $through -digits 1 -fields {slew cap fanout} >> $run_dir/15_metal_eco_paths.rpt
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay -through $through -sort_by_slack] 0]
  puts [format "metal eco: patched paths, %s at %s: slack %.1f ps" $delay $corner [get_property $path slack]]
}
puts [format "metal eco: %d spares used, %d nets routed again, %.1f s" [llength $report] [dict size $touched] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
