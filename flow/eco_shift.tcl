# ==============================================================================
# eco_shift.tcl  Shift-mode hold repair on the routed database (ECO step 1)
# ==============================================================================

# The flow times the functional mode only, in which the tester holds the
# scan inputs and they carry no hold check. In shift mode they are timed
# against the shift clock, and the first register of a chain can miss hold
# there. This step reads the shift-mode constraints and repairs hold only,
# on parasitics extracted from the detailed routes. The functional repair
# (eco_repair.tcl) and the new routes (eco_route.tcl) follow in sessions of
# their own, since one session holds one mode.

utl::set_metrics_stage "eco_shift__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set sdc $::env(RESULTS_DIR)/5_4_eco_shift.sdc
set channel [open $sdc w]
puts $channel "set ::clock_tree_built 1"
puts $channel "source $::env(PROJECT_DIR)/constraints/shift.sdc"
close $channel
load_design 5_2_drt.odb 5_4_eco_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# ==============================================================================
# Extracted parasitics
# ==============================================================================

# The same rules as the final report. The one extraction stands in at every
# corner, with the corner's cell libraries.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# ==============================================================================
# Hold repair
# ==============================================================================

# The margin is twice the flow's, since the functional repair that follows
# may resize cells on the chains.
set block  [ord::get_db_block]
set before [eco_snapshot $block]
repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -verbose
set changed [eco_changed $block $before]
if {[llength $changed] > 0} {
  eco_legalize $block $before
  set changed [eco_changed $block $before]
}
report_worst_slack -min -digits 3
puts "eco_shift: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $changed] cells added, moved or resized"
eco_record $::env(RESULTS_DIR)/5_4_eco_shift.count [llength $changed]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
