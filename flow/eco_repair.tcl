# ==============================================================================
# eco_repair.tcl  Functional-mode repair on the routed database (ECO step 2)
# ==============================================================================

# Slew, load, setup and hold in the functional mode, on the parasitics that
# step 1 (eco_shift.tcl) extracted from the detailed routes. Nets that step 1
# added are estimated from placement. The new routes (eco_route.tcl) follow.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# ==============================================================================
# Parasitics
# ==============================================================================

estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_4_eco_before.rpt

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_repair: setup [format %.3f [expr {$setup_slack * 1e9}]] ns, hold [format %.3f [expr {$hold_slack * 1e9}]] ns, $electrical slew and load misses"

# ==============================================================================
# Repair
# ==============================================================================

set block  [ord::get_db_block]
set before [eco_snapshot $block]
# Sign-off's extraction read up to 30% more slew than this one on long nets
# with antenna diodes (run 11), so the repair keeps that margin.
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
  repair_design -slew_margin 30 -cap_margin 30 -verbose
  repair_timing_helper
}
set changed [eco_changed $block $before]
if {[llength $changed] > 0} {
  eco_legalize $block $before
  set changed [eco_changed $block $before]
}
puts "eco_repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $changed] cells added, moved or resized"
eco_record $::env(RESULTS_DIR)/5_4_eco_func.count [llength $changed]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
