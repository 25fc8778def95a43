# Clock tree, with the SRAM clock pins hung on the register tree and the scan chains in leaf order
set from_stage 8_detail_place
set fast_corner 1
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

# Clock gates upsized
# The RTL's gate is the kit's smallest, RVT, which takes as long as a tree level with one buffer
# behind it, and gated registers sit up to two gates deep. Each gate takes clock_gate_master ahead
# of the tree, which took the latest register at SS from 371 to 340 ps in the tree builder's report.
set gate_master [$db findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# The router's hook file adds its own options to the tree builder. Its skew bound (clock_max_skew) asks
# for a closer balance than the builder's default of a tenth of the period, which leaves gated
# branches up to 10 ps apart from the registers that feed them, so that short paths between them
# take hold buffers (run hold-2).
set clock_tree_options {}
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)
}
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_buffer {*}$clock_tree_options
report_cts -out_file $run_dir/9_clock_tree_cts.txt

# Root buffer at the clock pin
# The tree builder may stand its root buffer partway to its first branch, which leaves the wire from
# the pin on the port's own driver. With clock_root_at_pin the root moves beside the pin, so that it
# drives that wire; every sink moves by the same delay, so the balance stays.
if {$clock_root_at_pin} {
  set clock_port [$block findBTerm clk]
  set root ""
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_buffer} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "no $clock_buffer on the clk port's net"
  }
  set pin_box [$clock_port getBBox]
  lassign [$root getLocation] root_x root_y
  $root setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  puts [format "clock root: %s moved from %.1f, %.1f um to the pin at %.1f um" [$root getName] \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {[$pin_box xMin] / double($dbu)}]]
}

# Nets of a tree that reach registers, from its root net down through the tree's buffers, and with
# gates set those that reach a clock gate too
proc leaf_nets {root {gates 0}} {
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
      if {[$master getName] in $::clock_tree_buffers && [string match clk* [[$pin getInst] getName]]} {
        lappend pending [[[$pin getInst] findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && (![string match ICG* [$master getName]] || $gates)} {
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
  # A macro of macro_feed_gates stands among gated registers, where the nearest ungated register leaf
  # can be far away, so the nets into nearby clock gates count as its feeds too.
  set gates [expr {[lsearch -exact $macro_feed_gates [$inst getName]] >= 0}]
  foreach net [leaf_nets $root $gates] {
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

# Timing with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM clock arrival
# An SRAM asks 50 ps of hold at every corner, and its input registers launch within a few ps of
# its clock, so hold at its pins would take several buffers an input. Its setup paths have hundreds
# of ps in hand on both sides, so each macro is clocked earlier instead: its buffer is fed from one
# tree level higher at a time, until the worst hold slack into its pins at FF reaches
# sram_hold_target. A level is refused where the macro would arrive at SS more than
# sram_skew_budget before the latest register, or where the buffers' wires delay the other sinks of
# that net by over tap_load_limit. Macros whose buffers share a net, such as the two replicas of a
# lane tile, climb together. A clock gate's output takes the buffers only once the gate is
# upsized (macro_gate_masters, weakest first), since the kit gate of the RTL drives one buffer. The macro's pin itself stays
# on its buffer, since the pin and its wire put on a tree net slowed that net's other sinks by about
# 50 ps at SS. The climb stops at a clock gate, so a macro behind a gate stays behind it.
proc late_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc macro_hold {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != clk"]
  set path [lindex [find_timing_paths -to $pins -corner fast -path_delay min] 0]
  return [get_property $path slack]
}

# latest arrival at SS over the sinks of a net, leaving out one pin
proc sinks_latest {net skip} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $iterm eq $skip} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [late_arrival $pin slow])}]
  }
  return $latest
}

# earliest and latest arrival at SS over the register clock pins
proc register_spread {} {
  set earliest ""
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [late_arrival $pin slow]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  }
  return [list $earliest $latest]
}

lassign [register_spread] earliest_register latest_register
set earliest_allowed [expr {$latest_register - $sram_skew_budget}]
puts [format "macro arrival: latest register at SS %.1f ps, macros no earlier than %.1f ps" \
  $latest_register $earliest_allowed]

