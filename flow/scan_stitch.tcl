# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ==============================================================================

# Runs on a globally placed block. Registers are ordered along a serpentine
# in eight stripes from south to north, one chain each. The detailed placement
# that follows legalizes the lockup latches and the scan output gates.

set block         [ord::get_db_block]
set chain_count   8
set band_target   30.0
set latch_master  [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set gate_master   [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set ::scan_port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port that reaches a clock net through the clock gates.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      error "scan_stitch.tcl: clock net [$net getName] reaches no clock port through clock gates"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The output net of a pin, created where the pin is open.
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# A port buffer beside a port, inside the core. buffer_ports ran before the
# chains existed and found the scan ports open or tied, so every scan port
# gets its buffer here, as every other switching port has one.
proc port_buffer {bterm name} {
  set block [$bterm getBlock]
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3000)}]
  set buffer [odb::dbInst_create $block $::scan_port_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__sdf[xrs]tp_} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set register_count [llength $registers]

set domain {}
foreach inst $registers {
  dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage travels with the register that its Q feeds, so
# that it never ends a chain nor feeds a lockup latch, which the crossings
# check of sign-off reads as a second reader of the stage.
set follower {}
foreach inst $registers {
  if {![string match *first_stage* [$inst getName]]} continue
  set readers {}
  foreach iterm [[output_net [$inst findITerm Q]] getITerms] {
    set reader [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $reader]} {
      lappend readers $reader
    }
  }
  if {[llength $readers] != 1 || [dict get $domain [lindex $readers 0]] ne [dict get $domain $inst]} {
    error "scan_stitch.tcl: [$inst getName] feeds [llength $readers] registers of its clock, not one second stage"
  }
  dict set follower $inst [lindex $readers 0]
}

# Units of one register, or a first stage and its second stage
set units {}
set followers [dict values $follower]
foreach inst $registers {
  if {$inst in $followers} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}

# ------------------------------------------------------------------------------
# Stripes
# ------------------------------------------------------------------------------

# Equal lengths within one register. Where a pair would overfill a chain by
# one, the nearest single register to the north takes its place.
set units [lsort -integer -index 1 $units]
set unit_count [llength $units]
set taken {}
set next 0
set stripes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$register_count / $chain_count + ($chain < $register_count % $chain_count)}]
  set stripe {}
  set filled 0
  while {$filled < $length} {
    while {[dict exists $taken $next]} {
      incr next
    }
    set at $next
    if {$filled == $length - 1} {
      while {$at < $unit_count && ([dict exists $taken $at] || [llength [lindex $units $at 2]] > 1)} {
        incr at
      }
      if {$at == $unit_count} {
        error "scan_stitch.tcl: chain $chain lacks a single register to end on"
      }
    }
    dict set taken $at 1
    lappend stripe [lindex $units $at]
    incr filled [llength [lindex $units $at 2]]
  }
  lappend stripes $stripe
}

# ------------------------------------------------------------------------------
# Serpentine
# ------------------------------------------------------------------------------

# Each clock domain of a stripe takes its own serpentine, the largest first,
# so that a chain changes clock at most three times. An even number of bands
# of about band_target um, west to east in the first, starts and ends each on
# the west side, where the scan ports are.
set micron [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set chains {}
foreach stripe $stripes {
  set heights [lsort -integer [lmap unit $stripe {lindex $unit 1}]]
  set bottom  [lindex $heights 0]
  set top     [lindex $heights end]
  set bands   [expr {max(2, 2 * round(($top - $bottom) / (2 * $band_target * $micron)))}]
  set height  [expr {($top - $bottom + 1.0) / $bands}]
  set sizes {}
  foreach unit $stripe {
    dict incr sizes [dict get $domain [lindex $unit 2 0]]
  }
  set ranks {}
  foreach {clock size} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
    dict set ranks $clock [dict size $ranks]
  }
  set keyed {}
  foreach unit $stripe {
    lassign $unit x y members
    set band  [expr {int(($y - $bottom) / $height)}]
    set along [expr {$band % 2 ? $die_right - $x : $x}]
    set rank  [dict get $ranks [dict get $domain [lindex $members 0]]]
    lappend keyed [list [expr {(wide($rank) * $bands + $band) * $die_right * 2 + $along}] $members]
  }
  set chain {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend chain {*}[lindex $item 1]
  }
  lappend chains $chain
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Behind the input buffer, where buffer_ports has placed one.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match sky130_fd_sc_hd__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_enable [output_net [[[lindex $loads 0] getInst] findITerm X]]
}

# The clock gates' SCE comes from scan_en in the RTL.
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm SCE] getNet]
  while {$source ne "NULL" && [llength [$source getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} {
        set driver [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set source $driver
  }
  if {$source eq "NULL" || [[lindex [$source getBTerms] 0] getName] ne "scan_en"} {
    error "scan_stitch.tcl: SCE of clock gate [$inst getName] does not come from scan_en"
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Scan input buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    error "scan_stitch.tcl: scan_in\[$chain\] already reaches [[$iterm getInst] getName]"
  }
  set buffer [port_buffer $port "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $net
  set previous ""
  set changes 0
  foreach inst [lindex $chains $chain] {
    # Lockup latch on the launching clock, open while it is low
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set name "scan_lockup_${chain}_$changes"
      set latch [odb::dbInst_create $block $latch_master $name]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr changes
      incr latch_count
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [output_net [$inst findITerm Q]]
    set previous $inst
  }

  # Scan output buffer in place of the tie
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set location {}
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$tie getName], not a tie"
    }
    set location [$tie getLocation]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  if {$location eq ""} {
    set location [$previous getLocation]
  }
  # scan_out stays 0 in functional mode, as the RTL's tie gave it.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated

  # Scan output buffer between the gate and the port
  set buffer [port_buffer [$block findBTerm "scan_out\[$chain\]"] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net

  set first [lindex $chains $chain 0]
  puts [format "scan_stitch.tcl: chain %d, %d registers, %d domain changes, starts %s, ends %s" \
          $chain [llength [lindex $chains $chain]] $changes [$first getName] [$previous getName]]
}
puts "scan_stitch.tcl: $register_count registers in $chain_count chains, $latch_count lockup latches"
