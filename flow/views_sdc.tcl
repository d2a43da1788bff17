# ==============================================================================
# views_sdc.tcl  Port-level SDC of a mode, from the mode's own
# ==============================================================================

set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_propagated_clock
  set_case_analysis set_disable_timing set_sense set_clock_gating_check
  set_driving_cell set_drive set_input_transition set_load
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
}

set sdc_record {}

proc record_sdc {command arguments} {
  lappend ::sdc_record [list $command $arguments]
}

# Ports as a query, with whole buses as NAME[*] and the full port lists as
# all_inputs or all_outputs
proc port_query {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  foreach {list query} {all_inputs {[all_inputs]} all_outputs {[all_outputs]}} {
    if {$names eq [lsort -dictionary [lmap port [$list] { get_full_name $port }]]} {
      return $query
    }
  }
  set bits [dict create]
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend patterns $name
    }
  }
  set widths [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
      dict incr widths $bus
    }
  }
  dict for {bus members} $bits {
    if {[llength $members] == [dict get $widths $bus]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return "\[get_ports {[join $patterns]}\]"
}

# Kind and text of one argument: port, clock, inside (pins, cells, nets or
# library cells, with a count and a few names) or plain
proc argument_text {argument} {
  if {$argument eq [current_design]} {
    return [list plain {[current_design]}]
  }
  set types {}
  foreach element $argument {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
      return [list plain $argument]
    }
    dict incr types $type
  }
  if {![dict size $types]} {
    return [list plain "{}"]
  }
  if {[dict keys $types] eq "Port"} {
    return [list port [port_query $argument]]
  }
  if {[dict keys $types] eq "Clock"} {
    return [list clock "\[get_clocks {[lmap clock $argument { get_name $clock }]}\]"]
  }
  set names [lsort [lmap object $argument { get_full_name $object }]]
  set count [llength $names]
  set kinds [join [lmap type [dict keys $types] {
    dict get {Pin pins Instance cells Net nets LibertyCell "library cells" LibertyPort "library pins"} $type
  }] /]
  set shown [join [lrange $names 0 1] ", "]
  if {$count > 2} {
    append shown ", ..."
  }
  return [list inside "$count $kinds ($shown)"]
}

proc section_of {command} {
  switch -glob $command {
    create_* - set_clock_* - set_propagated_clock { return Clocks }
    set_case_analysis - set_disable_timing - set_sense { return Mode }
    set_driving_cell - set_drive - set_input_transition - set_load -
    set_timing_derate - set_max_transition - set_max_capacitance -
    set_max_fanout { return "Drive, load and limits" }
    set_input_delay - set_output_delay { return "Port budgets" }
    default { return "Port exceptions" }
  }
}

# Writes the translated commands, grouped by section, and returns the
# arrivals that the port budgets count from, as a dict of CLOCK,max and
# CLOCK,min.
proc write_port_sdc {path} {
  set sections {Clocks Mode "Drive, load and limits" "Port budgets" "Port exceptions"}
  set lines [dict create]
  set inside {}
  set arrivals [dict create]

  foreach record $::sdc_record {
    lassign $record command arguments
    set words {}
    set reference ""
    set clock ""
    set inner {}
    set next ""
    foreach argument $arguments {
      if {$next eq "-reference_pin"} {
        set reference $argument
        set next ""
        continue
      }
      if {$next eq "-clock"} {
        set clock [lindex [argument_text $argument] 1]
        regsub {^\[get_clocks \{(.*)\}\]$} $clock {\1} clock
      }
      if {[string match -* $argument] && ![string is double $argument]} {
        set next $argument
        if {$argument ne "-reference_pin"} {
          lappend words $argument
        }
        continue
      }
      set next ""
      lassign [argument_text $argument] kind text
      if {$kind eq "inside"} {
        lappend inner $text
      }
      lappend words $text
    }

    if {[llength $inner]} {
      lappend inside "$command [join $words]"
      continue
    }

    set section [section_of $command]
    if {$reference eq ""} {
      dict lappend lines $section "$command [join $words]"
      continue
    }

    # A budget counted from a register's clock pin becomes one counted from
    # the clock pin of the block. -max takes the register's latest arrival
    # and -min its earliest. An input adds it, and an output takes it off,
    # since there the arrival moves the capture edge.
    set sides {}
    foreach flag {-max -min} {
      if {$flag in $words} {
        lappend sides $flag
      }
    }
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set value ""
    foreach word [lrange $words 0 end-1] {
      if {[string is double -strict $word]} {
        set value $word
      }
    }
    if {$value eq "" || $clock eq ""} {
      error "$command: no delay or clock in {$arguments}"
    }
    foreach flag $sides {
      set side [string range $flag 1 end]
      set sign [expr {$command eq "set_output_delay" ? "-" : "+"}]
      # The table holds one arrival for each clock and side.
      set arrival [format %.3f [pin_arrival $reference $side]]
      if {[dict exists $arrivals "$clock,$side"] && [dict get $arrivals "$clock,$side"] != $arrival} {
        error "$command: budgets of $clock count from registers of different arrival"
      }
      dict set arrivals "$clock,$side" $arrival
      set body [lsearch -all -inline -not -exact $words $flag]
      set body [lsearch -all -inline -not -exact $body [expr {$flag eq "-max" ? "-min" : "-max"}]]
      set at [lsearch -exact $body $value]
      set body [lreplace $body $at $at "\[expr {$value $sign \$arrival($clock,$side)}\]"]
      dict lappend lines $section "$command $flag [join $body]"
    }
  }

  set ruler "# [string repeat = 78]"
  set file [open $path w]
  foreach section $sections {
    if {![dict exists $lines $section]} continue
    puts $file $ruler
    puts $file "# $section"
    puts $file $ruler
    puts $file ""
    foreach line [dict get $lines $section] {
      puts $file $line
    }
    puts $file ""
  }
  puts $file $ruler
  puts $file "# Applied inside the block"
  puts $file $ruler
  puts $file ""
  puts $file "# These name the block's own pins and cells. They hold for the timing"
  puts $file "# inside the block, which the Liberty models carry, and do not apply at"
  puts $file "# the top."
  foreach line $inside {
    puts $file "#   $line"
  }
  close $file
  return $arrivals
}
