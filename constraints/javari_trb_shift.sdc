# Javari-TRB scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz
# In shift the divider's gate is held open by scan_en, so every register shifts on clk and no
# divided clock exists.
set shift_period_ps 10000.0
create_clock -name clk -period $shift_period_ps [get_ports clk]

# Shift mode: test mode held high
# scan_en is left free, so the path from the port through its buffer tree to every SE pin and to
# the clock gates' test enables is timed against the shift clock like any other input.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] javari_trb_common.sdc]

# Every port at 40% of the shift period
set core [at_mean_arrival clk]
set shift_budget [expr {0.40 * $shift_period_ps}]
set clocked_inputs [get_ports {trl_valid trl_data[*] trl_last node_ready s_axil_awaddr[*] s_axil_awvalid
  s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
  scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $shift_budget $clocked_inputs
set_input_delay {*}$core -min 0 $clocked_inputs
set_output_delay {*}$core -max $shift_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
