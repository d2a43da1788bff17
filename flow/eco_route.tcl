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

# ==============================================================================
# Repair on the new global routes
# ==============================================================================

# The new routes detour a different set of nets from the first ones, most of
# them SRAM nets at the congested pin edges of the macro rows (run 12: 23
# slew and 3 SRAM load misses after an ECO that repaired only before this
# route). Slew and load are therefore repaired again on the parasitics of
# these routes, in the order of the global route stage (grt_post.tcl), with
# the margin of step 2: the repair routes the nets it changes, and the
# incremental route takes the cells that legalization then moves.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/padding.tcl
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_4_eco_grt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_grt_$corner.spef
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_route: $electrical slew and load misses on the new global routes"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_4_eco_grt_before.rpt
set before [eco_snapshot $block]
if {$electrical > 0} {
  repair_design -slew_margin 30 -cap_margin 30 -verbose
}
global_route -start_incremental
if {[llength [eco_changed $block $before]] > 0} {
  eco_legalize $block $before
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
puts "eco_route: [llength [eco_changed $block $before]] cells added, moved or resized on the new global routes"

# Antennas on the new global routes, before detailed routing. The ECO removed
# every diode, and its detailed route began at 841 nets over the ratio with
# three rounds of repair left for it (run 12). The repair may leave
# overflow here, which detailed routing resolves, as in the main global route.
repair_antennas -allow_congestion
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
