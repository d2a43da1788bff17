# ==============================================================================
# eco_route.tcl  New global routes for the repaired database (ECO step 3)
# ==============================================================================

# Detailed routing of only the touched nets stopped in its first pass with
# straight-line wires on untouched neighbours (DRT-1010). Every signal wire
# is therefore removed, and the block is routed again, globally here and in
# detail by eco_detail.tcl, on the placement that steps 1 and 2 repaired.

utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set changed [expr {[eco_read $::env(RESULTS_DIR)/5_4_eco_shift.count] + [eco_read $::env(RESULTS_DIR)/5_4_eco_func.count]}]
if {$changed == 0} {
  puts "eco_route: nothing repaired, the detailed routes stand"
  exit
}
load_design 5_4_eco_func.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/grt_pre.tcl

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}

# The diodes of the first detailed route suit its wires only, and the
# antenna repair adds none to a net that has one (GRT-0243).
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "eco_route: $changed cells added, moved or resized; $removed signal wires and $diodes diodes removed"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Slew and load once more, on the parasitics of these global routes, which
# the detailed route follows. Step 2 repairs on the first detailed routes,
# and in run 14 two nets that it had left within its margin came out of
# this new route 40 to 50% slower (place20991: 0.523 ns on the first routes,
# 0.772 ns at sign-off; runs/14-clock-layers.rst, section 3). A trial of
# this repair on run 12's database, 30% margin, made the SRAM loads worse,
# since the gcell row at the macros' north edges then had no vertical
# capacity and the router detoured the row B read nets (runs/13-eco.rst);
# the floorplan has removed that row's blockage since run 14. The repair
# takes the flow's margins; only the cells that it adds or resizes move, and
# their nets are routed again globally.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
set before_route_repair [eco_snapshot $block]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
if {[llength [eco_changed $block $before_route_repair]]} {
  global_route -start_incremental
  eco_legalize $block $before_route_repair
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
}
set route_repaired [eco_changed $block $before_route_repair]
puts "eco_route: [expr {[llength [$block getInsts]] - [dict size $before_route_repair]}] cells added and [llength $route_repaired] added, moved or resized on the new global routes"

# Antennas on the new global routes, before detailed routing. The ECO removed
# every diode, and its detailed route began at 841 nets over the ratio with
# three rounds of repair left for it (run 12); with this repair it began at
# 195. The repair may leave overflow here, which detailed routing resolves,
# as in the main global route. The margin also protects nets within 20% of
# the ratio, since the detailed routes differ from the global ones.
repair_antennas -allow_congestion -ratio_margin 20

# Slew and load again with the diodes in place. The repair above ran before
# the antenna repair, whose diodes load the nets that it protects: in the
# trial of this step on run 15's database (run 16a), the one pin over the
# slew limit at sign-off was din0[18] of input buffer 5, 0.773 ns against
# 0.75 ns, at the end of a 730 um route around the macro to its south edge
# that carried 22 diodes. The nets that this repair changes are routed
# again, and their antennas repaired again.
#
# The antenna repair also routes again each net that it gives a diode, and
# that route may detour. In run 17 the last one took dout1[25] of input
# buffer 7 from a 57 um met3 run along the macro's north edge to about
# 250 um up, across and back on met4, met1 and met2, and nothing repaired
# it after: 48.24 fF at sign-off against the SRAM output's 27.56 fF, and 17
# pins over the 0.75 ns slew limit behind it. So the repair, the route and
# the antenna repair go round until the repair changes nothing, at most
# four times, and the step says so if the last round still changed cells.
set diode_rounds 0
set diode_changed 0
while {$diode_rounds < 4} {
  incr diode_rounds
  estimate_parasitics -global_routing
  set before_diode_repair [eco_snapshot $block]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  set diode_changed [llength [eco_changed $block $before_diode_repair]]
  puts "eco_route: round $diode_rounds with the diodes in place: $diode_changed cells added, moved or resized"
  if {$diode_changed == 0} break
  global_route -start_incremental
  eco_legalize $block $before_diode_repair
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_diodes_$diode_rounds.rpt
  repair_antennas -allow_congestion -ratio_margin 20
}
if {$diode_changed} {
  puts "eco_route: WARNING the repair still changed $diode_changed cells in round $diode_rounds, after the last antenna repair"
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# Distribution nets back on met3 and met4, and detoured ones straightened
# (clock_layers.tcl), after the antenna repair, which routes the nets that
# it changes again.
source $::env(FLOW_DIR)/clock_layers.tcl
clock_layers_lift
clock_guides_straighten
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
