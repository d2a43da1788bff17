# ==============================================================================
# grt_post.tcl  Timing and antenna repair after global route
# ==============================================================================

# repair_design is left to the ECO on the routed database (eco_repair.tcl).
# With global-route parasitics it took 39 minutes here, and with extracted
# ones on the routed database 10 seconds.
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The SRAM views carry ANTENNAGATEAREA on their inputs (kit_views.tcl), so
# nets into the macros are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
