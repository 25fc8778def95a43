# Scan chains stitched by location
# Flops are ordered by clock domain (clk before axil_clk), then by clock branch, the net that feeds
# their clock pin, and within a branch in a serpentine over horizontal bands. The order is cut into
# equal chains. Where a chain passes from one branch to another a lockup latch, open while the
# launching clock is low, holds the data for half a cycle against the skew between the branches.
set from_stage 6_place
source [file join [file dirname [info script]] load.tcl]

set band_height 5.4

# Scan flops with their branch, domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set branch [[$inst findITerm CLK] getNet]
  set domain clk
  set net $branch
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set gate [$driver getInst]
    if {[string match *u_clock_divider* [$gate getName]]} {
      set domain axil_clk
    }
    set net [[$gate getFirstInput] getNet]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    }
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops [list [expr {$domain eq "clk" ? 0 : 1}] [$branch getName] $band $along $inst]
}

# Branches in the order of their lowest band, so that neighbouring branches follow each other.
# Tcl's sort is stable, so sorting by the least significant key first gives the whole order.
set first_band {}
foreach flop $flops {
  lassign $flop domain branch band
  if {![dict exists $first_band $branch] || $band < [dict get $first_band $branch]} {
    dict set first_band $branch $band
  }
}
set flops [lmap flop $flops {
  linsert $flop end [dict get $first_band [lindex $flop 1]]
}]
set ordered [lsort -integer -index 3 $flops]
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -index 1 $ordered]
set ordered [lsort -integer -index 5 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Chains
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster $lockup_latch]
set gate_master [$db findMaster $scan_out_gate]
set buffer_master [$db findMaster $scan_port_buffer]
set flop_count [llength $ordered]
set listing [open $run_dir/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]

  # Scan input port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set data [$port getNet]
  if {$data eq "NULL" || $data eq ""} {
    set data [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $data
  }
  set previous_branch ""
  set previous_clock ""
  set previous_inst ""
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $ordered $index 4]
    set branch [lindex $ordered $index 1]
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect $previous_clock
      set data [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $data
      puts $listing "$chain lockup [$latch getName]"
      incr latches
    }
    [$inst findITerm SI] connect $data
    set data [[$inst findITerm QN] getNet]
    puts $listing "$chain flop [$inst getName]"
    set previous_branch $branch
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
  }
  if {[string match *u_reset_sync* [$previous_inst getName]]} {
    error "chain $chain ends on a reset synchroniser"
  }

  # Scan output port
  # The RTL ties the port low, so its tie cell, or the buffer behind one, is taken off. An AND
  # with scan_en, then a port buffer, drives the port from the chain's last flop, so that in
  # functional mode the port stays 0 as in the RTL, and a chain that ends on a flop without a reset
  # shows no unknown there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out [$port getNet]
  set driver [$out getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {[regexp {^(TIE|BUF)} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out
  puts "scan chain $chain: [expr {$last - $first + 1}] flops from [[lindex $ordered $first 4] getName] to [$previous_inst getName]"
}
close $listing

# Buffers on the test inputs
# buffer_ports passes over inputs under case analysis, as scan_en and test_mode are, and the scan
# inputs are joined only here, so each of these ports gets its buffer now.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {scan_en test_mode} || [string match scan_in* $name]} {
    insert_buffer -buffer_cell $scan_port_buffer -net [[$bterm getNet] getName] \
      -buffer_name test_port_buffer -net_name test_port
  }
}
global_connect
puts "scan stitch: $scan_chain_count chains, $flop_count flops, $latches lockup latches"

write_db $run_dir/7_scan_stitch.odb
