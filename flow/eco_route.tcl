# ==============================================================================
# eco_route.tcl  New routes for the repaired database (ECO step 3)
# ==============================================================================

# Detailed routing of only the touched nets stopped in its first pass with
# straight-line wires on untouched neighbours (DRT-1010). Every signal wire
# is therefore removed, and the block is routed again, globally and in
# detail, on the placement that steps 1 and 2 repaired. With nothing
# repaired the routed database goes on as it is.

utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set changed [expr {[eco_read $::env(RESULTS_DIR)/5_4_eco_func.count] + [eco_read $::env(RESULTS_DIR)/5_4_eco_shift.count]}]
load_design 5_4_eco_func.odb 5_1_grt.sdc
if {$changed == 0} {
  puts "eco_route: nothing repaired, the detailed routes stand"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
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
puts "eco_route: $changed cells added, moved or resized; $removed signal wires removed"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The detailed route and its antenna rounds as the flow's own stage runs them
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
