# Abstract LEF and netlists of the routed block for hand-off
source [file join [file dirname [info script]] handoff_load.tcl]

read_db $::env(RUN_DIR)/$::env(HANDOFF_STAGE).odb
set block [ord::get_db_block]

# Abstract
# Every layer that the block routes on is blocked whole, so the top routes over it on M8 and M9
# only. The supply pins are the M7 straps of the core grid.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$handoff_top.lef

# Netlists
# The logic netlist leaves out fillers and taps, which have no timing view. The physical one keeps
# every instance and its supply connections, as layout-versus-schematic wants.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/$handoff_top.v
write_verilog -include_pwr_gnd $handoff_dir/${handoff_top}_physical.v

set counts {}
foreach inst [$block getInsts] {
  dict incr counts [expr {[[$inst getMaster] getName] in $physical_only ? "physical" : "logic"}]
}
puts "handoff: $::env(HANDOFF_STAGE).odb, netlists with [dict get $counts logic] logic and\
  [dict get $counts physical] physical-only instances"
puts "handoff: abstract of [llength [$block getBTerms]] ports, supply pins on M7"
