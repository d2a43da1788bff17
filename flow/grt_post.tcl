# ==============================================================================
# grt_post.tcl  Timing and antenna repair after global route
# ==============================================================================

# repair_design re-estimates every net it touches by routing it again, and
# with global-route parasitics it took 39 minutes here. The parasitics of
# the global routes are therefore written and read back as fixed values,
# and the nets that the repair changes are estimated from placement.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_$corner.spef
}
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas are repaired after detailed routing (MAX_REPAIR_ANTENNAS_ITER_DRT).
# Here the repair's own incremental route allows no overflow and stopped
# the stage (GRT-0232) on the few gcells over the row A write pins that
# global route leaves for detailed routing. The SRAM views carry
# ANTENNAGATEAREA on their inputs (kit_views.tcl), so nets into the macros
# are repaired too.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
