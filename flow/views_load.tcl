# ==============================================================================
# views_load.tcl  Final block, corner and mode for the views
# ==============================================================================

proc read_corner_libraries {corner} {
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  suppress_message STA 1212
  suppress_message STA 1010
  read_liberty $cells/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob build/kit/*.lib]] {
    read_liberty $lib
  }
}

# The tree builder escapes the slashes in the names that it derives from a
# module's nets, and sign-off's extraction writes them plain. The names are
# made plain here too, so that every net of the SPEF is found.
proc read_final {database} {
  read_db $database
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

proc read_final_netlist {netlist} {
  set lefs $::env(FLOW_HOME)/platforms/sky130hd/lef
  read_lef $lefs/sky130_fd_sc_hd.tlef
  read_lef $lefs/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob build/kit/*.lef]] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design concentrator
}

# Reads a mode's SDC with the tree built. The commands in ignored are read
# as no-ops. With a recorder, each command in recorded is also handed to it,
# by name and arguments, before it is applied.
proc read_mode {sdc {ignored {}} {recorder {}} {recorded {}}} {
  set wrapped [lsort -unique [concat $ignored $recorded]]
  foreach command $wrapped {
    rename ::$command ::sdc_$command
    set body ""
    if {$command in $recorded} {
      append body "$recorder $command \$args\n"
    }
    # OpenSTA reads the caller's command as a list to name the SDC line, so
    # the call takes no {*}.
    if {$command ni $ignored} {
      append body "eval sdc_$command \$args"
    }
    proc ::$command {args} $body
  }

  set ::clock_tree_built 1
  set status [catch {read_sdc $sdc} message]

  foreach command $wrapped {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# A flat layout's SPEF may divide names with |, as its names hold slashes.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Drivers that the SPEF left without parasitics, other than ties and open
# outputs, which carry no timing.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[string match sky130_fd_sc_hd__conb_* [get_property [$pin instance] ref_name]]} continue
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend missing $name
  }
  return $missing
}

# Worst setup and hold slack of every data port, in ns, from its own
# paths, as rows of port, check and slack
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set rows {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    lappend ports [list [get_full_name $port] -from]
  }
  foreach port [all_outputs] {
    lappend ports [list [get_full_name $port] -to]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name direction
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $direction [get_ports $name] -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        lappend rows [list $name $check [format %.4f $worst]]
      }
    }
  }
  return $rows
}

# Latest and earliest clock arrival at a register clock pin, from the edge
# at the clock's source.
proc pin_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
    error "no propagated clock reaches [get_full_name $pin]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
}
