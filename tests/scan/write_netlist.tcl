# Stitched netlist from the placed database, with one chain link optionally broken
# SCAN_BREAK takes CHAIN:POSITION to bypass the flop at that position (counted from 0 at scan_in,
# lockup latches not counted), so the chain is one flop shorter, or CHAIN:POSITION:open to leave
# the flop's scan input unconnected. Only the netlist copy changes, never the database.
set_thread_count 4
read_db $::env(PLACE_DB)
set block [ord::get_db_block]

set break_spec [expr {[info exists ::env(SCAN_BREAK)] ? $::env(SCAN_BREAK) : ""}]
if {$break_spec ne ""} {
  if {![regexp {^([0-9]+):([0-9]+)(:open)?$} $break_spec -> chain position open]} {
    error "SCAN_BREAK '$break_spec' is not CHAIN:POSITION or CHAIN:POSITION:open"
  }

  # Chain elements in order, flops and lockup latches
  set elements {}
  set handle [open $::env(SCAN_CHAINS)]
  while {[gets $handle line] >= 0} {
    if {[llength [split $line]] != 3} {
      continue
    }
    lassign [split $line] number kind name
    if {$number == $chain} {
      lappend elements [list $kind $name]
    }
  }
  close $handle

  set flop_index -1
  set element_index -1
  foreach element $elements {
    incr element_index
    if {[lindex $element 0] eq "flop"} {
      incr flop_index
      if {$flop_index == $position} {
        break
      }
    }
  }
  if {$flop_index != $position} {
    error "chain $chain has no flop at position $position"
  }
  set flop [$block findInst [lindex $elements $element_index 1]]
  set scan_input [$flop findITerm SI]

  if {$open ne ""} {
    $scan_input disconnect
    puts "scan break: [$flop getName] scan input left open"
  } else {
    # The next element's scan input takes the net that fed this flop
    if {$element_index + 1 < [llength $elements]} {
      lassign [lindex $elements [expr {$element_index + 1}]] kind name
      set next [[$block findInst $name] findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
    } else {
      set next [[$block findInst scan_out_gate_$chain] findITerm A]
    }
    set feed [$scan_input getNet]
    $next disconnect
    $next connect $feed
    puts "scan break: [$flop getName] bypassed, [[$next getInst] getName] fed from [$feed getName]"
  }
}

write_verilog $::env(NETLIST_OUT)