# The two replicas of a lane tile, whose buffers share a net, climb together.
set groups {}
foreach entry $macro_clocks {
  set inst [lindex $entry 0]
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set buffer_input [[$block findInst clkbuf_macro_$name] findITerm A]
  set tile [regsub {u_replica_[ps]} [$inst getName] u_replica]
  dict lappend groups [list [[$buffer_input getNet] getName] $tile] [list $inst $buffer_input]
}

proc group_hold {members} {
  set worst ""
  foreach member $members {
    set hold [macro_hold [lindex $member 0]]
    set worst [expr {$worst eq "" ? $hold : min($worst, $hold)}]
  }
  return $worst
}

proc group_arrival {members} {
  set earliest ""
  foreach member $members {
    set pin [get_pins -of_objects [get_cells [[lindex $member 0] getName]] -filter "name == clk"]
    set arrival [late_arrival $pin slow]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  }
  return $earliest
}

proc connect_group {members net} {
  foreach member $members {
    set buffer_input [lindex $member 1]
    $buffer_input disconnect
    $buffer_input connect $net
  }
}

set delay_count 0
dict for {key members} $groups {
  set feed [lindex $key 0]
  set names [lmap member $members {[lindex $member 0] getName}]
  set start_hold [group_hold $members]
  set start_arrival [group_arrival $members]
  set chosen [$block findNet $feed]
  set taken 0

  # A macro fed from the net into a clock gate can start too early for the skew budget; delay
  # buffers beside it, at most two, bring it back inside.
  set fed_at_gate [expr {[lsearch -exact $macro_feed_gates [[lindex $members 0 0] getName]] >= 0}]
  set added 0
  while {$fed_at_gate && $added < 2 && [group_arrival $members] < $earliest_allowed} {
    lassign [[[lindex $members 0 1] getInst] getLocation] x y
    set delay [odb::dbInst_create $block $buffer_master clkbuf_macro_delay_$delay_count]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clknet_macro_delay_$delay_count]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $chosen
    [$delay findITerm Y] connect $delay_net
    connect_group $members $delay_net
    estimate_parasitics -placement
    puts [format "macro arrival: %s delayed through %s to SS %.1f ps, hold at FF %.1f ps" $names \
      [$delay getName] [group_arrival $members] [group_hold $members]]
    set chosen $delay_net
    incr delay_count
    incr added
  }

  while {[group_hold $members] < $sram_hold_target} {
    set driver [[$chosen getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
    set before [sinks_latest $net NULL]

    # a clock gate's output takes the buffers only with a stronger gate
    set upper_driver [[$net getFirstOutput] getInst]
    set original_master [[$upper_driver getMaster] getName]
    set masters [list $original_master]
    if {[string match ICG* $original_master]} {
      lappend masters {*}$macro_gate_masters
    }
    connect_group $members $net
    set accepted 0
    foreach master $masters {
      if {$master ne [[$upper_driver getMaster] getName]} {
        $upper_driver swapMaster [$db findMaster $master]
      }
      estimate_parasitics -placement
      set arrival [group_arrival $members]
      set after 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact [lmap member $members {lindex $member 1}] $iterm] >= 0} {
          continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set after [expr {max($after, [late_arrival $pin slow])}]
      }
      if {$arrival >= $earliest_allowed && $after <= $before + $tap_load_limit} {
        set accepted 1
        break
      }
    }
    if {!$accepted} {
      $upper_driver swapMaster [$db findMaster $original_master]
      connect_group $members $chosen
      estimate_parasitics -placement
      puts [format "macro arrival: %s refused %s, SS %.1f ps, other sinks %.1f to %.1f ps" \
        $names [$net getName] $arrival $before $after]

      # A level that is too early for the skew budget is tried once more through one delay buffer
      # beside the macros' buffers, which lands the macros between the two levels. A level whose
      # wire to the macros would load the tapped net too much is tried through a buffer beside the
      # net's driver instead, so that the net carries only that buffer's pin.
      set too_early [expr {$arrival < $earliest_allowed && $after <= $before + $tap_load_limit}]
      set too_heavy [expr {$after > $before + $tap_load_limit}]
      if {$too_early || $too_heavy} {
        set hold_before [group_hold $members]
        set x 0
        set y 0
        foreach member $members {
          lassign [[[lindex $member 1] getInst] getLocation] member_x member_y
          incr x $member_x
          incr y $member_y
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        if {$too_heavy} {
          lassign [[[$net getFirstOutput] getInst] getLocation] x y
        }
        set delay [odb::dbInst_create $block $buffer_master clkbuf_macro_delay_$delay_count]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block clknet_macro_delay_$delay_count]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delay_net
        connect_group $members $delay_net
        estimate_parasitics -placement
        set arrival [group_arrival $members]
        set hold [group_hold $members]
        set after [sinks_latest $net [$delay findITerm A]]
        if {$arrival >= $earliest_allowed && $hold > $hold_before && $after <= $before + $tap_load_limit} {
          incr delay_count
          incr taken
          set chosen $delay_net
          puts [format "macro arrival: %s through a delay buffer on %s, SS %.1f ps" $names [$net getName] $arrival]
        } else {
          connect_group $members $chosen
          [$delay findITerm A] disconnect
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $delay_net
          estimate_parasitics -placement
          puts [format "macro arrival: %s refused a delay buffer on %s, SS %.1f ps, hold at FF %.1f ps,\
            other sinks %.1f to %.1f ps" $names [$net getName] $arrival $hold $before $after]
        }
      }
      break
    }
    if {$master ne $original_master} {
      puts [format "macro arrival: %s takes %s" [$upper_driver getName] $master]
    }
    set chosen $net
    incr taken
  }
  puts [format "macro arrival: %s on %s, %d levels up, SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
    $names [$chosen getName] $taken $start_arrival [group_arrival $members] $start_hold [group_hold $members]]

  # a tap loads the tree above it, so the budget follows the registers as they now are
  if {$taken} {
    lassign [register_spread] earliest_register latest_register
    set earliest_allowed [expr {$latest_register - $sram_skew_budget}]
  }
}

