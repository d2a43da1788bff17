# ==============================================================================
# views_timing.tcl  Liberty model and port SDC of one mode and corner
# ==============================================================================

# Run from the project root as:
#   DATABASE=6_final.odb MODE=func CORNER=ss_100C_1v60 SPEF=ss.spef OUT=build/views
#     openroad -exit this file
# One corner a session, since with several corners loaded the fast model
# takes the slow corner's clock-to-output.

source flow/views_load.tcl
source flow/views_sdc.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out/sdc

# ==============================================================================
# Design, corner and mode
# ==============================================================================

# write_timing_model counts the driving cell of the clock port into every
# arc, so the mode is read without set_driving_cell. The port SDC keeps it as
# the drive that the budgets assume.
read_corner_libraries $corner
read_final $::env(DATABASE)
read_mode constraints/$mode.sdc set_driving_cell record_sdc $sdc_commands

read_parasitics $::env(SPEF)
set missing [unannotated_drivers]
if {[llength $missing]} {
  error "[llength $missing] drivers have no parasitics, such as [lrange $missing 0 4]"
}

# ==============================================================================
# Liberty model
# ==============================================================================

write_timing_model -library_name concentrator_${mode}_$corner -cell_name concentrator \
  $out/concentrator_${mode}_$corner.lib

# ==============================================================================
# Port SDC
# ==============================================================================

# The model sets the port loads aside and back, and the outputs are timed
# without them until the SPEF is read again. Arrivals exist once a full
# search has run.
read_parasitics $::env(SPEF)
sta::worst_slack_cmd max
set arrivals [write_port_sdc $out/sdc/$mode.body.sdc]
set file [open $out/sdc/${mode}_$corner.arrivals w]
puts $file $arrivals
close $file

# Port slacks under the mode's own SDC, which the port SDC must repeat
set file [open $out/sdc/${mode}_$corner.slacks w]
foreach row [port_slacks] {
  puts $file [join $row \t]
}
close $file
