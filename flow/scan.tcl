# ==============================================================================
# scan.tcl  Scan register replacement
# ==============================================================================

# The chains are stitched after global placement. SCD and SCE stay open here.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# ------------------------------------------------------------------------------
# Scan twins with a single output
# ------------------------------------------------------------------------------

# scan_replace takes the twins with an inverted output (sdfrbp, sdfsbp) and
# ignores dont_use. The single-output twins are smaller, so each register is
# created again as sdfrtp, sdfstp or sdfxtp under the same name and nets.
set block [ord::get_db_block]
set replaced {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__sdf[xrs]bp_\d$} [[$inst getMaster] getName]]} {
    lappend replaced $inst
  }
}

foreach inst $replaced {
  set name   [$inst getName]
  set master [string map {bp_ tp_} [[$inst getMaster] getName]]
  set nets   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] eq "Q_N"} {
      error "scan.tcl: $name drives Q_N, which [set master] lacks"
    }
    lappend nets [[$iterm getMTerm] getName] $net
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
}
puts "scan.tcl: [llength $replaced] registers moved to single-output scan twins"

# ------------------------------------------------------------------------------
# Every register a scan register
# ------------------------------------------------------------------------------

# The plan uses sdfxtp, sdfrtp and sdfstp only.
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf|sdf|sedf)} $master] && ![regexp {^sky130_fd_sc_hd__sdf[xrs]tp_} $master]} {
    lappend other "[$inst getName] ($master)"
  }
}
if {[llength $other]} {
  error "scan.tcl: [llength $other] registers are not sdfxtp, sdfrtp or sdfstp: [lrange $other 0 4]"
}
