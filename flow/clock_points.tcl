# ==============================================================================
# clock_points.tcl  Balance points of a built tree for the clock budget
# ==============================================================================

# Run from the project root as:
#   DATABASE=4_cts.odb OUT=points.txt openroad -exit this file
# Writes one line for each register tap and clock gate copy, with the
# drivers above it up to the clock pin, its leaves and their sinks, and the
# latest arrival at its sinks at ss_100C_1v60 with estimated parasitics.
# flow/clock_budget.py reads the file.

proc run_points {} {
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  suppress_message STA 1212
  read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach lib [lsort [glob build/kit/*.lib]] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Latest arrival at every register and SRAM clock pin, by instance
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no arrival at [get_full_name $pin]"
    }
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[$path arrival] * 1e9}]
  }

  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set out   [open $::env(OUT) w]
  set count 0

  # Core, macros and clock pins
  set core [$block getCoreArea]
  puts $out [format "CORE %.1f %.1f %.1f %.1f" [expr {[$core xMin] / double($scale)}] [expr {[$core yMin] / double($scale)}] \
               [expr {[$core xMax] / double($scale)}] [expr {[$core yMax] / double($scale)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $out [format "MACRO %s %.1f %.1f %.1f %.1f" [$inst getName] [expr {[$box xMin] / double($scale)}] \
                 [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
  }
  foreach clock {clk_core clk_bc clk_tx clk_cfg} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    puts $out [format "PIN %s %.1f %.1f" $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
  }

  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set kind   gate
      set input  [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^clk_[a-z]+_tap_[0-9]+$} $name]} {
      set kind   tap
      set input  [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} {
      error "balance point $name drives no net"
    }

    # Leaves and their sinks
    set leaves {}
    set latest ""
    foreach leaf_input [[$output getNet] getITerms] {
      if {[$leaf_input isOutputSignal]} continue
      set leaf [$leaf_input getInst]
      set leaf_output [$leaf findITerm X]
      set sinks {}
      foreach sink [[$leaf_output getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        lappend sinks [location [$sink getInst] $scale]
        set sink_name [[$sink getInst] getName]
        if {![dict exists $arrivals $sink_name]} {
          error "leaf [$leaf getName] drives $sink_name, which is no register"
        }
        set arrival [dict get $arrivals $sink_name]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      }
      lappend leaves "[location $leaf $scale]:[llength $sinks]:[join $sinks ,]"
    }

    # Drivers up to the clock pin
    set chain {}
    set net [$input getNet]
    for {set depth 0} {$depth < 80} {incr depth} {
      if {[llength [$net getBTerms]]} {
        lappend chain "PORT [[lindex [$net getBTerms] 0] getName]"
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} {
        error "clock net [$net getName] above $name has no driver"
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      lappend chain "[$driver getName] [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]] [location $driver $scale] $loads"
      set next [$driver findITerm A]
      if {$next eq "NULL"} { set next [$driver findITerm CLK] }
      set net [$next getNet]
    }
    if {![string match "PORT *" [lindex $chain end]]} {
      error "no clock pin above $name"
    }
    puts $out [format "POINT %s %s %s %.4f | %s | %s" $kind $name [location $inst $scale] $latest \
                 [join $chain " | "] [join $leaves " "]]
    incr count
  }
  close $out
  puts "clock_points: $count balance points written to $::env(OUT)"
}

proc location {inst scale} {
  set box [$inst getBBox]
  return [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

if {[catch run_points message]} {
  puts "FAIL  clock_points  could not run: $message"
  exit 2
}
