# Pins by edge: treelet input north, node output east, the rest south with clk at the corner
set from_stage 2_macros
source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set north {}
set east {}
set south {}
set south_west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match trl_* $name]} {
    lappend north $name
  } elseif {[string match node_* $name]} {
    lappend east $name
  } elseif {[string match s_axil_* $name] || $name in {rst_n axil_rst_n}} {
    lappend south_west $name
  } else {
    lappend south $name
  }
}

# Clock at the south-west corner, where the cluster's clock spine ends
place_pin -pin_name clk -layer $south_pin_layer -location [list [expr {2 * $core_margin}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary

# Treelet input over the west half of the north edge
set_io_pin_constraint -pin_names $north -region top:0-[expr {$die_width / 2}]

# Node output on the east edge, above the node queue, which stands against that edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_node_queue* [$inst getName]]} {
    set node_queue_top [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo}]
  }
}
set_io_pin_constraint -pin_names $east -region right:$node_queue_top-$die_height

# AXI4-Lite, resets and clock phase on the west part of the south edge, beside the clock pin, so
# that the register block, the divider and the synchronisers sit at the south-west corner
set axil_edge_end [expr {0.4 * $die_width}]
set_io_pin_constraint -pin_names $south_west -region bottom:[expr {4 * $core_margin}]-$axil_edge_end

# Test ports on the rest of the south edge
set_io_pin_constraint -pin_names $south -region bottom:$axil_edge_end-$die_width

place_pins -hor_layers $east_pin_layer -ver_layers [list $north_pin_layer $south_pin_layer] \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $core_margin

write_db $run_dir/3_pins.odb
