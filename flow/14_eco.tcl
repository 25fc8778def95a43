# Timing ECO: rounds of sizing, Vt swaps and buffers on a routed database
# B0 starts from A0's final database (13_final), C0 from B0's (14_eco). The start folder, its stage,
# the period and the setup target are parameters of the stage, given by each revision's make include.
set eco_dir $::env(RUN_DIR)
set start_dir $::env(ECO_START_DIR)
set start_stage [expr {[info exists ::env(ECO_START_STAGE)] ? $::env(ECO_START_STAGE) : "13_final"}]
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "eco: CLK_PERIOD_PS is not set, so the constraints would give A0's period"
}

# Start database at the revision's period
# load.tcl reads its database from RUN_DIR, so RUN_DIR names the start folder while it loads. The
# router's thread count is kept, since the settings give every stage 8. The functional mode is
# named before anything is read, so that the shift constraints can join it as a second mode.
set threads [ord::thread_count]
set_mode func
set from_stage $start_stage
set fast_corner 1
set ::clock_tree_built 1
set ::env(RUN_DIR) $start_dir
source [file join [file dirname [info script]] load.tcl]
set ::env(RUN_DIR) $eco_dir
set run_dir $eco_dir
set_thread_count $threads

set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CLK_PERIOD_PS)) > 0.01} {
  error "eco: clk has a period of $period ps, not $::env(CLK_PERIOD_PS)"
}
puts [format "eco: start %s, clk %.1f ps, axil_clk %.1f ps" $start_dir $period \
  [get_property [get_clocks axil_clk] period]]

# Targets
# The worst endpoints are held to the routed margins of the settings, because the sign-off
# extracts and times each corner in a session of its own and reads a few ps away from this one.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET_PS)] ? $::env(ECO_SETUP_TARGET_PS) : $routed_setup_margin}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : $routed_hold_margin}]
set round_limit [expr {[info exists ::env(ECO_ROUND_LIMIT)] ? $::env(ECO_ROUND_LIMIT) : 3}]
set eco_sequence [expr {[info exists ::env(ECO_SEQUENCE)] ? $::env(ECO_SEQUENCE) : ""}]
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_room 50

proc worst_slack {scene delay} {
  get_property [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0] slack
}

proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack $scene min}]
}

