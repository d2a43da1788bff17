# ==============================================================================
# cts_post.tcl  SRAM clocks, constraints and repair after the tree
# ==============================================================================

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# Each SRAM clock pin goes on the leaf net of the register that drives the
# port's first address bit, so that the macro is clocked with its interface
# registers and its inputs need no hold repair against a late macro clock.
proc interface_clock_net {iterm} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} { return [$clock_pin getNet] }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set iterm $candidate; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin old_net
  set inst [$block findInst $inst_name]
  set address [$inst findITerm [string map {clk addr} $pin]\[0\]]
  set net [interface_clock_net $address]
  if {$net eq ""} {
    error "cts_post.tcl: no interface register found for $inst_name/$pin"
  }
  [$inst findITerm $pin] connect $net
  puts "cts_post: $inst_name/$pin on [$net getName]"
}

# ==============================================================================
# Tap padding
# ==============================================================================

# Taps nearer the pin are early by the trunk delay that they are spared, and
# gated trees differ in depth. Each register tap and each clock gate gets
# clkbuf_16 stages ahead of it until the arrival at its registers, midway
# between earliest and latest at the slow corner, is within half a stage of
# the latest of its clock.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
set ::pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::pad_stage  0.21
set ::pad_count  0

# The register tap or the clock gate above a clock pin
proc balance_point {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[lsearch -exact $::tap_nets [$net getName]] >= 0} { return [list tap [$net getName]] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return [list gate [$inst getName]] }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# {clock {point midpoint}}, with the clock taken from the tap's name or from
# the tap above the gate
proc point_latencies {} {
  sta::worst_slack_cmd max
  set spans {}
  foreach pin [sta::all_registers -clock_pins] {
    set point [balance_point [sta::sta_to_db_pin $pin]]
    if {$point eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict lappend spans $point [expr {[$path arrival] * 1e9}]
  }
  set points {}
  dict for {point values} $spans {
    lassign $point kind name
    if {$kind eq "gate"} {
      set above [balance_point [[[ord::get_db_block] findInst $name] findITerm CLK]]
      set clock [lindex [split [lindex $above 1] _] 0]_[lindex [split [lindex $above 1] _] 1]
    } else {
      set clock [lindex [split $name _] 0]_[lindex [split $name _] 1]
    }
    dict set points $clock $point [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  }
  return $points
}

proc pad_point {point stages} {
  set block [ord::get_db_block]
  lassign $point kind name
  if {$kind eq "gate"} {
    set inst  [$block findInst $name]
    set input [$inst findITerm CLK]
  } else {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    set input [$inst findITerm A]
  }
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad [odb::dbInst_create $block $::pad_master "clock_pad_[incr ::pad_count]"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "[$pad getName]_out"]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
  }
  $input disconnect
  $input connect $net
}

foreach round {1 2 3} {
  estimate_parasitics -placement
  dict for {clock points} [point_latencies] {
    set latest [tcl::mathfunc::max {*}[dict values $points]]
    dict for {point midpoint} $points {
      set stages [expr {int(floor(($latest - $midpoint) / $::pad_stage + 0.5))}]
      puts [format "cts_post: round %d %-8s %-44s %.3f ns, latest %.3f, %d stages" $round $clock $point $midpoint $latest $stages]
      if {$stages > 0} { pad_point $point $stages }
    }
  }
  global_connect
  detailed_placement
}

# ==============================================================================
# Constraints after the tree
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again with the tree in place.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement

# ==============================================================================
# Repair at the slow and fast corners
# ==============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
