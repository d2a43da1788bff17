# ==============================================================================
# check_floorplan.tcl  Floorplan and flow targets on a placed database
# ==============================================================================

# Run as: DATABASE=placed.odb CONFIG=flow/config.mk openroad -exit this file.
# Prints one line per check and exits non-zero when any check fails or when
# a check cannot run.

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

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_setting {text name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(\\S+)" $text -> value]} {
    error "$name is not set in the flow settings"
  }
  return $value
}

proc run_checks {} {
  set config [open $::env(CONFIG)]
  set settings [read $config]
  close $config
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  # ============================================================================
  # Outline
  # ============================================================================

  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  check outline/aspect [expr {abs($aspect - 1.5) <= 0.01 && $width > $height}] \
    [format "%.0f x %.0f um, %.3f:1, long side east-west" $width $height $aspect]

  # The outline frozen at RTL freeze is 3,120 x 2,086 um.
  check outline/frozen [expr {abs($width - 3120.0) < 0.01 && abs($height - 2086.0) < 0.01}] \
    [format "%.2f x %.2f um, %.0f um2" $width $height [expr {$width * $height}]]

  # The core snaps to the site (0.46 um) and row (2.72 um) grid.
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                   [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
  set inside 1
  foreach inset $insets {
    if {$inset < 10.0 || $inset >= 10.0 + $row_height} { set inside 0 }
  }
  check outline/core_inset $inside [format "west %.2f, south %.2f, east %.2f, north %.2f um" {*}$insets]

  # ============================================================================
  # Utilization
  # ============================================================================

  # Standard cells, taps and macros over the core; fill and decap left out.
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match *decap* [$master getName]] \
        || [string match *__fill_* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  check utilization [expr {abs($utilization - 45.0) <= 3.0}] \
    [format "%.1f%% of %.0f um2 (target 45%% +/- 3)" $utilization $core_area]

  # ============================================================================
  # Macros
  # ============================================================================

  set expected {}
  for {set port 0} {$port < 8} {incr port} {
    dict set expected [list sky130_sram_1kbyte_1rw1r_32x256_8 u_input_buffer_$port] [expr {$port < 4 ? "MX" : "R0"}]
  }
  dict set expected {sky130_sram_2kbyte_1rw1r_32x512_8 u_bank_0} MX
  dict set expected {sky130_sram_2kbyte_1rw1r_32x512_8 u_bank_1} MX

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [string map {\\ {}} [$inst getName]]
    set key ""
    dict for {candidate orientation} $expected {
      lassign $candidate master word
      if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${word}(\[./\]|$)" $name]} {
        set key $candidate
      }
    }
    if {$key eq ""} {
      check macro/$name 0 "unexpected macro [[$inst getMaster] getName]"
      continue
    }
    dict set macros $key $inst
  }

  dict for {key orientation} $expected {
    set label [lindex $key 1]
    if {![dict exists $macros $key]} {
      check macro/$label 0 "not found"
      continue
    }
    set inst [dict get $macros $key]
    set box  [$inst getBBox]
    check macro/$label/orientation [expr {[$inst getOrient] eq $orientation}] \
      "[$inst getOrient], expected $orientation"
    check macro/$label/status [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]

    set gaps [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] \
                   [um [expr {[$core xMax] - [$box xMax]}]] [um [expr {[$core yMax] - [$box yMax]}]]]
    check macro/$label/core_gap [expr {[tcl::mathfunc::min {*}$gaps] >= 14.0}] \
      [format "%.1f um to the nearest core edge (at least 14)" [tcl::mathfunc::min {*}$gaps]]

    set top [um [$box yMax]]
    set offset [expr {fmod($top, 6.9)}]
    check macro/$label/top_edge [expr {abs($offset - 6.7) < 0.01}] \
      [format "top at %.3f um, %.3f um below a multiple of 6.9 (0.2 expected)" $top [expr {6.9 - $offset}]]

    set halo [$inst getHalo]
    set halo_width [expr {$halo eq "NULL" ? 0.0 : [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]}]
    check macro/$label/halo [expr {$halo_width >= 10.0}] [format "%.1f um" $halo_width]
  }

  # Macro overlaps
  set placed [dict values $macros]
  set overlaps {}
  for {set i 0} {$i < [llength $placed]} {incr i} {
    set one [[lindex $placed $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
      set two [[lindex $placed $j] getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
          [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        lappend overlaps "[[lindex $placed $i] getName] [[lindex $placed $j] getName]"
      }
    }
  }
  check macro/overlaps [expr {[llength $overlaps] == 0}] \
    [expr {[llength $overlaps] ? [join $overlaps ", "] : "none among [llength $placed] macros"}]

  # ============================================================================
  # Keep-outs
  # ============================================================================

  # Every channel between two macros of a row, or between the banks, lies
  # under a soft blockage.
  set soft {}
  set hard 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { incr hard }
  }
  set pairs {}
  for {set column 0} {$column < 3} {incr column} {
    lappend pairs [list u_input_buffer_$column u_input_buffer_[expr {$column + 1}]]
    lappend pairs [list u_input_buffer_[expr {$column + 4}] u_input_buffer_[expr {$column + 5}]]
  }
  lappend pairs {u_bank_0 u_bank_1}
  foreach pair $pairs {
    lassign $pair west east
    set west_inst ""
    set east_inst ""
    dict for {key inst} $macros {
      if {[lindex $key 1] eq $west} { set west_inst $inst }
      if {[lindex $key 1] eq $east} { set east_inst $inst }
    }
    if {$west_inst eq "" || $east_inst eq ""} {
      check keepout/channel/$west 0 "macros missing"
      continue
    }
    set x1 [[$west_inst getBBox] xMax]
    set x2 [[$east_inst getBBox] xMin]
    set y1 [[$west_inst getBBox] yMin]
    set y2 [[$west_inst getBBox] yMax]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} { set covered 1 }
    }
    check keepout/channel/$west [expr {$covered && $x2 - $x1 > 0}] \
      [format "%.1f um channel to %s, soft blockage %s" [um [expr {$x2 - $x1}]] $east [expr {$covered ? "present" : "missing"}]]
  }

  # Every clocked cell and SRAM clock pin lies within 4.1 mm (Manhattan) of
  # the westmost clock pin; the hard blockage in the north-east corner keeps
  # the cells there.
  set pin_x {}
  foreach port {clk_core clk_bc clk_tx clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      check keepout/clock_reach 0 "clock pin $port not placed"
      return
    }
    lappend pin_x [um [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
  }
  set origin_x [tcl::mathfunc::min {*}$pin_x]
  set farthest 0.0
  set far_name ""
  set clocked 0
  foreach inst [$block getInsts] {
    set is_clocked 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CLK_N clk0 clk1 GATE_N}} { set is_clocked 1 }
    }
    if {!$is_clocked} continue
    incr clocked

    # A macro is judged by its clock pins, a cell by its outline.
    set boxes [list [$inst getBBox]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set boxes {}
      foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { lappend boxes [$iterm getBBox] }
      }
    }
    foreach box $boxes {
      set reach [expr {abs([um [$box xMax]] - $origin_x) + [um [$box yMax]]}]
      if {$reach > $farthest} {
        set farthest $reach
        set far_name [$inst getName]
      }
    }
  }
  check keepout/clock_reach [expr {$hard > 0 && $farthest <= 4100.0}] \
    [format "%d clocked cells, farthest %.0f um (%s), %d hard blockages" $clocked $farthest $far_name $hard]

  # ============================================================================
  # Pins
  # ============================================================================

  set bank_bottom ""
  set bank_top ""
  dict for {key inst} $macros {
    if {[string match u_bank_* [lindex $key 1]]} {
      set bottom [um [[$inst getBBox] yMin]]
      set top    [um [[$inst getBBox] yMax]]
      if {$bank_bottom eq "" || $bottom < $bank_bottom} { set bank_bottom $bottom }
      if {$bank_top eq "" || $top > $bank_top} { set bank_top $top }
    }
  }
  set buffer_span {}
  dict for {key inst} $macros {
    if {[regexp {u_input_buffer_(\d)} [lindex $key 1] -> port]} {
      dict set buffer_span $port [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
  }

  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach pin $pins {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
      check supply/$name/pins [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "met5"}] \
        "[llength $pins] pins on [lsort -unique $layers]"
      continue
    }
    if {![llength $pins]} {
      lappend misplaced "$name (not placed)"
      continue
    }
    incr count
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [expr {$y >= $height - 1 ? "north" : $y <= 1 ? "south" : $x >= $width - 1 ? "east" : $x <= 1 ? "west" : "inside"}]
    set good [expr {$layer in {met2 met3 met4}}]
    if {[regexp {^tdc_(data|valid)\[(\d+)\]$} $name -> kind index]} {
      set port [expr {$kind eq "data" ? $index / 32 : $index}]
      lassign [dict get $buffer_span $port] west east
      set good [expr {$good && $edge eq "north" && $x >= $west && $x <= $east}]
    } elseif {[string match tx_* $name]} {
      set good [expr {$good && $edge eq "east" && $y < $bank_bottom}]
    } elseif {[string match link_* $name]} {
      set good [expr {$good && $edge eq "east" && $y > $bank_top && $y < $height / 2 + 100}]
    } elseif {[regexp {^(clk|rst)_} $name]} {
      set good [expr {$good && $edge eq "south" && $x <= 150}]
    } elseif {[string match reg_* $name] || $name eq "busy"} {
      set good [expr {$good && $edge eq "south"}]
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
      set good [expr {$good && $edge eq "west" && $y <= $height / 2}]
    } else {
      set good 0
    }
    if {!$good} {
      lappend misplaced [format "%s (%s, %s at %.1f %.1f)" $name $edge $layer $x $y]
    }
  }
  check pins/sides [expr {[llength $misplaced] == 0}] \
    "[expr {$count - [llength $misplaced]}] of $count signal pins on their edge and layer [lrange $misplaced 0 4]"

  # ============================================================================
  # Layers and supplies
  # ============================================================================

  set min_layer [flow_setting $settings MIN_ROUTING_LAYER]
  set max_layer [flow_setting $settings MAX_ROUTING_LAYER]
  check layers/signal [expr {$min_layer eq "met1" && $max_layer eq "met4"}] \
    "MIN_ROUTING_LAYER $min_layer, MAX_ROUTING_LAYER $max_layer (met1 to met4)"

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set layers [lsort -unique $layers]
    check supply/[$net getName]/straps [expr {"met5" in $layers && "met4" in $layers && "met1" in $layers}] \
      "special wires on $layers"
    set connected [expr {![catch {check_power_grid -net [$net getName]} message]}]
    check supply/[$net getName]/connected $connected [expr {$connected ? "check_power_grid clean" : $message}]
  }

  # ============================================================================
  # Scan
  # ============================================================================

  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(df|edf)} $master]} { incr scan }
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} { lappend plain [$inst getName] }
  }
  check scan/registers [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan registers, [llength $plain] without scan [lrange $plain 0 2]"
}

if {[catch run_checks message]} {
  puts "FAIL  check_floorplan  could not run: $message"
  exit 2
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
