# ==============================================================================
# check_clocks.tcl  Insertion delay, skew and slew of the functional trees
# ==============================================================================

# Run from the project root as:
#   DATABASE=final.odb CORNER=tt_025C_1v80 MODE=func [SPEF=tt.spef] openroad -exit this file
# One corner a session, since with several corners loaded the figures mix.
# Without SPEF the parasitics are estimated. Insertion and skew are judged
# in func, slew in both modes. Prints one line per check and exits non-zero
# when a limit is missed or when the check cannot run.

set insertion_limit 3.5
set skew_limit      0.6
set tt_slew_limit   0.150
set level_slew_limit 0.220
set clocks          {clk_core clk_bc clk_tx clk_cfg}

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

# Active-edge arrival at a clock pin in ns, less the time of the source edge.
proc latency {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
    error "no propagated clock reaches [get_full_name $pin]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
}

proc run_checks {} {
  global insertion_limit skew_limit tt_slew_limit level_slew_limit clocks
  set corner $::env(CORNER)
  set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  if {$mode ni {func shift}} {
    error "unknown mode $mode"
  }
  set cells  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

  # ============================================================================
  # Design, corner and constraints
  # ============================================================================

  suppress_message STA 1212
  read_liberty $cells/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob build/kit/*.lib]] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

  # Transition limits as the SDC sets them
  set ::transition_limits {}
  rename set_max_transition sdc_max_transition
  proc ::set_max_transition {args} {
    lappend ::transition_limits $args
    sdc_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  rename set_max_transition {}
  rename sdc_max_transition set_max_transition

  # ============================================================================
  # Parasitics
  # ============================================================================

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    # The reader takes the divider from the SPEF header. Setting the STA
    # divider to it beforehand leaves nets whose names hold an escaped slash
    # without parasitics.
    read_spef $spef
    set parasitics "extracted, from $spef"

    # A clock net that the SPEF misses is timed on pin loads alone and reads
    # fast, so any unannotated or partly annotated clock net stops the check.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
    if {[llength $counts] != 6} {
      error "report_parasitic_annotation printed no driver counts"
    }
    set clock_drivers {}
    foreach cell [get_cells *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { dict set clock_drivers [get_full_name $pin] 1 }
      }
    }
    set missing {}
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {[dict exists $clock_drivers $name]} { lappend missing $name }
    }
    if {[llength $missing]} {
      error "[llength $missing] clock nets without full parasitics in $spef, first [lindex $missing 0]"
    }
  } else {
    # Guides read back from a database give no global route estimate (EST-0005).
    estimate_parasitics -placement
    set parasitics "estimated from placement (setRC.tcl)"
  }
  puts "check_clocks  $mode $corner, parasitics $parasitics"
  # Arrivals exist once a full search has run.
  sta::worst_slack_cmd max

  # ============================================================================
  # Insertion delay and skew
  # ============================================================================

  # Sinks are register and SRAM clock pins. Insertion is the latest late
  # arrival, with derates; skew is the spread of the arrivals midway between
  # early and late, as sign-off measures it.
  foreach clock [expr {$mode eq "func" ? $clocks : {}}] {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
      error "no register or SRAM clock pin in $clock"
    }
    set latest   ""
    set earliest ""
    set middles  {}
    set srams    0
    foreach pin $sinks {
      set late   [latency $pin max]
      set middle [expr {([latency $pin min] + $late) / 2}]
      lappend middles $middle
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $pin] }
      if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} { incr srams }
    }
    set middles [lsort -real $middles]
    set skew    [expr {[lindex $middles end] - [lindex $middles 0]}]
    lassign $latest insertion pin
    check $clock/insertion/$corner [expr {$insertion <= $insertion_limit}] \
      [format "%.3f ns (limit %.1f) at %s, %d sinks of which %d SRAM pins" \
         $insertion $insertion_limit [get_full_name $pin] [llength $sinks] $srams]
    check $clock/skew/$corner [expr {$skew <= $skew_limit}] \
      [format "%.3f ns (limit %.1f), arrivals %.3f to %.3f ns" \
         $skew $skew_limit [lindex $middles 0] [lindex $middles end]]
  }

  # ============================================================================
  # Clock polarity
  # ============================================================================

  # Every sink takes each transition from the same edge of its source clock.
  # Both transitions are judged, so the active edge of each cell is covered
  # whatever it is (flip-flops, SRAM clocks, clock gates and the dlxtn
  # lockup latches). A gate on an inverted clock would latch its enable on
  # the wrong edge, which a setup check on its registers alone would pass.
  set sink_pins [all_registers -clock_pins]
  foreach cell [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    lappend sink_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  set judged   0
  set wrong    {}
  set unjudged {}
  foreach pin $sink_pins {
    foreach transition {rise fall} mark {^ v} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
      if {$path eq "NULL" || ![regexp {\S+ ([v^]) \(clock prop} [$path tag] -> source]} {
        lappend unjudged "[get_full_name $pin] $transition"
        continue
      }
      incr judged
      if {$source ne $mark} {
        lappend wrong "[get_full_name $pin] $transition"
      }
    }
  }
  foreach item [lrange $wrong 0 9] {
    puts "INFO  clock_polarity/$mode/$corner  wrong source edge at $item"
  }
  foreach item [lrange $unjudged 0 9] {
    puts "INFO  clock_polarity/$mode/$corner  no propagated clock arrival at $item"
  }
  check clock_polarity/$mode/$corner [expr {$judged > 0 && ![llength $wrong] && ![llength $unjudged]}] \
    [format "%d of %d sink transitions from the wrong source edge and %d without a clock arrival, over %d sink pins" \
       [llength $wrong] $judged [llength $unjudged] [llength $sink_pins]]

  # ============================================================================
  # Clock slew
  # ============================================================================

  # A limit on the design or on clock paths binds the whole tree; -data_path
  # does not. It is the trunk limit, and it binds every tree pin. The nets
  # of the levels (node, tap, gate copy, pad and leaf) are held to the
  # 0.22 ns that keeps the clock pins within 150 ps at tt, and at tt the
  # register and SRAM clock pins to those 150 ps.
  set limit ""
  foreach arguments $::transition_limits {
    if {"-data_path" in $arguments} continue
    set value [lindex [lsearch -inline -all -not -glob $arguments -*] 0]
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  if {$limit eq ""} {
    error "the SDC sets no transition limit on the clock paths"
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set tree  0
  set worst {0.0 "" 0.0}
  set over  0
  set kinds {}
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
      if {![sta::is_clock $pin]} continue
      incr tree
      set name [get_full_name $pin]
      set pin_limit $limit
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        set source [get_full_name [$driver instance]]
        set master [get_property [$driver instance] ref_name]
        if {[regexp {(^clock_leaf_|^clock_pad_|_tap_|_node_)} $source] || [string match *sdlclkp* $master]} {
          set pin_limit [expr {min($pin_limit, $level_slew_limit)}]
        }
      }
      if {[dict exists $sinks $name]} {
        set pin_limit [expr {min($pin_limit, $level_slew_limit)}]
        if {$corner eq "tt_025C_1v80"} { set pin_limit [expr {min($pin_limit, $tt_slew_limit)}] }
      }
      set slew [get_property $pin slew_max]
      if {[lindex $worst 1] eq "" || $slew - $pin_limit > [lindex $worst 0] - [lindex $worst 2]} {
        set worst [list $slew $pin $pin_limit]
      }
      if {$slew > $pin_limit} {
        incr over
        set kind "[regsub -all {[0-9]+} [get_full_name $cell] N]/[get_property $pin lib_pin_name]"
        dict incr kinds $kind
      }
    }
  }
  # The pins over their limits, by the kind of tree element that they belong to
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "INFO  clock_slew/$mode/$corner  %4d pins over at %s" $count $kind]
  }
  lassign $worst slew pin pin_limit
  check clock_slew/$mode/$corner [expr {$over == 0 && $tree > 0}] \
    [format "%.3f ns (its limit %.3f, trunk limit %.3f) at %s, %d of %d tree pins over" \
       $slew $pin_limit $limit [get_full_name $pin] $over $tree]
}

if {[catch run_checks message]} {
  puts "FAIL  check_clocks  could not run: $message"
  exit 2
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0 || $passes == 0}]
