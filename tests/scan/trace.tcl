# ==============================================================================
# trace.tcl  Scan chains traced from the scan_in ports
# ==============================================================================
# Usage: DATABASE=STITCHED.odb OUT=FOLDER openroad -no_init -exit tests/scan/trace.tcl
# Writes FOLDER/chains.txt and FOLDER/stitched.v. Sourced by stitch.tcl too.

if {![info exists project]} {
  set project [file normalize [file join [file dirname [info script]] ../..]]
  set out $::env(OUT)
  file mkdir $out
  read_db $::env(DATABASE)
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# The next scan cell on a net, through the buffers and hold delay cells that
# repair placed on the hop. Returns the cell and the net that reaches it.
proc next_on_chain {net depth} {
  foreach iterm [$net getITerms] {
    set pin  [[$iterm getMTerm] getName]
    set name [[$iterm getInst] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name])
        || ($pin eq "A" && [string match scan_out_gate_* $name])} {
      return [list [$iterm getInst] $net]
    }
  }
  if {$depth >= 24} {
    return [list "" $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
        && ![string match scan_out_gate_* [$inst getName]]} {
      set found [next_on_chain [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      if {[lindex $found 0] ne ""} {
        return $found
      }
    }
  }
  return [list "" $net]
}

# Each chain traced from its scan_in port, for the shift simulation.
set block [ord::get_db_block]
set report [open $out/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set last ""
  set master ""
  while {$last eq "" || [string match *sdf* $master] || [string match *dlxtn* $master]} {
    lassign [next_on_chain $net 0] next net
    if {$next eq ""} {
      error "trace.tcl: chain $chain breaks at net [$net getName]"
    }
    set master [[$next getMaster] getName]
    if {[string match *dlxtn* $master]} {
      incr latches
      set net [[$next findITerm Q] getNet]
    } elseif {[string match *sdf* $master]} {
      incr length
      set last [$next getName]
      set net [[$next findITerm Q] getNet]
    }
  }
  # The output port can sit behind the port buffer that repair added
  set end [[$next findITerm X] getNet]
  set port "scan_out\[$chain\]"
  for {set hop 0} {$hop < 4 && [lsearch -exact [lmap term [$end getBTerms] {$term getName}] $port] < 0} {incr hop} {
    foreach iterm [$end getITerms] {
      if {[$iterm isInputSignal]} {
        set end [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {[lsearch -exact [lmap term [$end getBTerms] {$term getName}] $port] < 0} {
    error "trace.tcl: chain $chain ends away from scan_out\[$chain\]"
  }
  puts $report "$chain $length $latches $last"
}
close $report

if {[info exists ::env(WRITE_DB)]} {
  write_db $out/stitched.odb
}
# Physical cells only slow the simulation down.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} $out/stitched.v
