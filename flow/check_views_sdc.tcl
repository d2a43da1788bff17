# ==============================================================================
# check_views_sdc.tcl  A mode's SDC on the final netlist and layout
# ==============================================================================

# Run from the project root as:
#   SDC=func.sdc NETLIST=concentrator.v [SPEF=tt.spef] openroad -exit this file
#   SDC=views/func.sdc DATABASE=6_final.odb CORNER=ss_100C_1v60 SPEF=ss.spef
#     SLACKS=func_ss_100C_1v60.slacks openroad -exit this file
# The first reads the SDC on the netlist, where it must give no warning and
# a clean check_setup, and the SPEF, which must name only nets of the
# netlist. The second times the ports of the layout with the port SDC, which
# must give the slacks that the mode's own SDC gave. Exits non-zero when a
# check fails or cannot run.

source flow/views_load.tcl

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

# Ports that a set_max_delay starts from or ends at
set ::bounded_ports {}

proc bounded_ports {command arguments} {
  foreach flag {-from -to} {
    set at [lsearch -exact $arguments $flag]
    if {$at < 0} continue
    foreach object [lindex $arguments [expr {$at + 1}]] {
      if {[sta::object_type $object] eq "Port"} {
        lappend ::bounded_ports [get_full_name $object]
      }
    }
  }
}

# Warnings in a captured report, as a dict of header and items
proc warnings {text} {
  set found [dict create]
  set header ""
  foreach line [split $text \n] {
    if {[regexp {^(\[WARNING [^]]+\]|Warning:)\s*(.*)$} $line -> -> header]} {
      dict set found $header {}
    } elseif {$header ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      dict lappend found $header $item
    } elseif {[string trim $line] ne ""} {
      set header ""
    }
  }
  return $found
}

proc netlist_checks {} {
  set sdc  $::env(SDC)
  set mode [file rootname [file tail $sdc]]
  set name sdc/$mode/[file tail [file dirname $sdc]]

  read_corner_libraries tt_025C_1v80
  read_final_netlist $::env(NETLIST)

  # ============================================================================
  # Reading
  # ============================================================================

  sta::redirect_string_begin
  set status [catch {read_mode $sdc {} bounded_ports set_max_delay} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  set found [warnings $text]
  check $name/read [expr {![dict size $found]}] \
    "$sdc on $::env(NETLIST), [dict size $found] warnings [join [dict keys $found] {; }]"

  # ============================================================================
  # check_setup
  # ============================================================================

  # A port with no budget is clean when a set_max_delay bounds it, and an
  # endpoint without a clocked path when such a bound reaches it. OpenSTA
  # counts both as unconstrained, and sign-off as timed.
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set open {}
  set accepted [dict create]
  dict for {header items} [warnings $text] {
    foreach item $items {
      if {[regexp {(input|output) ports missing} $header -> kind] && $item in $::bounded_ports} {
        dict lappend accepted ${kind}s $item
        continue
      }
      if {[string match "*unconstrained endpoints*" $header]} {
        set bounded 0
        foreach path [find_timing_paths -to [get_pins $item] -path_delay max] {
          set bounded [expr {$bounded || [$path is_path_delay]}]
        }
        if {$bounded} {
          dict lappend accepted endpoints $item
          continue
        }
      }
      lappend open "$header: $item"
    }
    if {![llength $items]} {
      lappend open $header
    }
  }
  dict for {kind items} $accepted {
    set shown [join [lrange [lsort -dictionary $items] 0 3] ", "]
    puts "INFO  $name/check_setup  [llength $items] $kind bounded by set_max_delay alone\
          ($shown[expr {[llength $items] > 4 ? ", ..." : ""}])"
  }
  check $name/check_setup [expr {![llength $open]}] \
    "[llength $open] open items[expr {[llength $open] ? ": [join [lrange $open 0 9] {; }]" : ""}]"

  # ============================================================================
  # Parasitics
  # ============================================================================

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    sta::redirect_string_begin
    read_parasitics $::env(SPEF)
    set text [sta::redirect_string_end]
    set missing [regexp -all -line {not found} $text]
    check $name/spef [expr {$missing == 0}] \
      "$::env(SPEF) on the netlist, $missing names not found"
  }
}

proc layout_checks {} {
  set sdc    $::env(SDC)
  set corner $::env(CORNER)
  set mode   [file rootname [file tail $sdc]]
  set name   sdc/$mode/ports/$corner
  set limit  0.001

  read_corner_libraries $corner
  read_final $::env(DATABASE)
  set ::block_corner $corner
  read_mode $sdc set_driving_cell
  read_parasitics $::env(SPEF)

  set expected [dict create]
  set file [open $::env(SLACKS)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] port kind slack
    dict set expected "$port $kind" $slack
  }
  close $file
  if {![dict size $expected]} {
    error "$::env(SLACKS) holds no slack"
  }

  set worst {0 ""}
  set over 0
  set differing {}
  set seen [dict create]
  foreach row [port_slacks] {
    lassign $row port kind slack
    set key "$port $kind"
    dict set seen $key 1
    if {![dict exists $expected $key]} {
      incr over
      set worst [list inf "$key only in the port SDC"]
      continue
    }
    set difference [expr {abs($slack - [dict get $expected $key])}]
    if {$difference > $limit} {
      incr over
      lappend differing $key
    }
    if {$difference > [lindex $worst 0]} {
      set worst [list $difference $key]
    }
  }
  foreach key [dict keys $expected] {
    if {![dict exists $seen $key]} {
      incr over
      set worst [list inf "$key only in the mode's SDC"]
    }
  }
  check $name [expr {$over == 0}] \
    [format "%d port checks, %d differ by over %.0f ps, worst %s ps at %s" [dict size $expected] \
       $over [expr {$limit * 1000}] [expr {[lindex $worst 0] eq "inf" ? "inf" : [format %.2f [expr {[lindex $worst 0] * 1000}]]}] \
       [lindex $worst 1]][expr {[llength $differing] ? ", also [join [lrange $differing 0 4] {, }]" : ""}]
}

if {[catch {
  if {[info exists ::env(DATABASE)]} {
    layout_checks
  } else {
    netlist_checks
  }
} message]} {
  puts "FAIL  check_views_sdc  could not run: $message"
  exit 2
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0 || $passes == 0}]
