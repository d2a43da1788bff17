# ==============================================================================
# eco_final.tcl  Last repair on the final detailed routes (ECO step 5)
# ==============================================================================

# Steps 1 to 4 repair on the first detailed routes and then route the whole
# block again, so the wires that sign-off reads are not the ones that were
# repaired. In run 19 sign-off read setup at -0.171 ns at ss (func) and 58
# pins over the 0.75 ns slew limit, where the flow's own extraction of the
# same layout read +0.17 ns. This step repairs on the final routes
# themselves, extracted as sign-off extracts them (eco_extract.tcl, one
# session a corner), and routes again only the nets that the repair touches:
# incremental global route around the edits, the touched nets' wires
# removed, then detailed route and antenna repair.

utl::set_metrics_stage "eco_final__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_FINAL_INPUT names a later pass's input (the Makefile repeats the round)
if {[info exists ::env(ECO_FINAL_INPUT)] && $::env(ECO_FINAL_INPUT) ne ""} {
  load_design $::env(ECO_FINAL_INPUT) 5_1_grt.sdc
} else {
  load_design 5_2_eco.odb 5_1_grt.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/grt_pre.tcl

# The flow's corners and the extraction of each (the Makefile writes them)
set corners {slow typ fast}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_8_eco_$corner.spef
}

proc eco_final_report {label} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "eco_final: $label: setup [format %.3f [expr {$setup * 1e9}]] ns, hold [format %.3f [expr {$hold * 1e9}]] ns,\
        $slews slew and $loads load misses"
  report_tns -digits 3
  return [list $setup $hold [expr {$slews + $loads}]]
}

lassign [eco_final_report "before"] setup_slack hold_slack electrical
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_8_eco_final_before.rpt

# ==============================================================================
# Repair
# ==============================================================================

# repair_design judges a net by its own estimate of the wire from the pins'
# placement, not by its route, so a net whose detailed route detours passes
# it: in run 19, din0[13] of input buffer 5 ran about 1,100 um from its
# driver north of the macro to its pin on the south edge, where its global
# route had run 740 um, and read 1.256 ns at ss. Here the
# far loads of each net that the extraction puts over the slew limit (those
# over 90% of the limit) get a buffer halfway between the driver and their
# centre, moved out of any macro and its 10 um halo to the nearest side, and
# both nets are routed again. The slew limit is the 0.75 ns of the SDC.

# The STA pin of a flat name. Brackets in the name stand for themselves
# here, and the match must be the name itself.
proc eco_pin {name} {
  foreach pin [get_pins -quiet $name] {
    if {[get_full_name $pin] eq $name} { return $pin }
  }
  return ""
}

proc eco_slew_split {block report ratio cell} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set nets [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [eco_pin $name]
      if {$pin eq ""} { error "eco_final: pin $name of the slew report not found" }
      set dnet [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$dnet getName] $dnet
    }
  }
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name dnet} $nets {
    set driver ""
    set loads {}
    set sx 0; set sy 0
    foreach iterm [$dnet getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} { set driver [list $x $y]; continue }
      set pin [eco_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $ratio * 0.75} {
        lappend loads $pin
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "eco_final: $name left to repair_design (driver or no far load)"
      continue
    }
    set n [llength $loads]
    set mx [expr {([lindex $driver 0] + $sx / $n) / 2}]
    set my [expr {([lindex $driver 1] + $sy / $n) / 2}]
    # Out of any macro and its 10 um halo, to the nearest side
    set halo [expr {10 * $dbu}]
    foreach box $macros {
      set x0 [expr {[$box xMin] - $halo}]; set x1 [expr {[$box xMax] + $halo}]
      set y0 [expr {[$box yMin] - $halo}]; set y1 [expr {[$box yMax] + $halo}]
      if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} {
        set d [list [expr {$mx - $x0}] x $x0 [expr {$x1 - $mx}] x $x1 [expr {$my - $y0}] y $y0 [expr {$y1 - $my}] y $y1]
        set best [lsort -integer -index 0 -stride 3 $d]
        if {[lindex $best 1] eq "x"} { set mx [lindex $best 2] } else { set my [lindex $best 2] }
      }
    }
    incr count
    set buffer eco_slew_$count
    set made [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net]
    set inst [$block findInst [get_full_name $made]]
    puts "eco_final: $name: $n far loads behind [$inst getName] at [$inst getLocation], driver at $driver"
  }
  return $count
}



