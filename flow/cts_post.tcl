# ==============================================================================
# cts_post.tcl  Padding, constraints and repair after the tree
# ==============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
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
set ::pad_stage  0.22
set ::pad_count  0

# The register tap or the clock gate above a clock pin
proc balance_point {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# The clock pin that a tree pin hangs from
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# {clock {point midpoint}}, with the clock taken from the tap's name or from
# the pin above the gate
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
      set clock [clock_port [[[ord::get_db_block] findInst $name] findITerm CLK]]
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
  set inputs {}
  if {$kind eq "gate"} {
    set inst [$block findInst $name]
    lappend inputs [$inst findITerm CLK]
  } else {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lappend inputs [$inst findITerm A]
      }
    }

    # A tap is an inverter pair, and its pads go ahead of the first
    # inverter, where the clock has its own polarity.
    set first [net_driver [[lindex $inputs 0] getNet]]
    if {[llength $inputs] == 1 && $first ne "" && [string match *_pre [$first getName]]} {
      set inst $first
      set inputs [list [$first findITerm A]]
    }
  }
  set net [[lindex $inputs 0] getNet]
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
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
}

# The target of each clock is fixed in the first round. Later rounds add
# stages only where a point still lies more than half a stage below it, so
# that an overshoot does not raise every other point in turn.
set targets {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set latencies [point_latencies]
  if {$round == 1} {
    dict for {clock points} $latencies {
      set latest ""
      dict for {point midpoint} $points {
        if {$latest eq "" || $midpoint > [lindex $latest 1]} { set latest [list $point $midpoint] }
      }
      dict set targets $clock [lindex $latest 1]
      puts [format "cts_post: %-8s latest %-44s %.3f ns over %d points" $clock [lindex $latest 0] [lindex $latest 1] [dict size $points]]
    }

    # In shift mode all four pins carry clk_scan, and each scan port is
    # judged against the mean arrival over every register. The small trees
    # are therefore padded to within 1.0 ns of the latest clock.
    set overall [tcl::mathfunc::max {*}[dict values $targets]]
    dict for {clock target} $targets {
      if {$target < $overall - 1.0} {
        dict set targets $clock [expr {$overall - 1.0}]
        puts [format "cts_post: %-8s target raised to %.3f ns for shift mode" $clock [expr {$overall - 1.0}]]
      }
    }
  }
  dict for {clock points} $latencies {
    set latest [dict get $targets $clock]
    dict for {point midpoint} $points {
      set stages [expr {int(floor(($latest - $midpoint) / $::pad_stage + 0.5))}]
      if {$stages > 0} {
        puts [format "cts_post: round %d %-8s %-44s %.3f ns, target %.3f, %d stages" $round $clock $point $midpoint $latest $stages]
        pad_point $point $stages
      }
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
