# ==============================================================================
# clock_trunks.tcl  Planned clock distribution down to the leaves
# ==============================================================================

set ::trunk_block  [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::first_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set ::light_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
set ::drive_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# Geometry (um) and sizes
set ::node_limit      8
set ::node_span       250.0
set ::node_height     500.0
set ::rib_limit       4
set ::branch_limit    4
set ::passage_limit   8
set ::rib_span        450.0
set ::rib_reach       650.0
set ::leaf_sinks      16
set ::leaf_span       80.0
set ::tap_leaves      6
set ::tap_span        250.0
set ::gate_leaves     2
set ::gate_span       60.0
set south_lane        30.0

proc trunk_dbu {value} {
  return [expr {round($value * [$::trunk_block getDbUnitsPerMicron])}]
}

proc trunk_microns {value} {
  return [expr {double($value) / [$::trunk_block getDbUnitsPerMicron]}]
}

proc trunk_net {name} {
  set net [odb::dbNet_create $::trunk_block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name input x y} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [trunk_net ${name}_out]
  [$inst findITerm X] connect $output
  lappend ::trunk_buffers $inst
  return $output
}

# A driver of the distribution is a clkinv_8 into a clkinv_16 beside it.
# OpenSTA gives paralleled buffers each the whole load, so one strong stage
# is the only way to a lower output slew, and the pair keeps the polarity.
# Drivers that hang on a shared net in numbers start with a clkinv_4, which
# halves their load on that net.
proc trunk_driver {name input x y {first_master ""}} {
  if {$first_master eq ""} { set first_master $::first_master }
  set first [odb::dbInst_create $::trunk_block $first_master ${name}_pre]
  $first setLocation [trunk_dbu $x] [trunk_dbu $y]
  $first setPlacementStatus PLACED
  [$first findITerm A] connect $input
  set inner [trunk_net ${name}_pre_out]
  [$first findITerm Y] connect $inner
  set drive [odb::dbInst_create $::trunk_block $::drive_master $name]
  $drive setLocation [trunk_dbu [expr {$x + [trunk_microns [$first_master getWidth]]}]] [trunk_dbu $y]
  $drive setPlacementStatus PLACED
  [$drive findITerm A] connect $inner
  set output [trunk_net ${name}_out]
  [$drive findITerm Y] connect $output
  lappend ::trunk_buffers $first $drive
  return $output
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[is_sram [$iterm getInst]]} { set box [$iterm getBBox] }
  return [list [trunk_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [trunk_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Splits {payload x y} items into compact groups of at most limit items and
# at most span um of half perimeter, by cutting the longer side at the count
# that keeps the groups even.
proc bisect {items limit span} {
  set count [llength $items]
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} { return [list $items] }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {max(2, int(ceil(double($count) / $limit)))}]
  set first  [expr {int(ceil($groups / 2.0))}]
  set split  [expr {max(1, min($count - 1, int(round(double($count) * $first / $groups))))}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $limit $span] \
                 [bisect [lrange $sorted $split end] $limit $span]]
}

# Leaf buffers over groups of sinks, as {net x y}. Each SRAM clock pin gets
# a leaf of its own beside the pin.
proc leaf_buffers {prefix sinks} {
  set registers {}
  set groups {}
  foreach sink $sinks {
    if {[is_sram [[lindex $sink 0] getInst]]} {
      lappend groups [list $sink]
    } else {
      lappend registers $sink
    }
  }
  if {[llength $registers]} {
    set groups [concat $groups [bisect $registers $::leaf_sinks $::leaf_span]]
  }
  set leaves {}
  foreach group $groups {
    lassign [centroid $group] x y
    set input [trunk_net ${prefix}_leaf_[incr ::leaf_count]_in]
    set output [trunk_buffer clock_leaf_$::leaf_count $input $x $y]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend leaves [list $input $x $y]
  }
  return $leaves
}

# The leaf inputs of one group join on one net, which is then driven from
# that net's name.
proc join_leaves {group net} {
  foreach leaf $group {
    set old [lindex $leaf 0]
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $old
  }
}

# The SRAMs block met1 to met4, so a branch runs north in the middle of the
# nearest channel between the macros that it would cross.
proc passage_x {x y_low y_high} {
  set blocked {}
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[trunk_microns [$box yMax]] < $y_low || [trunk_microns [$box yMin]] > $y_high} continue
    lappend blocked [list [trunk_microns [$box xMin]] [trunk_microns [$box xMax]]]
  }
  set blocked [lsort -real -index 0 $blocked]
  set inside 0
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set inside 1 }
  }
  if {!$inside} { return $x }
  set core_left [trunk_microns [[$::trunk_block getCoreArea] xMin]]
  set candidates {}
  set previous $core_left
  foreach span $blocked {
    if {[lindex $span 0] > $previous} {
      lappend candidates [expr {($previous + [lindex $span 0]) / 2}]
    }
    set previous [expr {max($previous, [lindex $span 1])}]
  }
  lappend candidates [expr {$previous + 30.0}]
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $x) < abs($best - $x)} { set best $candidate }
  }
  return $best
}

