# Liberty timing model of the routed block at one corner
# A model written with several corners loaded carries the slow corner's clock-to-output at every
# corner, so each corner has a session of its own. The SDC given here has no port driving cells,
# which the model writer can count into every arc, the clock's included.
source [file join [file dirname [info script]] handoff_load.tcl]
set corner $::env(HANDOFF_CORNER)

read_corner_liberty [string toupper $corner]
read_db $::env(RUN_DIR)/$::env(HANDOFF_STAGE).odb

# ASAP7 has one extraction rule set, so the corner's SPEF is the one extraction under its name.
read_constraints $::env(SDC_FILE) $handoff_dir/${handoff_top}_$corner.spef
report_parasitic_annotation
lassign [period_matches] matches period
if {!$matches} {
  error "handoff: clk period $period ps, not $::env(HANDOFF_PERIOD_PS)"
}

# Block timing at this corner, for the log
lassign [worst_slacks] setup hold
puts [format "handoff: %s model at clk %.1f ps, block setup WNS %.1f, hold WNS %.1f" \
  [string toupper $corner] $period $setup $hold]

write_timing_model -library_name ${handoff_top}_$corner -cell_name $handoff_top $handoff_dir/${handoff_top}_$corner.lib
