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

# Taps nearer the pin are early by the trunk delay that they are spared. Each
# tap gets clkbuf_16 stages ahead of it until its registers' arrival midway between
# earliest and latest at the slow corner is within half a stage of the latest tap of its clock.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
set ::pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::pad_stage  0.30
set ::pad_count  0

proc tap_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[lsearch -exact $::tap_nets [$net getName]] >= 0} { return [$net getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set iterm [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc tap_latencies {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set tap [tap_of [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
    if {$tap eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict lappend sums $tap [expr {[$path arrival] * 1e9}]
  }
  set means {}
  dict for {tap values} $sums {
    dict set means $tap [expr {[tcl::mathfunc::max {*}$values] / 2 + [tcl::mathfunc::min {*}$values] / 2}]
  }
  return $means
}

proc pad_tap {tap_net stages} {
  set block [ord::get_db_block]
  foreach iterm [[$block findNet $tap_net] getITerms] {
    if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
  }
  set input [$tap findITerm A]
  set net [$input getNet]
  lassign [$tap getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad [odb::dbInst_create $block $::pad_master "[$tap getName]_pad_[incr ::pad_count]"]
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

foreach round {1 2} {
  estimate_parasitics -placement
  set means [tap_latencies]
  foreach clock {clk_core clk_bc clk_tx clk_cfg} {
    set latest 0.0
    dict for {tap mean} $means {
      if {[string match ${clock}_tap_* $tap]} { set latest [expr {max($latest, $mean)}] }
    }
    dict for {tap mean} $means {
      if {![string match ${clock}_tap_* $tap]} continue
      set stages [expr {int(floor(($latest - $mean) / $::pad_stage + 0.5))}]
      puts [format "cts_post: round %d %-28s %.3f ns, latest %.3f, %d stages" $round $tap $mean $latest $stages]
      if {$stages > 0} { pad_tap $tap $stages }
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
