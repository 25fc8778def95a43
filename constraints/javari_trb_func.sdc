# Javari-TRB functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Core clock
# The period comes from clk_period_ps or CLK_PERIOD_PS, so that the 850 MHz revision can set 1176.5.
if {![info exists clk_period_ps]} {
  if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period_ps $::env(CLK_PERIOD_PS)
  } else {
    set clk_period_ps 1219.5
  }
}
create_clock -name clk -period $clk_period_ps [get_ports clk]

# AXI4-Lite clock
# The divider's clock gate passes every second rising edge of clk, so axil_clk is defined on the
# gate's output pin with edges 1, 2 and 5 of clk.
# The gate is found among all clock-gate cells by its path, which reads u_clock_divider.u_clock_gate.u_cell
# in the flat netlist and u_clock_divider/u_clock_gate/u_cell where synthesis keeps the hierarchy.
set divider_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cell] {
  if {[string match {*u_clock_divider[./]u_clock_gate[./]u_cell} [get_full_name $cell]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in u_clock_divider, found [llength $divider_gate]"
}
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

# Functional mode: scan shift off, reset synchronisers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] javari_trb_common.sdc]

# Treelet input
set core [at_mean_arrival clk]
set treelet_budget [expr {0.40 * $clk_period_ps}]
set_input_delay {*}$core -max $treelet_budget [get_ports {trl_valid trl_data[*] trl_last}]
set_input_delay {*}$core -min 0 [get_ports {trl_valid trl_data[*] trl_last}]
set_output_delay {*}$core -max $treelet_budget [get_ports trl_ready]
set_output_delay {*}$core -min 0 [get_ports trl_ready]

# Node output
set node_budget [expr {0.50 * $clk_period_ps}]
set_output_delay {*}$core -max $node_budget [get_ports {node_valid node_data[*] node_last}]
set_output_delay {*}$core -min 0 [get_ports {node_valid node_data[*] node_last}]
set_input_delay {*}$core -max $node_budget [get_ports node_ready]
set_input_delay {*}$core -min 0 [get_ports node_ready]

# AXI4-Lite slave, on axil_clk
set axil [at_mean_arrival axil_clk]
set axil_budget [expr {0.45 * 2 * $clk_period_ps}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil -max $axil_budget $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max $axil_budget $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# AXI clock phase, a clk-domain output
set phase_budget [expr {0.45 * $clk_period_ps}]
set_output_delay {*}$core -max $phase_budget [get_ports s_axil_phase]
set_output_delay {*}$core -min 0 [get_ports s_axil_phase]

# Scan and test ports
set test_budget [expr {0.40 * $clk_period_ps}]
set_input_delay {*}$core -max $test_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
