# One mode's SDC for hand-off, written from the hand-off netlist and SPEF
# The project's SDC finds port budgets from the clock tree with procedures of the sign-off setup,
# so the hand-off copy is the one that the timer writes back, with every reference pin resolved.
# Reading the hand-off netlist and SPEF here also shows that they link and annotate.
source [file join [file dirname [info script]] handoff_load.tcl]
set mode $::env(HANDOFF_MODE)

read_corner_liberty SS
read_handoff_netlist
read_constraints $::env(SDC_FILE) $handoff_dir/${handoff_top}_ss.spef
report_parasitic_annotation -report_unannotated
lassign [period_matches] matches period
if {!$matches} {
  error "handoff: clk period $period ps in $mode mode, not $::env(HANDOFF_PERIOD_PS)"
}

lassign [worst_slacks] setup hold
puts [format "handoff: %s mode at SS on the hand-off netlist, clk %.1f ps, %d ports, %d instances,\
  setup WNS %.1f, hold WNS %.1f" $mode $period [llength [get_ports *]] [llength [get_cells *]] $setup $hold]

write_sdc -no_timestamp $handoff_dir/${handoff_top}_$mode.sdc