# The repaired nets are estimated from placement until they are routed, and
# the margins keep room for their routes: 10% on slew and load, 0.08 ns on
# setup. Hold keeps the flow's margin, for what the setup repair costs it.
set block  [ord::get_db_block]
set before [eco_snapshot $block]
set setup_margin 0.08
global_route -start_incremental
set split 0
if {$electrical > 0} {
  set split [eco_slew_split $block $::env(REPORTS_DIR)/5_8_eco_final_before.rpt 0.9 sky130_fd_sc_hd__buf_8]
  puts "eco_final: $split nets split by a buffer"
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {$setup_slack < $setup_margin * 1e-9} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set changed [eco_changed $block $before]
puts "eco_final: the repair added, moved or resized [llength $changed] cells"

if {[llength $changed] == 0} {
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

eco_legalize $block $before
set changed [eco_changed $block $before]

# Wires to be laid again: every net on a pin of a cell that was added, moved
# or resized, and every net whose stored wire has a point with a wire
# extension. The detailed router misreads a turn into such a point as one
# slanted segment, and stops (DRT-1010, "Unsupported non-orthogonal wire"),
# as it did on untouched nets in the trials on runs 10 and 14: there, all 129
# nets that it named had such a point. Their guides stay, and the router
# lays them again inside them.
set nets {}
foreach name $changed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] 1
  }
}
set touched [dict size $nets]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set nets [$net getName] 1
      break
    }
  }
}
set removed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco_final: [llength $changed] cells changed after legalization; wires removed from $removed nets,\
      $touched of them on changed cells"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_final.rpt

# ==============================================================================
# Distribution nets straightened again
# ==============================================================================

# The antenna repair of step 4 routes again, globally, each net that it
# gives a diode, after the distribution nets had been straightened
# (clock_layers.tcl). In run 19 it took clk_core_rib_1194_59_1_out from a
# 345 um comb at y = 851 um to 1,048 um of wire down to y = 521 um and back,
# and its far end read 0.222 ns at ss against the 0.22 ns clock-path limit.
# Each distribution net whose guides run more than 40 um beyond its comb gets
# the comb again, and its wire is removed, so that the detailed router lays
# it inside the comb; so again after each antenna repair below.
source $::env(FLOW_DIR)/clock_layers.tcl

proc eco_guide_keys {net} {
  set keys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend keys [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $keys]
}

proc eco_clock_straighten {block} {
  set before [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clk_[a-z]+_(trunk_pin|spine|passage|branch|rib|node)(_[0-9]+)*_out$} [$net getName]]} {
      dict set before [$net getName] [eco_guide_keys $net]
    }
  }
  clock_guides_straighten
  set removed {}
  dict for {name keys} $before {
    set net [$block findNet $name]
    if {[eco_guide_keys $net] eq $keys} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend removed $name
  }
  puts "eco_final: [llength $removed] distribution nets straightened and their wires removed: $removed"
  return [llength $removed]
}
eco_clock_straighten $block

# ==============================================================================
# Detailed route and antennas, as in eco_detail.tcl
# ==============================================================================

set arguments [list -output_drc $::env(REPORTS_DIR)/5_8_eco_final_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments
set rounds 0
set violations [check_antennas]
while {$violations && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) + 3} {
  repair_antennas -ratio_margin 20
  eco_clock_straighten $block
  detailed_route {*}$arguments
  incr rounds
  set previous $violations
  set violations [check_antennas]
  puts "eco_final: round $rounds of antenna repair, $previous nets before and $violations after"
  if {$rounds >= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && $violations >= $previous} break
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antennas.log
if {![design_is_routed]} {
  error "eco_final: the design has unrouted nets"
}

# The new nets on placement estimates, the others on the final extraction;
# the sign-off extraction of the new routes follows the fill.
eco_final_report "after"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_8_eco_final_after.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