proc endpoints_under {scene delay target} {
  llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc targets_met {} {
  foreach scene $::scenes {
    if {[worst_slack $scene max] < $::setup_target || [worst_slack $scene min] < $::hold_target} {
      return 0
    }
  }
  return 1
}

# Worst setup paths at SS and hold paths at FF in both modes, for the report files
proc write_path_report {file} {
  report_checks -path_delay max -corner slow -group_path_count 50 -sort_by_slack -format end > $file
  report_checks -path_delay min -corner fast -group_path_count 50 -sort_by_slack -format end >> $file
  report_checks -path_delay min -corner shift_fast -group_path_count 20 -sort_by_slack -format end >> $file
  foreach {delay corner} {max slow min fast min shift_fast} {
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Both modes on A0's extracted wires
# The shift constraints join as a second mode with scenes of their own. They are read after the
# parasitics, as in the sign-off, since their port delays count from a register chosen by its clock
# arrival, and the parasitics are read again for every scene.
read_spef $start_dir/$start_stage.spef
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
  set file [$lib filename]
  if {[string match fakeram* [file tail $file]]} {
    lappend slow_libs $file
    lappend fast_libs $file
  } elseif {[string match *_SS_* [file tail $file]]} {
    lappend slow_libs $file
  } elseif {[string match *_FF_* [file tail $file]]} {
    lappend fast_libs $file
  }
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty [lsort -unique $slow_libs]
define_scene shift_fast -mode shift -liberty [lsort -unique $fast_libs]
set_mode func
read_spef $start_dir/$start_stage.spef
set corners {slow SS fast FF shift_slow SS shift_fast FF}
set scenes [dict keys $corners]

# Endpoint table: the setup slack of every endpoint at SS and its hold slack at FF, in the functional
# mode, each with the startpoint of its worst path, the cells on the worst path of each endpoint
# under the setup target with their masters, and the worst setup paths of SRAMs and ports.
# scripts/eco_paths reads it into slack histograms by unit and counts of the cells that an ECO may
# have to touch.
proc write_endpoint_table {file} {
  set out [open $file w]
  puts $out "# endpoint table: setup at slow, hold at fast, cells on paths under $::setup_target ps"
  foreach {scene delay check} {slow max setup fast min hold} {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e9] {
      set slack [get_property $path slack]
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      puts $out [format "%s %s %.2f %s" $check $name $slack [get_full_name [get_property $path startpoint]]]
      if {$check eq "setup" && $slack < $::setup_target} {
        set cells {}
        foreach point [get_property $path points] {
          set point_pin [get_property $point pin]
          if {[get_property $point_pin is_port]} {
            continue
          }
          set inst [[sta::sta_to_db_pin $point_pin] getInst]
          dict set cells [$inst getName] [[$inst getMaster] getName]
        }
        dict for {cell master} $cells {
          puts $out "cell $name $cell $master"
        }
      }
    }
  }

  # SRAM and port paths
  # Setup slack at SS of the worst path out of and into each macro, and from each input and to each
  # output port, since an endpoint's worst path can hide them.
  foreach cell [get_cells -filter "ref_name =~ fakeram7_*" *] {
    foreach {kind direction} {sram_read -from sram_write -to} {
      set path [lindex [find_timing_paths -scenes slow -path_delay max $direction $cell -sort_by_slack] 0]
      if {$path ne ""} {
        puts $out [format "%s %s %.2f" $kind [get_full_name $cell] [get_property $path slack]]
      }
    }
  }
  foreach {kind direction ports} [list input -from [all_inputs] output -to [all_outputs]] {
    foreach port $ports {
      set path [lindex [find_timing_paths -scenes slow -path_delay max $direction $port -sort_by_slack] 0]
      if {$path ne "" && [get_full_name $port] ne "clk"} {
        puts $out [format "%s %s %.2f" $kind [get_full_name $port] [get_property $path slack]]
      }
    }
  }
  close $out
}

# Worst paths at the start, at the revision's period
report_corners start
write_path_report $run_dir/14_eco_start.rpt
write_endpoint_table $run_dir/14_eco_start_endpoints.txt
foreach scene $scenes {
  puts [format "eco: start, %s: %d setup endpoints under %+.1f ps, %d hold endpoints under %+.1f ps" \
    $scene [endpoints_under $scene max $setup_target] $setup_target \
    [endpoints_under $scene min $hold_target] $hold_target]
}

# Clock network, registers and macros held
# The tree keeps its cells, wires and sinks. A register of another size would bring another clock
# pin shape, and its clock net would have to be routed again.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set held [expr {[$master isBlock] || [$master isSequential]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set held 1
    }
  }
  if {$held} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "eco: [llength $clock_nets] clock nets and [llength $held_cells] clock, register and macro cells held"

# SLVT is free to the ECO, within the specification's share that the own check holds
unset_dont_use $slvt_cells
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $slvt_cells]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
set route_options [list -bottom_routing_layer $detail_route_bottom_layer \
  -top_routing_layer $detail_route_top_layer -verbose 1]

