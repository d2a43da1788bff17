# ==============================================================================
# check_utilization.tcl  Cell area and utilization of a routed database
# ==============================================================================

# Run as: DATABASE=final.odb openroad -exit this file. Prints the area by
# kind, the utilization over the core with fill and decap left out, and the
# core and die outline that 45% gives in a 1.5:1 rectangle with the same
# 10 um margin. Exits non-zero when the utilization is more than 3 points off
# 45% or when the check cannot run.

set target 45.0
set aspect 1.5
set margin 10.0

proc um2 {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK"} { return macros }
  if {[$master getType] eq "CORE_SPACER" || [string match *__fill_* $name]} { return fill }
  if {[string match *__decap_* $name]} { return decap }
  if {[string match *__tapvpwrvgnd_* $name]} { return taps }
  if {[string match *__diode_* $name]} { return diodes }
  set inst_name [$inst getName]
  if {[regexp {^(clkbuf_|clkload|clk_[a-z]+_(trunk|spine|branch|tap)_)} $inst_name] || [string match *_pad_* $inst_name]} {
    return clock_tree
  }
  if {[regexp {^(hold|rebuffer|split|wire|place|repeater|input|output|max_cap|max_length|fanout)\d*} $inst_name]} {
    return repair
  }
  return logic
}

proc run_checks {} {
  global target aspect margin
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]

  set areas {}
  set counts {}
  foreach inst [$block getInsts] {
    set kind [kind $inst]
    dict incr counts $kind
    set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    dict set areas $kind [expr {$area + [um2 [$inst getMaster]]}]
  }
  foreach kind {logic repair clock_tree diodes taps macros decap fill} {
    if {![dict exists $areas $kind]} { dict set areas $kind 0.0; dict set counts $kind 0 }
    puts [format "INFO  area/%-10s %8d cells %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }

  set cells 0.0
  foreach kind {logic repair clock_tree diodes taps} {
    set cells [expr {$cells + [dict get $areas $kind]}]
  }
  set used [expr {$cells + [dict get $areas macros]}]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "INFO  standard_cell_area %.0f um2 (logic, repair, clock tree, diodes and taps)" $cells]

  # Outline at the target
  set core_needed [expr {$used / ($target / 100.0)}]
  set core_height [expr {sqrt($core_needed / $aspect)}]
  set core_width  [expr {$aspect * $core_height}]
  puts [format "INFO  outline_at_%.0f%%  core %.0f x %.0f um, die %.0f x %.0f um" $target \
          $core_width $core_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

  set passed [expr {abs($utilization - $target) <= 3.0}]
  puts [format "%s  utilization  %.1f%% of %.0f um2 (target %.0f%% +/- 3)" \
          [expr {$passed ? "PASS" : "FAIL"}] $utilization $core_area $target]
  return $passed
}

if {[catch {run_checks} passed]} {
  puts "FAIL  check_utilization  could not run: $passed"
  exit 1
}
exit [expr {$passed ? 0 : 1}]
