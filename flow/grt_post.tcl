# ==============================================================================
# grt_post.tcl  Antenna repair after global route
# ==============================================================================

# The SRAM views carry ANTENNAGATEAREA on their inputs (kit_views.tcl), so
# nets into the macros are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
