# ==============================================================================
# eco_detail.tcl  Detailed route of the repaired database (ECO step 4)
# ==============================================================================

# A session of its own, as the flow's detailed route stage: in the session
# of the global route, the antenna repair's reroute left the guides marked
# congested and the next detailed route stopped (DRT-0352).

utl::set_metrics_stage "eco_detail__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set changed [expr {[eco_read $::env(RESULTS_DIR)/5_4_eco_shift.count] + [eco_read $::env(RESULTS_DIR)/5_4_eco_func.count]}]
if {$changed == 0} {
  load_design 5_4_eco_func.odb 5_1_grt.sdc
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
load_design 5_4_eco_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments
# The flow's number of rounds, and up to three more while each round still
# lowers the count of violating nets (run 12 went 841, 49, 3, 1 and stopped
# with one net left after the third round). Each round's reroute moves
# wires on nets next to the repaired ones, and a trial on run 12's database
# went 195, 15, 3, 2 and then 3, with the new nets just over the ratio. The
# repair therefore also protects nets within 20% of the ratio.
set rounds 0
set violations [check_antennas]
while {$violations && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) + 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$arguments
  incr rounds
  set previous $violations
  set violations [check_antennas]
  puts "eco_detail: round $rounds of antenna repair, $previous nets before and $violations after"
  if {$rounds >= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && $violations >= $previous} break
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco_detail: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
