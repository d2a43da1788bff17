# ==============================================================================
# views.tcl  Abstract and netlists of the final block
# ==============================================================================

# Run from the project root as:
#   DATABASE=6_final.odb OUT=build/views openroad -exit this file

source flow/views_load.tcl

set out $::env(OUT)
file mkdir $out
read_final $::env(DATABASE)
set block [ord::get_db_block]

# ==============================================================================
# Abstract
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $out/concentrator.lef.raw

# Antenna areas of the cell pins, from the kit's LEF and the SRAM copies
set antenna [dict create]
set lefs [concat $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            [lsort [glob build/kit/*.lef]]]
foreach lef $lefs {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([\d.]+)} $line -> kind area]} {
      dict set antenna $macro/$pin $kind $area
    }
  }
  close $file
}

# Each input pin gets the gate area behind it and each output the diffusion
# of its driver, so that the top can repair antennas on the nets into the
# block. The abstract writer gives neither.
set areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
  set total 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $antenna $key $kind]} {
      set total [expr {$total + [dict get $antenna $key $kind]}]
    }
  }
  dict set areas [$bterm getName] [list $kind $total]
}

# The top reaches the supply straps on met5 and may route over the rest of
# the block there, so met5 keeps only the straps, which are the supply
# pins. met1 to met4 stay obstructed whole.
set input  [open $out/concentrator.lef.raw]
set output [open $out/concentrator.lef w]
set section ""
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
  } elseif {[regexp {^  END} $line]} {
    set section ""
  }
  if {$section eq "obstruction" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    if {$layer eq "met5"} continue
  }
  if {$section eq "obstruction" && $layer eq "met5" && [regexp {^\s+RECT} $line]} continue
  puts $output $line
  if {$section eq "pin" && [regexp {^\s+USE} $line] && [dict exists $areas $pin]} {
    lassign [dict get $areas $pin] kind total
    if {$total > 0} {
      puts $output [format "    ANTENNA%sAREA %.4f ;" $kind $total]
    }
  }
}
close $input
close $output
file delete $out/concentrator.lef.raw

# ==============================================================================
# Netlists
# ==============================================================================

# Fill, decap and tap cells carry no signal, so the netlist without supply
# pins leaves them out. The one with supply pins keeps every cell.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/concentrator.v
write_verilog -include_pwr_gnd $out/concentrator.pg.v
