# Verilog of a placed database for eqcheck, with the scan outputs taken off
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The RTL ties the scan outputs low and the layout drives them from the chains, so both sides drop
# them. Their nets stay behind as plain wires.
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUTPUTS)\\\[*" [$bterm getName]] || [$bterm getName] eq $::env(SCAN_OUTPUTS)} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST)
