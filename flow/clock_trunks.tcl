# ==============================================================================
# clock_trunks.tcl  Planned clock trunks ahead of the tree builder
# ==============================================================================

# Each clock gets a trunk of clkbuf_16 from its pin on the south edge to one
# tap in each cell of a grid over its sinks. The tree builder then runs below
# the register taps and the clock gates only. A tap that feeds clock gates
# drives them unbuffered, which spares the gated trees a level. SRAM clock
# pins are taken off the tree here and hung on the leaf net of their
# interface registers once the tree is built (cts_post.tcl).

set ::trunk_block  [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Geometry (um)
set ::trunk_spacing 1100.0
set ::leaf_width    700.0
set ::leaf_height   500.0
set south_lane       30.0
set min_clone_sinks  40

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
  $inst setLocation [trunk_dbu [expr {$x - 0.5 * [trunk_microns [$::trunk_master getWidth]]}]] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [trunk_net ${name}_out]
  [$inst findITerm X] connect $output
  lappend ::trunk_buffers $inst
  return $output
}

# Taps at the centroids of the registers in each cell of a grid over the
# clock's sinks, as {x y net cell}.
proc trunk_taps {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $x_min) / $::leaf_width)))}]
  set rows    [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - $y_min) / $::leaf_height)))}]
  set cells {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set column [expr {min($columns - 1, int(($x - $x_min) / $::leaf_width))}]
    set row    [expr {min($rows - 1, int(($y - $y_min) / $::leaf_height))}]
    set kind   [expr {[is_clock_gate [$iterm getInst]] ? "gates" : "registers"}]
    dict lappend cells [list $column $row $kind] $sink
  }
  set taps {}
  dict for {cell members} $cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend taps [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $cell $members]
  }
  return $taps
}

