# ==============================================================================
# clock_breakdown.tcl  Stage delays and clock-pin slew of the trees
# ==============================================================================

# Run from the project root as:
#   DATABASE=final.odb CORNER=ss_100C_1v60 [SPEF=ss.spef] openroad -exit this file
# One corner a session. Without SPEF the parasitics are estimated. Exits non-zero when the breakdown cannot be made.

set corner     $::env(CORNER)
set clocks     [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk_core clk_bc clk_tx clk_cfg"}]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.150}]

# Routed length of a net in um, by layer
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set length [expr {double(abs([$box getDX] - [$box getDY])) / $scale}]
      set layer [[$shape cget -layer] getName]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return $lengths
}

proc arrival {pin} {
  return [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e9}]
}

# One line per driving stage from the clock port to the sink
proc report_stages {title sink} {
  set block [ord::get_db_block]
  set path  [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
  set pins  [lreverse [$path pins]]
  puts ""
  puts "$title [get_full_name $sink], late arrival [format %.3f [arrival $sink]] ns"
  puts [format "%-3s %-44s %-10s %15s %5s %7s %7s  %-40s %7s %7s %7s %7s %8s" \
          # Instance Master Location Loads Load Wire Layers "Slew in" "Slew" Cell Net Arrival]
  set stage 0
  set input_slew ""
  set input_arrival 0.0
  foreach pin $pins {
    if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
      set input_slew    [get_property $pin slew_max_rise]
      set input_arrival [arrival $pin]
      continue
    }
    if {[$pin is_top_level_port]} {
      set db_net [[$block findBTerm [get_full_name $pin]] getNet]
      set net    [get_nets [$db_net getName]]
    } else {
      set net    [get_nets -of_objects $pin]
      set db_net [[sta::sta_to_db_pin $pin] getNet]
    }
    set layers {}
    set total 0.0
    dict for {layer length} [wire_lengths $db_net] {
      set total [expr {$total + $length}]
      if {$length >= 5.0} { lappend layers [format "%s %.0f" $layer $length] }
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set load  [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
    set out_arrival [arrival $pin]
    set next [lindex $pins [expr {[lsearch -exact $pins $pin] + 1}]]
    if {[$pin is_top_level_port]} {
      set name [get_full_name $pin]
      set master port
      set cell   $out_arrival
      set box    [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    } else {
      set name   [get_full_name [$pin instance]]
      set master [string map {sky130_fd_sc_hd__ ""} [get_property [$pin instance] ref_name]]
      set cell   [expr {$out_arrival - $input_arrival}]
      set box    [[$block findInst $name] getBBox]
    }
    set scale    [$block getDbUnitsPerMicron]
    set location [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    set shown_slew -
    if {$input_slew ne ""} { set shown_slew [format %.3f $input_slew] }
    puts [format "%-3d %-44s %-10s %15s %5d %7.3f %7.0f  %-40s %7s %7.3f %7.3f %7.3f %8.3f" \
            [incr stage] $name $master $location $loads $load $total [join $layers ", "] \
            $shown_slew \
            [get_property $pin slew_max_rise] $cell [expr {[arrival $next] - $out_arrival}] [arrival $next]]
  }
}

proc driver_kind {instance} {
  set name   [get_full_name $instance]
  set master [get_property $instance ref_name]
  switch -glob -- $name {
    clkbuf_leaf_*                        { return "tree leaf" }
    clkbuf_*                             { return "tree inner" }
    clock_pad_*                          { return pad }
    *_trunk_pin - *_spine_* - *_branch_* { return trunk }
    *_tap_*                              { return tap }
  }
  if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} { return "clock gate" }
  return other
}

proc run_breakdown {} {
  global corner clocks slew_limit
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

  # ============================================================================
  # Design, corner and constraints
  # ============================================================================

  suppress_message STA 1212
  read_liberty $cells/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob build/kit/*.lib]] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc

  # ============================================================================
  # Parasitics
  # ============================================================================

  # The reader takes the divider from the SPEF header. Setting the STA divider
  # to | beforehand leaves the tree nets of the clock-gate copies without
  # parasitics, because their database names hold an escaped slash.
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report_parasitic_annotation
    set parasitics "from $::env(SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (setRC.tcl)"
  }
  puts "clock_breakdown  $corner, parasitics $parasitics, delays with the SDC derates"
  sta::worst_slack_cmd max

  # ============================================================================
  # Latest and earliest sink of each clock
  # ============================================================================

  foreach clock $clocks {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
      error "no register or SRAM clock pin in $clock"
    }
    set latest   ""
    set earliest ""
    foreach pin $sinks {
      set late   [arrival $pin]
      set early  [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min] arrival] * 1e9}]
      set middle [expr {($late + $early) / 2}]
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $pin] }
      if {$earliest eq "" || $middle < [lindex $earliest 0]} { set earliest [list $middle $pin] }
    }
    report_stages "$clock latest sink" [lindex $latest 1]
    report_stages "$clock earliest sink (middle arrival [format %.3f [lindex $earliest 0]] ns)" [lindex $earliest 1]
  }

  # ============================================================================
  # Register clock pins over the slew limit
  # ============================================================================

  set counted 0
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} continue
    incr counted
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $slew
  }
  puts ""
  puts [format "Register clock pins over %.3f ns: %d of %d, on %d nets" $slew_limit \
          [llength [concat {*}[dict values $nets]]] $counted [dict size $nets]]
  puts [format "%-52s %-10s %-10s %5s %5s %5s %7s %7s %7s %7s" \
          Net Kind Driver Over Loads SRAMs Load Wire Drive Worst]
  set kinds {}
  set rows {}
  dict for {name slews} $nets {
    set net    [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set kind   [driver_kind [$driver instance]]
    set srams 0
    set loads 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
      if {[string match sky130_sram_* [get_property [$load instance] ref_name]]} { incr srams }
    }
    set total 0.0
    dict for {layer length} [wire_lengths [[sta::sta_to_db_pin $driver] getNet]] {
      set total [expr {$total + $length}]
    }
    lappend rows [list $name $kind [string map {sky130_fd_sc_hd__ ""} [get_property [$driver instance] ref_name]] \
                    [llength $slews] $loads $srams [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}] \
                    $total [get_property $driver slew_max] [tcl::mathfunc::max {*}$slews]]
    dict incr kinds "$kind pins" [llength $slews]
    dict incr kinds "$kind nets"
    if {$srams} { dict incr kinds "$kind nets with SRAM pins" }
  }
  foreach row [lsort -integer -decreasing -index 3 $rows] {
    puts [format "%-52s %-10s %-10s %5d %5d %5d %7.3f %7.0f %7.3f %7.3f" {*}$row]
  }
  puts ""
  puts "Pins over the limit by driver kind"
  foreach key [lsort [dict keys $kinds]] {
    puts [format "  %-36s %5d" $key [dict get $kinds $key]]
  }
}

if {[catch run_breakdown message]} {
  puts "FAIL  clock_breakdown  could not run: $message"
  exit 2
}