# Master, place and orientation of every cell but the fillers
proc cell_table {} {
  set table {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# Base name of a master without its Vt flavour
proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}

# Outputs of a round
# The database and DEF go out before extraction, as in the final stage.
proc write_outputs {} {
  write_db $::run_dir/14_eco.odb
  write_def $::run_dir/14_eco.def
  write_verilog $::run_dir/14_eco.v
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::run_dir/14_eco.spef
  read_spef $::run_dir/14_eco.spef
}

set rounds 0
set reason "the round limit of $round_limit was reached"
while 1 {
  if {[targets_met]} {
    set reason "the targets are met"
    break
  }
  if {$rounds == $round_limit} {
    break
  }
  incr rounds

  # Edits on the failing paths
  # Setup repair only sizes, swaps Vt and adds buffers: no pin swaps, clones, removed buffers or
  # moved cells, and the die is not placed again.
  # With ECO_SEQUENCE set, the moves run as phases in its order, each on what the one before left:
  # for C0 Vt swaps first, since they keep every footprint and pin shape, then sizing, then buffers.
  # Without it, one repair chooses among all three, as B0 was closed.
  # Only the plain fillers come out: the decaps are FIRM and stay where they stand, so the edits
  # are legalized around them.
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [cell_table]
  global_route -start_incremental
  set repair_options [list -setup -setup_margin $setup_target -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_cell_moves -skip_placing_again]
  if {$eco_sequence eq ""} {
    repair_timing {*}$repair_options
  } else {
    foreach moves $eco_sequence {
      set phase_before [cell_table]
      repair_timing {*}$repair_options -sequence $moves
      set changed 0
      dict for {name entry} [cell_table] {
        if {![dict exists $phase_before $name] || [lindex [dict get $phase_before $name] 0] ne [lindex $entry 0]} {
          incr changed
        }
      }
      puts [format "eco: round %d, phase %s: %d cells changed or added, setup WNS %.1f ps at slow, %d endpoints under %+.1f ps" \
        $rounds $moves $changed [worst_slack slow max] [endpoints_under slow max $setup_target] $setup_target]
    }
  }

  # Hold is repaired only where an endpoint is under its target, since the repair otherwise pads
  # endpoints that already meet it.
  set padded {}
  if {[worst_hold] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -hold_missed_only -skip_cell_moves -skip_placing_again
  }

  # Hold endpoints that the repair leaves
  # The repair can leave an endpoint that only needs padding, such as a scan enable pin in shift.
  # Each one still under its target gets a buffer of its own in front of its pin, where its setup
  # slack has room for one. A held register is released for the insertion alone, which changes
  # only the net on that pin.
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $hold_target \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [dict exists $padded [get_full_name $pin]]} {
        continue
      }
      set setup [lindex [find_timing_paths -to $pin -path_delay max -sort_by_slack] 0]
      if {$setup ne "" && [get_property $setup slack] < $setup_target + $hold_buffer_room} {
        continue
      }
      set load [[sta::sta_to_db_pin $pin] getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
      $load setDoNotTouch $held
      dict set padded [get_full_name $pin] 1
    }
  }

  # A round whose repairs changed no cell ends the rounds before any routing: it is not counted, and
  # the fillers go back as they were placed.
  if {[cell_table] eq $before} {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    set reason "round $rounds found no edit, so it was not routed or counted"
    incr rounds -1
    break
  }

  # New and resized cells legalized, every other cell locked where it stands
  # A Vt swap keeps the footprint, so the swapped cell stays locked too.
  set edited {}
  set locked {}
  set swapped 0
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
      dict set edited $name $inst
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master ne $master && [base_master $old_master] ne [base_master $master]} {
      incr resized
      dict set edited $name $inst
      continue
    }
    if {$old_master ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of the touched nets
  # Added, resized and moved cells touch their nets. A Vt swap keeps every pin shape, though the
  # incremental session takes the wires off its nets too, so these are counted after it.
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $edited $name]
        && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
      dict set edited $name $inst
    }
  }
  set touched {}
  dict for {name inst} $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set unrouted 0
  foreach net [$block getNets] {
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {![$net isSpecial] && [$net getWire] eq "NULL" && $pins > 1} {
      incr unrouted
    }
  }
  puts [format "eco: round %d: %d added (%d of them hold buffers by hand), %d resized, %d Vt swapped" \
    $rounds $added [dict size $padded] $resized $swapped]
  puts [format "eco: round %d: %d moved, %d nets touched, %d nets to route again" $rounds $moved \
    [dict size $touched] $unrouted]
  if {$added + $resized + $swapped == 0} {
    set reason "round $rounds found no edit"
  }
  detailed_route -output_drc $run_dir/14_eco_drc.rpt {*}$route_options

  # Fill and extraction
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_outputs
  report_corners "round $rounds"
  if {$added + $resized + $swapped == 0} {
    break
  }
}

if {$rounds == 0} {
  write_outputs
}
puts "eco: $rounds rounds ran; stopped because $reason"

# Final timing in both modes
report_corners final

write_path_report $run_dir/14_eco_final.rpt
write_endpoint_table $run_dir/14_eco_final_endpoints.txt
report_design_area
report_clock_latency -corner slow
report_clock_latency -corner fast

set misses {}
foreach scene $scenes {
  foreach delay {max min} {
    if {[worst_slack $scene $delay] < 0} {
      lappend misses "$delay $scene"
    }
  }
}
if {[llength $misses]} {
  error "eco: negative slack left: [join $misses {, }]"
}
puts "eco: no negative slack in either mode"