# A comb: the spine runs east along the south lane and a branch runs north in
# each tap column, so that every tap is reached over about its Manhattan
# distance from the pin. Taps nearer the pin are padded to the latest one
# once the tree is built (cts_post.tcl).
proc trunk_comb {clock input pin_x lane_y taps} {
  set columns {}
  foreach tap $taps {
    dict lappend columns [lindex $tap 2 0] $tap
  }
  set branches {}
  dict for {column members} $columns {
    set sum_x 0.0
    foreach member $members { set sum_x [expr {$sum_x + [lindex $member 0]}] }
    lappend branches [list [expr {$sum_x / [llength $members]}] [lsort -real -index 1 $members]]
  }
  set branches [lsort -real -index 0 $branches]

  # Spine
  set leaves {}
  set net $input
  set x $pin_x
  set stage 0
  foreach branch $branches {
    lassign $branch branch_x members
    set branch_x [passage_x $branch_x $lane_y [lindex $members end 1]]
    while {$branch_x - $x > $::trunk_spacing} {
      set x [expr {$x + $::trunk_spacing}]
      set net [trunk_buffer ${clock}_spine_[incr stage] $net $x $lane_y]
    }
    set column [lindex $members 0 2 0]
    set branch_net [trunk_buffer ${clock}_branch_${column}_0 $net $branch_x $lane_y]

    # Branch
    set y $lane_y
    set level 0
    foreach tap $members {
      lassign $tap tap_x tap_y cell sinks
      while {$tap_y - $y > $::trunk_spacing} {
        set y [expr {$y + $::trunk_spacing}]
        set branch_net [trunk_buffer ${clock}_branch_${column}_[incr level] $branch_net $branch_x $y]
      }
      set tap_net [trunk_buffer ${clock}_tap_[join $cell _] $branch_net $tap_x $tap_y]
      lappend leaves [list $tap_x $tap_y $tap_net $sinks [lindex $cell 2]]
      lappend ::tap_nets [$tap_net getName]
    }
  }
  return $leaves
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

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [trunk_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [trunk_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_sram {inst} {
  return [string match sky130_sram_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# Removes buffers left without loads, from the leaves up.
proc trunk_prune {} {
  set pruned 1
  while {$pruned} {
    set pruned 0
    set kept {}
    foreach inst $::trunk_buffers {
      set output [[$inst findITerm X] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr pruned
      } else {
        lappend kept $inst
      }
    }
    set ::trunk_buffers $kept
  }
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

set ::sram_clock_pins {}
foreach inst [$::trunk_block getInsts] {
  if {![is_sram $inst]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock_trunks: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ==============================================================================
# Trunks and taps
# ==============================================================================

set ::trunk_buffers {}
set ::clock_leaves {}
set ::tap_nets {}
set tree_nets {}
foreach clock {clk_core clk_bc clk_tx clk_cfg} {
  set root [[$::trunk_block findBTerm $clock] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_location $iterm] x y
    lappend sinks [list $iterm $x $y]
  }

  # The run from the pin follows the south lane.
  set pin_box [[lindex [[$::trunk_block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [trunk_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set lane_y [expr {[trunk_microns [[$::trunk_block getCoreArea] yMin]] + $south_lane}]
  set net [trunk_buffer ${clock}_trunk_pin $root $pin_x $lane_y]
  set leaves [trunk_comb $clock $net $pin_x $lane_y [trunk_taps $sinks]]

  # Sinks to their taps
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_net members
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    if {[lindex $leaf 4] eq "registers"} { lappend tree_nets [$leaf_net getName] }
  }
  dict set ::clock_leaves $clock $leaves
  puts "clock_trunks: $clock [llength $sinks] sinks on [llength $leaves] taps"
}

# ==============================================================================
# Clock gates
# ==============================================================================

# A gate whose registers spread over several taps is split into one gate per
# tap, each placed among its own registers, so that no gated tree spans the
# die. The copies share the enable and the test enable.
set gates {}
foreach inst [$::trunk_block getInsts] {
  if {[is_clock_gate $inst]} { lappend gates $inst }
}
set ::clock_gate_copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set register_leaves {}
  set gate_leaves {}
  dict for {clock clock_leaves} $::clock_leaves {
    foreach leaf $clock_leaves {
      if {[lindex $leaf 2] eq [[$gate findITerm CLK] getNet]} { set leaves $clock_leaves }
    }
  }
  foreach leaf $leaves {
    if {[lindex $leaf 4] eq "gates"} { lappend gate_leaves $leaf } else { lappend register_leaves $leaf }
  }
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_location $iterm] x y
    dict lappend groups [lindex [nearest_leaf $register_leaves $x $y] 2] [list $iterm $x $y]
  }

  # The largest group stays on the gate itself, which moves among its
  # registers.
  set largest ""
  dict for {key members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} { set largest $key }
  }
  if {$largest ne ""} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member [dict get $groups $largest] {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength [dict get $groups $largest]]
    $gate setLocation [trunk_dbu [expr {$sum_x / $count}]] [trunk_dbu [expr {$sum_y / $count}]]
    $gate setPlacementStatus PLACED
  }
  set index 0
  dict for {key members} $groups {
    if {[llength $members] < $min_clone_sinks || $key eq $largest} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set name "[$gate getName]_copy_[incr index]"
    set copy [odb::dbInst_create $::trunk_block [$gate getMaster] $name]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex [nearest_leaf $gate_leaves $centre_x $centre_y] 2]
    set copy_net [trunk_net ${name}_gclk]
    [$copy findITerm GCLK] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [trunk_dbu $centre_x] [trunk_dbu $centre_y]
    $copy setPlacementStatus PLACED
    lappend tree_nets [$copy_net getName]
    incr ::clock_gate_copies
  }
  lappend tree_nets [$gated getName]
}
puts "clock_trunks: [llength $gates] clock gates, $::clock_gate_copies copies added"

trunk_prune
global_connect
detailed_placement
foreach inst $::trunk_buffers {
  $inst setPlacementStatus FIRM
}
puts "clock_trunks: [llength $::trunk_buffers] trunk buffers, [llength $tree_nets] nets for the tree builder"

# ==============================================================================
# Tree builder below the taps
# ==============================================================================

set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 -repair_clock_nets \
                       -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
