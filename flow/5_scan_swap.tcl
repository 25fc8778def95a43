# Scan flops in place of plain ones
# Every DFFHQN becomes the SDFH of the same size, which has only QN, so the chains invert. The two
# reset synchronisers keep their flops and stay out of the chains. SI is joined when the chains are stitched.
set from_stage 4_power
source [file join [file dirname [info script]] load.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
    continue
  }
  if {[string match *u_reset_sync* $name]} {
    continue
  }
  # The flop is rebuilt under its own name, since swapMaster refuses cells with more pins.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    continue
  }
  if {[string match *u_reset_sync* [$inst getName]]} {
    incr kept
  } else {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops swapped, $kept synchroniser flops kept"
if {[llength $left]} {
  error "registers without a scan twin: [join [lrange $left 0 9] {, }]"
}

write_db $run_dir/5_scan_swap.odb
