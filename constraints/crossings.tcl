# ==============================================================================
# crossings.tcl  Register lookups for the crossing exceptions
# ==============================================================================

# Clock pins of the held registers of one clock. A held register is found by
# its own name or by the net that it drives, since synthesis names a register
# that feeds a module output directly after that output.
proc held_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set register [$pin instance]
    set names [get_full_name $register]
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
      set net [$output net]
      if {$net ne "NULL"} {
        lappend names [get_full_name $net]
      }
    }
    if {[string match *held_* $names]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "crossings.tcl: no held_ register is clocked by $clock"
  }
  return $pins
}
