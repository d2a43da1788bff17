# ==============================================================================
# report_timing.tcl  Slow-corner timing of the placed design
# ==============================================================================

# Run from the project root with RESULTS, REPORTS and MODE set.
set mode    $::env(MODE)
set report  $::env(REPORTS)/3_timing_slow_$mode.rpt
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_db $::env(RESULTS)/3_place.odb
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob build/kit/*.lib]] {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# ==============================================================================
# Slack by path group
# ==============================================================================

proc group_slack {group side} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay}

set channel [open $report w]
puts $channel "Placed database, $mode mode, ss_100C_1v60 (SRAMs: typical view, derated)"
puts $channel "Parasitics estimated from placement, clocks ideal\n"
puts $channel [format "%-14s %-6s %10s %10s %8s %10s" group check "WNS (ns)" "TNS (ns)" failing endpoints]
foreach group $groups {
  foreach side {max min} {
    lassign [group_slack $group $side] worst total failing count
    if {$count == 0} continue
    puts $channel [format "%-14s %-6s %10.3f %10.3f %8d %10d" $group \
                     [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing $count]
  }
}
close $channel

# ==============================================================================
# Worst paths and limits
# ==============================================================================

sta::redirect_file_append_begin $report
foreach group $groups {
  report_checks -path_group [list $group] -path_delay max -group_path_count 3 \
    -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
sta::redirect_file_end

puts "report_timing.tcl: wrote $report"