# The free span, between the macros' halos, of the channel that holds x
# from y_low to y_high, at most `reach` um either side of x. A channel's
# branches are spread over it (see the branch loop below).
proc passage_span {x y_low y_high {reach 45.0} {halo 10.0}} {
  set left  [expr {$x - $reach}]
  set right [expr {$x + $reach}]
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[trunk_microns [$box yMax]] + $halo < $y_low || [trunk_microns [$box yMin]] - $halo > $y_high} continue
    set x_min [expr {[trunk_microns [$box xMin]] - $halo}]
    set x_max [expr {[trunk_microns [$box xMax]] + $halo}]
    if {$x_max <= $x && $x_max > $left}  { set left  $x_max }
    if {$x_min >= $x && $x_min < $right} { set right $x_min }
  }
  return [list $left $right]
}

# A rib runs level from its branch to its nodes. Where that line would cross
# a macro, since a node stands in a gap beside a macro row, the rib runs
# instead 20 um beyond the nearer edge of the row, outside its halo. In run
# 13 a rib at y = 935.7 um crossed input buffer 5 to a node in the west gap
# of row B and gave 0.322 ns at ss at its segment's input.
#
# Ribs that would cross one row take that lane in turn, each one gcell
# (6.9 um) further from the row than the one before, over five gcell rows.
# In run 14 eleven ribs started in the lane 20 um below row B, and the
# router took two of them about 230 and 155 um aside on met4 (0.239 ns at
# ss on a 619 um rib, where a neighbour of 638 um that stayed in the lane
# gave 0.202 ns).
set ::rib_lanes [dict create]
set ::lane_pitch 6.9
set ::lane_count 5
proc rib_lane {branch_x group y} {
  set xs [list $branch_x]
  foreach item $group { lappend xs [lindex $item 1] }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set low  ""
  set high ""
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set y_min [trunk_microns [$box yMin]]
    set y_max [trunk_microns [$box yMax]]
    if {$y <= $y_min || $y >= $y_max} continue
    if {$x_high <= [trunk_microns [$box xMin]] || $x_low >= [trunk_microns [$box xMax]]} continue
    set low  [expr {$low  eq "" ? $y_min : min($low, $y_min)}]
    set high [expr {$high eq "" ? $y_max : max($high, $y_max)}]
  }
  if {$low eq ""} { return $y }
  set below [expr {$low - 20.0}]
  set above [expr {$high + 20.0}]
  set side [expr {$y - $below <= $above - $y ? "below" : "above"}]
  set key [format "%.1f_%s" [set $side] $side]
  set turn 0
  if {[dict exists $::rib_lanes $key]} { set turn [dict get $::rib_lanes $key] }
  dict set ::rib_lanes $key [expr {$turn + 1}]
  set offset [expr {($turn % $::lane_count) * $::lane_pitch}]
  return [expr {$side eq "below" ? $below - $offset : $above + $offset}]
}

