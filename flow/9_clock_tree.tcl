# Clock tree, with the SRAM clock pins hung on the register tree
set from_stage 8_detail_place
source [file join [file dirname [info script]] load.tcl]

set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well before the registers
# around them, so their pins are taken off here and joined to the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer
report_cts -out_file $run_dir/9_clock_tree_cts.txt

# Nets of a tree that reach registers, from its root net down through the tree's buffers
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[$master getName] eq $::clock_buffer && [string match clk* [[$pin getInst] getName]]} {
        lappend pending [[[$pin getInst] findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins on the register tree
# Each macro gets a leaf buffer of its own beside its clock pin, driven from the net that feeds
# the nearest register leaf of its clock, so that it sits at the same depth as those registers.
set buffer_master [$db findMaster $clock_buffer]
foreach entry $macro_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [$inst getName]"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "macro clock: %s from %s" [$inst getName] [$feed getName]]
}
global_connect

detailed_placement
check_placement -verbose

# Timing with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $run_dir/9_clock_tree.odb
write_def $run_dir/9_clock_tree.def
