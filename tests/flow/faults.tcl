# Placed database with one fault put in, for showing that the placement checks catch it
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  macro {
    # Lane 0's S replica pushed 14.001 um west onto its P replica and 10 nm north off the M4 tracks
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match {*gen_lane\\\[0\\\]*u_replica_s*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - int(14.001 * $dbu)}] [expr {$y + int(0.010 * $dbu)}]
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] moved to [$inst getLocation]"
      }
    }
  }
  supply {
    # No global connection rules, and one flop's VDD pin off its net
    clear_global_connect
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "fault: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  grid {
    # The SRAM grid's M5 straps over the area table taken out, so that its supply pins hang free
    set macro [$block findInst u_area_table.u_macro]
    set box [$macro getBBox]
    set removed 0
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M5"
              && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
              && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
            odb::dbSBox_destroy $shape
            incr removed
          }
        }
      }
    }
    puts "fault: $removed M5 strap shapes over [$macro getName] removed"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
