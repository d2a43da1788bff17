# ==============================================================================
# kit_views.tcl  Run-time copies of the SRAM views
# ==============================================================================

# Usage: tclsh flow/kit_views.tcl OUTPUT_FOLDER

set macros {
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8
}
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output [lindex $argv 0]
file mkdir $output

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# ------------------------------------------------------------------------------
# LEF with antenna gate area on every input
# ------------------------------------------------------------------------------

# The kit's LEF states no gate area, so check_antennas would pass nets into the
# macro that break the antenna rule in the GDS.
foreach macro $macros {
  set lines  {}
  set inputs 0
  foreach line [split [read_text $kit/lef/$macro.lef] "\n"] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
      incr inputs
    }
  }
  if {$inputs == 0} {
    error "$macro.lef: no input pins found"
  }
  write_text $output/$macro.lef [join $lines "\n"]
  puts "$output/$macro.lef: gate area on $inputs inputs"
}

# ------------------------------------------------------------------------------
# Liberty without the address and mask slew limit
# ------------------------------------------------------------------------------

# The 0.04 ns limit on addr0, addr1 and wmask0 lies below what any cell drives
# at the slow corner and stops repair_design. The SDC sets the limit instead.
foreach macro $macros {
  set name    ${macro}_TT_1p8V_25C.lib
  set lines   {}
  set removed 0
  foreach line [split [read_text $kit/lib/$name] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr removed
      continue
    }
    lappend lines $line
  }
  if {$removed != 3} {
    error "$name: expected 3 pin slew limits of 0.04 ns, found $removed"
  }
  write_text $output/$name [join $lines "\n"]
  puts "$output/$name: removed $removed slew limits"
}
