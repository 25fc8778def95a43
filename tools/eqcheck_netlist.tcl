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

# A metal fix's spare flop takes the name of the register it stands for, from the stage's table, so
# that the checker pairs the two
if {[info exists ::env(EQUIVALENCE_RENAME)] && $::env(EQUIVALENCE_RENAME) ne ""} {
  set handle [open $::env(EQUIVALENCE_RENAME)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lassign $line old new
      set inst [$block findInst $old]
      if {$inst eq "NULL" || ![$inst rename $new]} {
        error "no instance $old to rename $new"
      }
      puts "renamed $old $new"
    }
  }
  close $handle
}

write_verilog $::env(NETLIST)