# Clock-gate taps for hold
# A gate adds its own delay to its branch, so its registers can capture later than the registers that
# feed them, and the long unshared clock path between two gated branches takes 5% of derate each
# way. The finalize shadow registers, two gates deep, capture the register block's cost constants
# on the divided clock over a single inverter, and took about 900 hold buffers so (run hold-2).
# Where at least gate_tap_min_pins D pins behind one gate are under the hold margin at FF, the gate's
# clock input climbs its branch like a macro above, one level at a time, or lands between two levels
# through a delay buffer. A step is kept only where it lowers the gate's hold need (what the D pins
# behind it and the ends that its registers launch into lack of gate_hold_target) without adding to
# the count of those pins and ends that are short, keeps their setup
# at SS above gate_setup_floor (or where it was, if lower), keeps them in the skew budget, and delays
# the other sinks of the tapped net by no more than tap_load_limit. Gates with a macro behind them
# are left to the macro plan.
proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        return {}
      } elseif {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$pin eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# first clock gate above a register, or "" on the free clock
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# hold need (the sum of what the D pins behind the gate, and the ends that its registers launch
# into, lack of gate_hold_target at FF), worst setup into the gate's registers at SS, and the arrival
# at SS of the gate's clock pin
proc deficit {paths} {
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + max(0.0, $::gate_hold_target - [get_property $path slack])}]
  }
  return $sum
}

proc gate_timing {gate data_pins clock_pins} {
  estimate_parasitics -placement
  set into [find_timing_paths -to $data_pins -path_delay min -corner fast -slack_max $::gate_hold_target \
    -group_path_count 100000 -endpoint_path_count 1]
  set out [find_timing_paths -from $clock_pins -path_delay min -corner fast -slack_max $::gate_hold_target \
    -group_path_count 100000 -endpoint_path_count 1]
  return [list [expr {[deficit $into] + [deficit $out]}] [llength $into] [llength $out] \
    [worst_slack -to $data_pins -path_delay max -corner slow] [late_arrival [get_pins "[$gate getName]/CLK"] slow]]
}

