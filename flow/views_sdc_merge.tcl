# ==============================================================================
# views_sdc_merge.tcl  Port SDC of a mode, with every corner's arrivals
# ==============================================================================

# Run as: tclsh this file MODE FOLDER "CORNERS" "SOURCE" OUTPUT

lassign $argv mode folder corners source output

set descriptions {func "functional mode" shift "scan shift mode"}
set ruler "# [string repeat = 78]"
set body [read [open $folder/$mode.body.sdc]]

set table {}
foreach corner $corners {
  set arrivals [string trim [read [open $folder/${mode}_$corner.arrivals]]]
  set row {}
  foreach key [lsort [dict keys $arrivals]] {
    lappend row [format "%-12s %6.3f" $key [dict get $arrivals $key]]
  }
  lappend table "  $corner {\n    [join $row "\n    "]\n  }"
}

set header [string map [list RULER $ruler NAME [file tail $output] \
  DESCRIPTION [dict get $descriptions $mode] MODE $mode SOURCE $source \
  TABLE [join $table \n]] {RULER
# NAME  Port constraints of the concentrator, DESCRIPTION
RULER

# Written from constraints/MODE.sdc on SOURCE.
#
# The port budgets count from the mean clock arrival at the block's
# registers. That arrival is given here as the insertion from the block's
# clock pin, in ns, at the corner named by ::block_corner (the slow corner
# unless it is set). -max takes the latest arrival and -min the earliest.
# An input adds it, and an output takes it off, since there the arrival
# moves the capture edge.

set insertion {
TABLE
}
if {![info exists ::block_corner]} {
  set ::block_corner ss_100C_1v60
}
array set arrival [dict get $insertion $::block_corner]
}]

set file [open $output w]
puts $file $header
puts -nonewline $file $body
close $file
