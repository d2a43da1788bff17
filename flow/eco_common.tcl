# ==============================================================================
# eco_common.tcl  Procedures shared by the ECO steps on the routed database
# ==============================================================================

# Location and master of every instance, to find what a repair changed.
proc ::eco_snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# Instances that a repair added, moved or resized since the snapshot.
proc ::eco_changed {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $name
    }
  }
  return $changed
}

# Cells that the repair left alone stay where they are while the new and
# resized ones are legalized. Tie cells keep their padding only if they may
# move.
proc ::eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The count of changed cells is handed from step to step in a file, so that
# the routing step knows whether anything is to be routed again.
proc ::eco_record {file count} {
  set channel [open $file w]
  puts $channel $count
  close $channel
}

proc ::eco_read {file} {
  set channel [open $file]
  set count [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $count]} {
    error "eco: $file holds no count of changed cells"
  }
  return $count
}
