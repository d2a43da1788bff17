# ==============================================================================
# check_views_timing.tcl  Port timing of the block, flat or by its model
# ==============================================================================

# Run from the project root as:
#   SIDE=flat  DATABASE=6_final.odb SPEF=ss.spef MODE=func CORNER=ss_100C_1v60
#   SIDE=model VIEWS=build/views MODE=func CORNER=ss_100C_1v60
#   with OUT=table.tsv, openroad -exit this file
# Each side times every data port under the same conditions and writes the
# worst slack for each port, clock, edge and check. check_views_timing.py
# compares the two. Exits non-zero when the side cannot be timed.

source flow/views_load.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set side   $::env(SIDE)

# Clock of each port's budget, taken from the SDC in place of the budget
set ::budget_clocks [dict create]

proc budget_clock {command arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::budget_clocks [get_full_name $port] $clock
  }
}

proc run {} {
  global mode corner side

  # ============================================================================
  # Design and mode
  # ============================================================================

  # Port budgets and drive are left out on both sides. The flat block is read
  # with its mode's SDC and its SPEF, the model in a one-cell netlist with the
  # port SDC, which names no inner pin.
  set budget {set_input_delay set_output_delay}
  if {$side eq "flat"} {
    read_corner_libraries $corner
    read_final $::env(DATABASE)
    read_mode constraints/$mode.sdc [concat $budget set_driving_cell] budget_clock $budget
    read_parasitics $::env(SPEF)
    set missing [unannotated_drivers]
    if {[llength $missing]} {
      error "[llength $missing] drivers have no parasitics, such as [lrange $missing 0 4]"
    }
  } elseif {$side eq "model"} {
    set views $::env(VIEWS)
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $views/concentrator.lef
    read_liberty $views/concentrator_${mode}_$corner.lib
    set wrapper $views/check/concentrator_top.v
    file mkdir [file dirname $wrapper]
    write_wrapper $views/concentrator.v $wrapper
    read_verilog $wrapper
    link_design concentrator_top
    set ::block_corner $corner
    read_mode $views/$mode.sdc [concat $budget set_driving_cell] budget_clock $budget
  } else {
    error "SIDE is flat or model, not $side"
  }

  # The models are written without derates and uncertainty.
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # ============================================================================
  # Port timing
  # ============================================================================

  # Each port is timed from or to its budget's clock edge at the clock pin.
  # Ports with no budget are bounded by set_max_delay -ignore_clock_latency
  # alone. The model counts its clock insertion into every arc, so on such
  # a path the flat slack is given with the insertion added (inputs) or
  # taken off (outputs), which is what the model shows.
  dict for {name clock} $::budget_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }

  set rows {}
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set input [expr {[get_property $port direction] eq "input"}]
    set clocks [all_clocks]
    if {[dict exists $::budget_clocks $name]} {
      set clocks [get_clocks [dict get $::budget_clocks $name]]
    }
    foreach edge {rise fall} {
      foreach clock $clocks {
        set checks [expr {$input ? {setup max hold min} : {late max early min}}]
        foreach {check delay} $checks {
          if {$input} {
            set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                         -group_path_count 100000 -endpoint_path_count 1]
          } else {
            set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                         -group_path_count 100 -endpoint_path_count 1]
          }
          set worst ""
          set figure ""
          foreach path $paths {
            set slack [expr {[$path slack] * 1e9}]
            if {$side eq "flat" && [$path is_path_delay]} {
              if {$input} {
                set slack [expr {$slack + [$path target_clk_delay] * 1e9}]
              } else {
                set slack [expr {$slack - [launch_latency $path $delay]}]
              }
            }
            if {$worst ne "" && $slack >= $worst} continue
            set worst $slack
            if {$input} {
              set at [expr {[$path data_arrival_time] - [$path target_clk_delay]}]
              set figure [expr {($check eq "setup" ? $at + [$path margin] : [$path margin] - $at) * 1e9}]
            } else {
              set figure [expr {([$path data_arrival_time] - [launch_time $path]) * 1e9}]
            }
          }
          if {$worst ne ""} {
            lappend rows [list $name [get_name $clock] $edge $check \
                            [format %.4f $worst] [format %.4f $figure]]
          }
        }
      }
    }
  }
  if {![llength $rows]} {
    error "no port path is timed in mode $mode"
  }

  set file [open $::env(OUT) w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  puts "check_views_timing  $side, $mode, $corner: [llength $rows] port checks"
}

# Time of the clock edge that launches a path
proc launch_time {path} {
  set tag [[[$path path] start_path] tag]
  if {![regexp {(\S+) ([v^]) \(clock} $tag -> clock mark]} {
    return 0.0
  }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Clock arrival at the register that launches a path, in ns. A path bounded
# with -ignore_clock_latency reports neither it nor its source latency.
proc launch_latency {path side} {
  set register [[[[$path path] start_path] pin] instance]
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return [pin_arrival $pin $side]
    }
  }
  error "no clock pin on [get_full_name $register]"
}

# A top with one instance of the block, from the netlist's own ports
proc write_wrapper {netlist wrapper} {
  set input [open $netlist]
  set declarations {}
  set names {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^]]+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
      break
    }
  }
  close $input
  set output [open $wrapper w]
  puts $output "module concentrator_top ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  concentrator u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $output "endmodule"
  close $output
}

if {[catch run message]} {
  puts "FAIL  check_views_timing  could not run: $message"
  exit 2
}