# Nodes of one band in groups whose span, counted from the branch, stays
# within the rib's reach
proc rib_groups {items branch_x {limit ""}} {
  if {$limit eq ""} { set limit $::rib_limit }
  set groups {}
  foreach group [bisect $items $limit $::rib_span] {
    set xs [list $branch_x]
    set ys {}
    foreach item $group {
      lappend xs [lindex $item 1]
      lappend ys [lindex $item 2]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $::rib_reach && [llength $group] > 1} {
      set groups [concat $groups [rib_groups $group $branch_x [expr {[llength $group] - 1}]]]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Node rows follow the bands between the macro rows. Each boundary lies in
# the middle of a macro row, and a band taller than one node is split evenly.
proc node_rows {} {
  set spans {}
  foreach inst [$::trunk_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend spans [list [trunk_microns [$box yMin]] [trunk_microns [$box yMax]]]
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  set core [$::trunk_block getCoreArea]
  set edges [list [trunk_microns [$core yMin]]]
  foreach span $merged {
    lappend edges [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  }
  lappend edges [trunk_microns [$core yMax]]
  set rows {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set parts [expr {max(1, int(ceil(($high - $low) / $::node_height)))}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend rows [expr {$low + ($high - $low) * ($part + 1) / $parts}]
    }
  }
  return $rows
}

proc is_sram {inst} {
  return [string match sky130_sram_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Removes buffers left without loads, from the leaves up.
proc trunk_prune {} {
  set pruned 1
  while {$pruned} {
    set pruned 0
    set kept {}
    foreach inst $::trunk_buffers {
      set output [[output_iterm $inst] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        [output_iterm $inst] disconnect
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0} {
          set ::trunk_nets [lsearch -all -inline -exact -not $::trunk_nets $output]
          odb::dbNet_destroy $output
        }
        incr pruned
      } else {
        lappend kept $inst
      }
    }
    set ::trunk_buffers $kept
  }
}

# ==============================================================================
# Leaves, taps and clock gates
# ==============================================================================

# Every register sits on a clkbuf_16 leaf of at most 16 sinks within 80 um
# of half perimeter, which keeps its load near 0.1 pF and its slew at tt
# within 150 ps. A tap drives up to six leaves,
# and a clock gate up to two within 60 um, which keeps the gate's output
# slew within 0.22 ns at the slow corner.
set ::trunk_buffers {}
set ::tap_nets {}
set ::leaf_count 0
set ::tap_count 0
set drivers {}
set ::clock_gate_copies 0
foreach clock {clk_core clk_bc clk_tx clk_cfg} {
  set root [[$::trunk_block findBTerm $clock] getNet]
  set registers {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
      continue
    }
    lappend registers [list $iterm {*}[iterm_location $iterm]]
  }

  # Register taps
  set clock_drivers {}
  if {[llength $registers]} {
    foreach group [bisect [leaf_buffers $clock $registers] $::tap_leaves $::tap_span] {
      lassign [centroid $group] x y
      set input [trunk_net ${clock}_tap_[incr ::tap_count]_in]
      set output [trunk_driver ${clock}_tap_$::tap_count $input $x $y $::light_master]
      join_leaves $group $output
      lappend ::tap_nets [$output getName]
      lappend clock_drivers [list $input $x $y]
    }
  }

  # A gate is copied for each group of two leaves and placed among them.
  # The copies share the enable and the test enable.
  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
    set index 0
    foreach group [bisect [leaf_buffers [$gate getName] $sinks] $::gate_leaves $::gate_span] {
      lassign [centroid $group] x y
      if {$index == 0} {
        set copy $gate
        [$gate findITerm GCLK] disconnect
      } else {
        set copy [odb::dbInst_create $::trunk_block [$gate getMaster] "[$gate getName]_copy_$index"]
        foreach pin {GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        incr ::clock_gate_copies
      }
      incr index
      set output [trunk_net "[$copy getName]_gclk"]
      [$copy findITerm GCLK] connect $output
      join_leaves $group $output
      $copy setLocation [trunk_dbu $x] [trunk_dbu $y]
      $copy setPlacementStatus PLACED
      set input [trunk_net "[$copy getName]_clk"]
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect $input
      lappend clock_drivers [list $input $x $y]
    }
  }
  dict set drivers $clock $clock_drivers
  puts "clock_trunks: $clock [llength $registers] registers and [llength $gates] gates on [llength $clock_drivers] taps and gate copies"
}
puts "clock_trunks: $::leaf_count leaves, $::tap_count taps, $::clock_gate_copies gate copies added"

# ==============================================================================
# Nodes, branches and spines
# ==============================================================================

# Each node drives up to eight taps and gates within 250 um of half
# perimeter from their centroid, and node rows follow the bands between the
# macro rows. A rib driver feeds up to four nodes of one band that lie
# within 650 um of the channel where their branch runs north from the south
# lane. Each branch carries up to four ribs, and the spine runs east along
# the lane from the pin.
#
# Distance is driven by single clkinv_16 stages. A pair loses its small
# inverter's delay at every stage, about 0.15 ns, and the polarity is set
# once for each rib instead (below). A stage ends where its load would pass
# 0.55 pF, which aims at the 0.65 ns trunk limit at ss (design
# specification, section 5.4). The builder times no stage, so make
# check-clocks judges the far ends on extracted parasitics. The branch drivers of a channel hang
# on the spine itself unless the channel has more than eight branches, as
# the central one has for clk_core, where passage drivers of eight branches
# each hang on it. Every driver hung on a shared net starts with a clkinv_4.
set ::stage_load  0.55
set ::wire_cap    0.000178
set ::strong_cap  0.041
set ::small_cap   0.011

proc trunk_single {name input x y} {
  set drive [odb::dbInst_create $::trunk_block $::drive_master $name]
  $drive setLocation [trunk_dbu $x] [trunk_dbu $y]
  $drive setPlacementStatus PLACED
  [$drive findITerm A] connect $input
  set output [trunk_net ${name}_out]
  [$drive findITerm Y] connect $output
  lappend ::trunk_buffers $drive
  lappend ::trunk_nets $output
  return $output
}

# A run of single stages along one line, kept as {net inversions
# driver_position pins}. run_reach carries it on to `to`, adding a stage
# wherever the wire from the last driver and the pins on its net would pass
# the load limit with `pins` more, and run_hang adds those pins.
proc run_reach {state to pins prefix axis fixed} {
  lassign $state net inversions from load
  while {($::stage_load - $load - $pins - $::strong_cap) / $::wire_cap < abs($to - $from)} {
    set step [expr {max(20.0, ($::stage_load - $load - $::strong_cap) / $::wire_cap)}]
    set step [expr {min($step, abs($to - $from))}]
    set from [expr {$from + ($to >= $from ? $step : -$step)}]
    set name ${prefix}_[incr ::stage_count]
    if {$axis eq "x"} {
      set net [trunk_single $name $net $from $fixed]
    } else {
      set net [trunk_single $name $net $fixed $from]
    }
    incr inversions
    set load 0.0
  }
  return [list $net $inversions $from $load]
}

proc run_hang {state pins} {
  lassign $state net inversions from load
  return [list $net $inversions $from [expr {$load + $pins}]]
}

set rows [node_rows]
set ::trunk_nets {}
set ::stage_count 0
foreach clock {clk_core clk_bc clk_tx clk_cfg} {
  set clock_drivers [dict get $drivers $clock]
  if {![llength $clock_drivers]} continue
  set cells {}
  set index 0
  foreach group [bisect $clock_drivers $::node_limit $::node_span] {
    lassign [centroid $group] x y
    set row 0
    while {$row < [llength $rows] - 1 && $y > [lindex $rows $row]} { incr row }
    dict set cells [list [incr index] $row] $group
  }

  # Nodes whose channels form a run with gaps under 300 um share a branch,
  # in the channel that clears the macros below the northmost of them.
  set lane_y [expr {[trunk_microns [[$::trunk_block getCoreArea] yMin]] + $south_lane}]
  set nodes {}
  dict for {cell members} $cells {
    lassign [centroid $members] x y
    lappend nodes [list $cell $x $y $members [passage_x $x $lane_y $y]]
  }
  set groups {}
  foreach node [lsort -real -index 4 $nodes] {
    if {[llength $groups] && [lindex $node 4] - [lindex $groups end end 4] < 300.0} {
      lset groups end [concat [lindex $groups end] [list $node]]
    } else {
      lappend groups [list $node]
    }
  }
  set branches {}
  foreach group $groups {
    set top [lindex [lsort -real -index 2 $group] end]
    set sum_x 0.0
    foreach node $group { set sum_x [expr {$sum_x + [lindex $node 4]}] }
    set passage [passage_x [expr {$sum_x / [llength $group]}] $lane_y [lindex $top 2]]
    lappend branches [list $passage [lindex $top 2] [lsort -real -index 2 $group]]
  }

  # Pin driver: a clkinv_8 ahead of the first clkinv_16, since the SDC's
  # buf_4 into a clkinv_16 alone would give 0.23 ns at ss
  set pin_box [[lindex [[$::trunk_block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x  [trunk_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set root   [[$::trunk_block findBTerm $clock] getNet]
  set spine  [trunk_driver ${clock}_trunk_pin $root $pin_x $lane_y]
  lappend ::trunk_nets $spine
  set spine_state [list $spine 2 $pin_x 0.0]
  set rib_index 0
  set branch_count 0
  set ordered [lsort -real -index 0 $branches]
  foreach branch $ordered {
    lassign $branch branch_x top nodes
    set column [expr {int($branch_x)}]
    set beyond [expr {$branch ne [lindex $ordered end]}]

    set bands {}
    foreach node $nodes {
      dict lappend bands [lindex $node 0 1] $node
    }
    set ribs {}
    foreach row [lsort -integer [dict keys $bands]] {
      set items {}
      foreach node [dict get $bands $row] { lappend items [list $node [lindex $node 1] [lindex $node 2]] }
      foreach group [rib_groups $items $branch_x] {
        lassign [centroid $group] rib_x rib_y
        set rib_y [rib_lane $branch_x $group $rib_y]
        set members {}
        foreach item $group { lappend members [lindex $item 0] }
        lappend ribs [list $rib_y $row $members]
      }
    }

    # The branches of one channel are spread evenly over its free width, one
    # column each, those of the next clock half a column aside. Run 17
    # started all 35 branches of the central channel (clk_core and clk_bc)
    # at the passage's x, and the router ran them as one bundle on met4 over
    # their first 700 um: each had a neighbour on both sides for its whole
    # length, its coupling rose to 0.090 of 0.150 pF at ss
    # (clk_core_branch_1194_25_1_out), and 12 of the 16 tree pins over
    # 0.22 ns at sign-off were far ends of those branches.
    set ribs [lsort -real -index 0 $ribs]
    set branch_total [expr {int(ceil(double([llength $ribs]) / $::branch_limit))}]
    set top_rib [expr {[llength $ribs] ? [lindex $ribs end 0] : $lane_y}]
    lassign [passage_span $branch_x $lane_y $top_rib] span_left span_right
    set phase [dict get {clk_core 0.25 clk_bc 0.75 clk_tx 0.5 clk_cfg 0.5} $clock]

    # Spine to the channel, and the channel's drivers hung on it
    set passages [expr {$branch_total > $::passage_limit ? int(ceil(double($branch_total) / $::passage_limit)) : 0}]
    set hung [expr {($passages ? $passages : $branch_total) * $::small_cap}]
    set spine_state [run_reach $spine_state $branch_x $hung ${clock}_spine x $lane_y]
    set spine_state [run_hang $spine_state $hung]
    set feed_net [lindex $spine_state 0]
    set feed_inversions [lindex $spine_state 1]

    # A channel 500 um or more from the last spine driver ends its stage,
    # so that its drivers do not wait on the far end of a stage that runs
    # on past them (trial 1: 0.63 ns at the central channel on a 2,600 um
    # first stage of clk_core)
    if {$beyond && abs($branch_x - [lindex $spine_state 2]) >= 500.0} {
      set name ${clock}_spine_[incr ::stage_count]
      set spine_state [list [trunk_single $name $feed_net $branch_x $lane_y] [expr {$feed_inversions + 1}] $branch_x 0.0]
    }

    set branch_slot 0
    set passage_count 0
    set passage_fed $::passage_limit
    for {set first 0} {$first < [llength $ribs]} {incr first $::branch_limit} {
      set source_net $feed_net
      set inversions $feed_inversions
      if {$passages} {
        if {$passage_fed >= $::passage_limit} {
          set passage_name ${clock}_passage_$column
          if {[incr passage_count] > 1} { append passage_name _$passage_count }
          set passage_net [trunk_driver $passage_name $feed_net $branch_x $lane_y $::light_master]
          lappend ::trunk_nets $passage_net
          set passage_fed 0
        }
        incr passage_fed
        set source_net $passage_net
        incr inversions 2
      }
      set branch_name ${clock}_branch_${column}_[incr branch_count]
      set column_x [expr {$span_left + ($span_right - $span_left) * ($branch_slot + $phase) / max(1, $branch_total)}]
      incr branch_slot
      set branch_net [trunk_driver ${branch_name}_0 $source_net $column_x $lane_y $::light_master]
      lappend ::trunk_nets $branch_net
      set branch_state [list $branch_net [expr {$inversions + 2}] $lane_y 0.0]
      set group_ribs [lrange $ribs $first [expr {$first + $::branch_limit - 1}]]

      # Polarity: the node outputs must carry the clock's own edge. Each rib
      # takes a single clkinv_16 driver and single-stage nodes where the
      # count of inverters is even that way, and otherwise a clkinv_4 ahead
      # of each node driver, never anything below a node.
      foreach rib $group_ribs {
        lassign $rib rib_y row rib_nodes
        set rib_name ${clock}_rib_${column}_[incr rib_index]
        set branch_state [run_reach $branch_state $rib_y $::strong_cap ${branch_name} y $column_x]
        set branch_state [run_hang $branch_state $::strong_cap]
        set rib_in [lindex $branch_state 0]
        set rib_net [trunk_single $rib_name $rib_in $column_x $rib_y]
        set rib_state [list $rib_net [expr {[lindex $branch_state 1] + 1}] $column_x 0.0]

        # A rib to a single node is repeated along its length by load
        if {[llength $rib_nodes] == 1} {
          set node_x [lindex $rib_nodes 0 1]
          set rib_state [run_reach $rib_state $node_x $::strong_cap ${rib_name} x $rib_y]
        }
        set node_single [expr {([lindex $rib_state 1] + 1) % 2 == 0}]
        foreach node $rib_nodes {
          lassign $node cell node_x node_y members
          if {$node_single} {
            set node_net [trunk_single ${clock}_node_[join $cell _] [lindex $rib_state 0] $node_x $node_y]
            set ::trunk_nets [lrange $::trunk_nets 0 end-1]
          } else {
            set node_net [trunk_driver ${clock}_node_[join $cell _] [lindex $rib_state 0] $node_x $node_y $::light_master]
          }
          foreach member $members {
            set input [lindex $member 0]
            foreach iterm [$input getITerms] {
              $iterm disconnect
              $iterm connect $node_net
            }
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
  puts "clock_trunks: $clock [dict size $cells] nodes on [llength $branches] channels"
}

# ==============================================================================
# Placement
# ==============================================================================

trunk_prune
global_connect
detailed_placement
foreach inst $::trunk_buffers {
  if {[string match *_leaf_* [$inst getName]] || [string match *_tap_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
}
puts "clock_trunks: [llength $::trunk_buffers] clock buffers"
