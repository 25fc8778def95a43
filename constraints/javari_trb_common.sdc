# Javari-TRB constraints common to both modes

# Margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical timing view, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Resets
# rst_n and axil_rst_n may change at any time and both their edges pass a two-flop synchroniser, so
# they get a bounded delay of half a clk period into the synchronisers instead of a port budget, and
# no hold check. The zero input delay only makes them timed startpoints; the bound replaces the clock's
# setup check on every path from them.
set reset_ports [get_ports {rst_n axil_rst_n}]
set_input_delay -clock clk 0 $reset_ports
set_max_delay -ignore_clock_latency -from $reset_ports [expr {0.5 * [get_property [get_clocks clk] period]}]
set_false_path -hold -from $reset_ports

# Clocks after the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
