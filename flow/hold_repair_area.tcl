# ==============================================================================
# hold_repair_area.tcl  Hold-repair cell area split by cause
# ==============================================================================

# Run from the project root as:
#   DATABASE=final.odb openroad -exit this file
# A hold buffer is a cell that repair_timing -hold inserted: its name begins
# with hold and its master is a delay cell or a buffer, which later repair may
# have resized. A buffer that drives an SRAM pin or a scan input (SCD or a
# lockup latch) is put under those. Any other is put under crossings when a
# functional-mode hold path through it is launched and captured by different
# clocks, and under other when its hold paths stay in one clock. Exits
# non-zero when the total reaches 8% of the standard-cell area or the check
# cannot run.

set area_limit 8.0
set causes     {crossings "SRAM pins" "scan chains" other}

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

proc is_buffer {cell} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [get_property $cell ref_name]]
}

# Pins that the buffer chain from cell drives, through further buffers.
proc sink_pins {cell} {
  set sinks {}
  set todo  [list $cell]
  while {[llength $todo]} {
    set todo [lassign $todo buffer]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set net    [$output net]
    if {$net eq "NULL"} continue
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set load [$pin instance]
      if {[is_buffer $load]} {
        lappend todo $load
      } else {
        lappend sinks $pin
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      lappend sinks port
    }
  }
  return $sinks
}

proc run_checks {} {
  global area_limit causes
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

  # ============================================================================
  # Design and functional constraints
  # ============================================================================

  suppress_message STA 1212
  read_liberty $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach lib [lsort [glob build/kit/*.lib]] {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  read_sdc constraints/func.sdc

  # ============================================================================
  # Standard-cell area
  # ============================================================================

  # Cells and taps; macros, fill and decap left out.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" \
        || [string match *decap* [$master getName]] || [string match *__fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }

  # ============================================================================
  # Hold buffers by cause
  # ============================================================================

  foreach cause $causes {
    dict set buffers $cause 0
    dict set area    $cause 0.0
  }
  set masters        {}
  set mixed          0
  set untimed        0
  set crossing_pairs {}
  foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*" *] {
    set name [get_full_name $cell]
    if {![regexp {(^|/)hold[0-9]+$} $name]} continue
    set master [get_property $cell ref_name]
    if {![regexp {__(dlygate|dlymetal|buf_|clkbuf_)} $master]} {
      error "$name is a $master, not a hold buffer"
    }
    dict incr masters [string map {sky130_fd_sc_hd__ ""} $master]

    set sinks [sink_pins $cell]
    if {![llength $sinks]} {
      error "$name drives no pin"
    }
    set found {}
    foreach pin $sinks {
      if {$pin eq "port"} continue
      set ref [get_property [$pin instance] ref_name]
      if {[string match sky130_sram_* $ref]} {
        lappend found "SRAM pins"
      } elseif {[get_property $pin lib_pin_name] eq "SCD" || [string match *__dlxtn_* $ref]} {
        lappend found "scan chains"
      }
    }

    # Clocks of the functional hold paths through the buffer
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set paths [find_timing_paths -through $input -path_delay min -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed 0
    foreach path $paths {
      set launch  [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq ""} continue
      incr timed
      if {[get_name $launch] ne [get_name $capture]} {
        lappend found crossings
        dict set crossing_pairs "[get_name $launch] to [get_name $capture]" 1
      }
    }
    if {!$timed} {
      incr untimed
    }
    if {![llength $found]} {
      lappend found other
    }

    # A chain that reaches several causes goes under the first in this order.
    set found [lsort -unique $found]
    if {[llength $found] > 1} { incr mixed }
    foreach cause {"SRAM pins" "scan chains" crossings other} {
      if {$cause in $found} break
    }
    set inst [$block findInst $name]
    dict incr buffers $cause
    dict set area $cause [expr {[dict get $area $cause] + double([[$inst getMaster] getWidth]) \
                                  * [[$inst getMaster] getHeight] / $units / $units}]
  }

  # ============================================================================
  # Report
  # ============================================================================

  set count 0
  set total 0.0
  puts [format "%-12s %8s %11s %9s" cause buffers "area (um2)" "of cells"]
  foreach cause $causes {
    set cause_area [dict get $area $cause]
    puts [format "%-12s %8d %11.1f %8.2f%%" $cause [dict get $buffers $cause] $cause_area \
            [expr {100.0 * $cause_area / $cell_area}]]
    incr count [dict get $buffers $cause]
    set total [expr {$total + $cause_area}]
  }
  set percent [expr {100.0 * $total / $cell_area}]
  puts [format "%-12s %8d %11.1f %8.2f%%" total $count $total $percent]
  puts "hold buffers by master: $masters; $mixed reach more than one cause"
  puts "crossing hold paths: [join [dict keys $crossing_pairs] {, }]"
  puts "$untimed buffers carry no functional hold path and go under their sinks or other"
  check hold_repair_area [expr {$percent < $area_limit}] \
    [format "%.2f%% of %.0f um2 standard-cell area (limit %.0f%%)" $percent $cell_area $area_limit]
}

if {[catch run_checks message]} {
  puts "FAIL  hold_repair_area  could not run: $message"
  exit 2
}
exit [expr {$failures > 0 || $passes == 0}]