proc connect_gate {gate net} {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $net
}

set short_gates [dict create]
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $gate_tap_margin -group_path_count 100000 \
  -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set gate [register_gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]]
  if {$gate ne "" && ![string match *u_clock_divider* [$gate getName]]} {
    dict incr short_gates [$gate getName]
  }
}
set gate_order [lsort -stride 2 -index 1 -integer -decreasing $short_gates]
puts "gate taps: [dict size $short_gates] gates with D pins under $gate_tap_margin ps of hold at FF"

lassign [register_spread] earliest_register latest_register
set earliest_allowed [expr {$latest_register - $sram_skew_budget}]
set gate_delay_count 0
foreach {name short} $gate_order {
  if {$short < $gate_tap_min_pins} {
    continue
  }
  set gate [$block findInst $name]
  set registers [gate_registers $gate]
  if {![llength $registers]} {
    puts "gate taps: $name has a macro behind it, left to the macro plan"
    continue
  }
  set data_pins [get_pins [lmap register $registers {string cat $register /D}]]
  set clock_pins [get_pins [lmap register $registers {string cat $register /CLK}]]
  set earliest_own [tcl::mathfunc::min {*}[lmap pin $clock_pins {late_arrival $pin slow}]]
  lassign [gate_timing $gate $data_pins $clock_pins] need short_in short_out setup_in gate_arrival
  set start [list $need $short_in $short_out $setup_in $gate_arrival]
  set setup_floor [expr {min($setup_in, $gate_setup_floor)}]
  set chosen [[$gate findITerm CLK] getNet]
  set taken 0
  while {$need > 0} {
    set driver [[$chosen getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
    set before [sinks_latest $net NULL]
    connect_gate $gate $net
    lassign [gate_timing $gate $data_pins $clock_pins] new_need new_in new_out new_setup new_arrival
    set after [sinks_latest $net [$gate findITerm CLK]]
    set own [expr {$earliest_own + $new_arrival - $gate_arrival}]
    set load_ok [expr {$after <= $before + $tap_load_limit}]
    if {$new_need < $need && $new_in + $new_out <= $short_in + $short_out && $new_setup >= $setup_floor
        && $load_ok && $own >= $earliest_allowed} {
      set chosen $net
      lassign [list $new_need $new_in $new_out $new_setup $new_arrival $own] need short_in short_out setup_in \
        gate_arrival earliest_own
      incr taken
      continue
    }
    connect_gate $gate $chosen
    puts [format "gate taps: %s refused %s, hold need %.0f ps (%d in, %d out), setup %.1f ps, SS %.1f ps,\
      other sinks %.1f to %.1f ps" $name [$net getName] $new_need $new_in $new_out $new_setup $own $before $after]

    # Between the two levels through one delay buffer beside the gate, or, where the gate's wire
    # loads the tapped net too much, beside the net's driver, so that the net carries only the
    # buffer's pin, as the macro plan does.
    set delay [odb::dbInst_create $block $buffer_master clkbuf_gate_delay_$gate_delay_count]
    if {$load_ok} {
      $delay setLocation {*}[$gate getLocation]
    } else {
      $delay setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    }
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clknet_gate_delay_$gate_delay_count]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    connect_gate $gate $delay_net
    lassign [gate_timing $gate $data_pins $clock_pins] new_need new_in new_out new_setup new_arrival
    set after [sinks_latest $net [$delay findITerm A]]
    set own [expr {$earliest_own + $new_arrival - $gate_arrival}]
    if {$new_need < $need && $new_in + $new_out <= $short_in + $short_out && $new_setup >= $setup_floor
        && $after <= $before + $tap_load_limit && $own >= $earliest_allowed} {
      incr gate_delay_count
      incr taken
      set chosen $delay_net
      lassign [list $new_need $new_in $new_out $new_setup $new_arrival $own] need short_in short_out setup_in \
        gate_arrival earliest_own
      puts [format "gate taps: %s through a delay buffer on %s" $name [$net getName]]
    } else {
      connect_gate $gate $chosen
      [$delay findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      puts [format "gate taps: %s refused a delay buffer on %s, hold need %.0f ps (%d in, %d out), setup %.1f ps,\
        SS %.1f ps" $name [$net getName] $new_need $new_in $new_out $new_setup $own]
    }
    break
  }
  puts [format "gate taps: %s, %d short D pins of %d, on %s, %d levels up, hold need %.0f to %.0f ps\
    (%d to %d pins in, %d to %d ends out), setup in %.1f to %.1f ps, gate clock at SS %.1f to %.1f ps" \
    $name $short [llength $registers] [$chosen getName] $taken [lindex $start 0] $need [lindex $start 1] $short_in \
    [lindex $start 2] $short_out [lindex $start 3] $setup_in [lindex $start 4] $gate_arrival]
  if {$taken} {
    lassign [register_spread] earliest_register latest_register
    set earliest_allowed [expr {$latest_register - $sram_skew_budget}]
  }
}
estimate_parasitics -placement

set earliest_macro ""
foreach entry $macro_clocks {
  set pin [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "name == clk"]
  set arrival [late_arrival $pin slow]
  set earliest_macro [expr {$earliest_macro eq "" ? $arrival : min($earliest_macro, $arrival)}]
}
puts [format "macro arrival: registers at SS from %.1f to %.1f ps after the taps, macros from %.1f ps,\
  spread %.1f ps (budget %d)" $earliest_register $latest_register $earliest_macro \
  [expr {$latest_register - min($earliest_register, $earliest_macro)}] $sram_skew_budget]

# Scan chains in the order of the leaves
# The chains are stitched by location before the tree exists, so about a third of the hops join
# flops on two leaves, and a QN to SI hop has little more than the skew between them in hand for
# hold. Between two lockup latches a chain now takes its flops leaf by leaf, on a short tour over
# the leaves' centres, and each leaf from the flop nearest to the last one taken. The first and
# last flop between two latches keep their places, so the ports, the latches and the end of the
# chain stay as stitched, as do each chain's members and length.
set chains {}
set handle [open $run_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line] chain kind name
  dict lappend chains $chain [list $kind $name]
}
close $handle

# Setup slack at QN of every scan flop, as stitched
set flop_slack {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  set pin [get_pins -of_objects $cell -filter "name == QN"]
  dict set flop_slack [get_full_name $cell] [get_property $pin slack_max]
}

proc leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc distance {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc gap {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set gap [distance $inst $candidate]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

set hops 0
set before_cross 0
set after_cross 0
set before_length 0
set after_length 0
set outputs {}
set old_hop {}
set new_hop {}
set listing [open $run_dir/9_clock_tree_scan_chains.txt w]
dict for {chain elements} $chains {
  lappend elements {end {}}
  set run {}
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      lappend run [$block findInst $name]
      continue
    }

    # Flops between two lockup latches, regrouped by leaf
    # The leaf of the last flop is taken last.
    if {[llength $run] > 2} {
      set first [lindex $run 0]
      set last [lindex $run end]
      set groups {}
      foreach inst [lrange $run 1 end-1] {
        dict lappend groups [[leaf $inst] getName] $inst
      }
      set last_leaf [[leaf $last] getName]

      # Leaves by their centres, nearest first, then untangled by reversing stretches
      set centres {}
      dict for {net members} $groups {
        set x 0
        set y 0
        foreach inst $members {
          lassign [$inst getLocation] inst_x inst_y
          set x [expr {$x + $inst_x}]
          set y [expr {$y + $inst_y}]
        }
        dict set centres $net [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      }
      set start [$first getLocation]
      set finish [$last getLocation]
      if {[dict exists $centres $last_leaf]} {
        set finish [dict get $centres $last_leaf]
      }
      set left [lsearch -all -inline -not -exact [dict keys $centres] $last_leaf]
      set tour {}
      set point $start
      while {[llength $left]} {
        set best ""
        foreach net $left {
          set gap [gap $point [dict get $centres $net]]
          if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
          }
        }
        lappend tour $best
        set point [dict get $centres $best]
        set left [lsearch -all -inline -not -exact $left $best]
      }
      set points [concat [list $start] [lmap net $tour {dict get $centres $net}] [list $finish]]
      set improved 1
      while {$improved} {
        set improved 0
        set count [llength $tour]
        for {set i 1} {$i < $count} {incr i} {
          for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
            set before [expr {[gap [lindex $points [expr {$i - 1}]] [lindex $points $i]] \
              + [gap [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
            set after [expr {[gap [lindex $points [expr {$i - 1}]] [lindex $points $j]] \
              + [gap [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
            if {$after < $before} {
              set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
                [lrange $points [expr {$j + 1}] end]]
              set tour [concat [lrange $tour 0 [expr {$i - 2}]] \
                [lreverse [lrange $tour [expr {$i - 1}] [expr {$j - 1}]]] [lrange $tour $j end]]
              set improved 1
            }
          }
        }
      }
      if {[dict exists $groups $last_leaf]} {
        lappend tour $last_leaf
      }

      # Each leaf from the flop nearest to the last one taken
      set ordered [list $first]
      set current $first
      foreach net $tour {
        set members [dict get $groups $net]
        while {[llength $members]} {
          set current [nearest $current $members]
          lappend ordered $current
          set members [lsearch -all -inline -not -exact $members $current]
        }
      }
      lappend ordered $last
      foreach old [lrange $run 0 end-1] new [lrange $ordered 0 end-1] old_next [lrange $run 1 end] \
        new_next [lrange $ordered 1 end] {
        dict set outputs $old [[$old_next findITerm SI] getNet]
        dict set old_hop $old [distance $old $old_next]
        dict set new_hop $new [list $new_next [distance $new $new_next]]
        incr hops
        incr before_cross [expr {[leaf $old] ne [leaf $old_next]}]
        incr after_cross [expr {[leaf $new] ne [leaf $new_next]}]
        incr before_length [distance $old $old_next]
        incr after_length [distance $new $new_next]
      }

      # Each flop keeps the net that fed the next scan input, its QN or a repair buffer behind it
      set previous $first
      foreach inst [lrange $ordered 1 end] {
        set feed [dict get $outputs $previous]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $feed} {
          $scan_input disconnect
          $scan_input connect $feed
        }
        set previous $inst
      }
      set run $ordered
    }
    foreach inst $run {
      puts $listing "$chain flop [$inst getName]"
    }
    if {$kind eq "lockup"} {
      puts $listing "$chain lockup $name"
    }
    set run {}
  }
}
close $listing

# Scan hops lengthened at setup-critical flops
# Where the new order gives a flop with less than critical_slack of setup slack at QN a scan wire
# on QN more than a micron longer than before, a buffer beside the flop takes the hop, so that its
# functional paths see no more load than as stitched.
set critical_slack 150
set hop_master [$db findMaster $scan_hop_buffer]
set hop_buffers 0
dict for {inst hop} $new_hop {
  lassign $hop next length
  set slack [dict get $flop_slack [string map {\\ {}} [$inst getName]]]
  set direct [expr {[dict get $outputs $inst] eq [[$inst findITerm QN] getNet]}]
  if {!$direct || $slack >= $critical_slack || $length <= [dict get $old_hop $inst] + $dbu} {
    continue
  }
  set scan_input [$next findITerm SI]
  set buffer [odb::dbInst_create $block $hop_master scan_hop_buffer_$hop_buffers]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_hop_$hop_buffers]
  [$buffer findITerm A] connect [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $net
  [$buffer findITerm Y] connect $net
  incr hop_buffers
}
global_connect
puts [format "scan order: %d of %d hops between leaves before, %d after, %.0f um of hops before, %.0f after,\
  %d buffers on hops" $before_cross $hops $after_cross [expr {$before_length / double($dbu)}] \
  [expr {$after_length / double($dbu)}] $hop_buffers]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $run_dir/9_clock_tree.odb
write_def $run_dir/9_clock_tree.def
