# ==============================================================================
# tapcell.tcl  Well taps and rows around the macros
# ==============================================================================

# Rows stop at the macro halos set in the floorplan, so no cell or tap lands
# inside them.
set halo_x 0
set halo_y 0
foreach inst [[ord::get_db_block] getInsts] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  set halo_x [expr {max($halo_x, [$halo xMin])}]
  set halo_y [expr {max($halo_y, [$halo yMin])}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

tapcell \
  -distance       14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x   [expr {double($halo_x) / $dbu}] \
  -halo_width_y   [expr {double($halo_y) / $dbu}]
