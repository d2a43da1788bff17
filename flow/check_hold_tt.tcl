# ==============================================================================
# check_hold_tt.tcl  Hold slack at the typical corner, nominal RC
# ==============================================================================

# Run from the project root as:
#   DATABASE=final.odb MODE=func [SPEF=tt.spef] openroad -exit this file
# One mode a session. SPEF is sign-off's extraction at the typical corner,
# with rules.openrcx.sky130A.nom.calibre; without it the parasitics are
# estimated with the platform's setRC.tcl. Exits non-zero on any negative
# hold slack or when the check cannot run.

set corner tt_025C_1v80

set failures 0
set passes   0

proc check {name passed detail} {
  global failures passes
  if {$passed} {
    incr passes
    puts "PASS  $name  $detail"
  } else {
    incr failures
    puts "FAIL  $name  $detail"
  }
}

proc run_checks {} {
  global corner
  set mode  $::env(MODE)
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

  # ============================================================================
  # Design, corner and constraints
  # ============================================================================

  suppress_message STA 1212
  suppress_message STA 1010
  read_liberty $cells/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob build/kit/*.lib]] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  # Removal and clock gate enables are hold checks too, as sign-off times them.
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # ============================================================================
  # Parasitics
  # ============================================================================

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    # The reader takes the divider from the SPEF header. Setting the STA
    # divider to it beforehand leaves nets whose names hold an escaped slash
    # without parasitics.
    read_spef $spef
    set parasitics "extracted, from $spef"
  } else {
    # Guides read back from a database give no global route estimate (EST-0005).
    estimate_parasitics -placement
    set parasitics "estimated from placement (setRC.tcl)"
  }
  puts "check_hold_tt  $mode, $corner, parasitics $parasitics"

  # ============================================================================
  # Hold slack
  # ============================================================================

  # Each search frees the paths of the one before.
  set worst [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    error "no hold check in mode $mode"
  }
  set slack    [get_property [lindex $worst 0] slack]
  set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
  set failing 0
  set total   0.0
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$path_slack < 0.0} {
      incr failing
      set total [expr {$total + $path_slack}]
    }
  }
  check hold/$mode/$corner [expr {$slack >= 0.0}] \
    [format "worst %.3f ns at %s, %d endpoints negative, total %.3f ns" \
       $slack $endpoint $failing $total]
}

if {[catch run_checks message]} {
  puts "FAIL  check_hold_tt  could not run: $message"
  exit 2
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0 || $passes == 0}]
