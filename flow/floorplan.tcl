# ==============================================================================
# floorplan.tcl  Macro placement, keep-outs and pins
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros of one master, keyed by the first number after the given word in
# their path. Synthesis may join the levels with '.', '/' or escapes.
proc find_macros {master word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp "${word}_(\\d+)" [string map {\\ {}} [$inst getName]] -> index]} {
      error "floorplan.tcl: [$inst getName] has no ${word}_N in its path"
    }
    dict set found $index $inst
  }
  return $found
}

# SRAM top edges sit 0.2 um below a multiple of 6.9 um, the global route's
# gcell pitch from the die origin. The global router blocks every gcell that
# a macro's obstruction reaches, so a top edge just above a gcell boundary
# blocks that whole gcell row, and the pins on the north face then leave
# upwards on one track each. With top edges 0.8 um above a boundary (runs 11
# to 13), the global route took the nets of the row B read pins sideways
# along the blocked row, and 47 read outputs of row B came to over the
# SRAM's 27.56 fF on the global routes of run 13's placement, with 34 gcells
# over at the north edge of row A. With the edges 0.2 um below a boundary,
# the same netlist placed again gave none and no gcell over
# (runs/13-eco.rst). Edges 2.5 and 3.6 um above a boundary overflowed too.
proc aligned_top {y} {
  return [expr {floor(($y + 0.2) / 6.9) * 6.9 - 0.2}]
}

# The location is the lower-left corner of the placed outline.
proc place_sram {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Macros
# ==============================================================================

# Pin faces of both SRAMs in R0, as their LEFs give them:
#   south  din0, wmask0, dout0 (unused), addr0[0]; clk0 on the 256x32 macro
#   west   csb0, web0, addr0; clk0 on the 512x32 macro
#   north  dout1, clk1, and one or two addr1 bits near the east end
#   east   csb1 and three to five addr1 bits
#   south  (east end) the remaining two to four addr1 bits
# The supplies are vccd1 and vssd1 rings on met3 and met4 inside the outline.
set buffer_master sky130_sram_1kbyte_1rw1r_32x256_8
set bank_master   sky130_sram_2kbyte_1rw1r_32x512_8
set buffers [find_macros $buffer_master u_input_buffer]
set banks   [find_macros $bank_master u_bank]
if {[dict size $buffers] != 8 || [dict size $banks] != 2} {
  error "floorplan.tcl: found [dict size $buffers] input buffers and [dict size $banks] event banks"
}

set buffer_width  [microns [[[ord::get_db] findMaster $buffer_master] getWidth]]
set buffer_height [microns [[[ord::get_db] findMaster $buffer_master] getHeight]]
set bank_width    [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height   [microns [[[ord::get_db] findMaster $bank_master] getHeight]]

set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# Placement geometry (um). Routes between the south band and the merge
# channel cross row B only between its macros, and 60 um channels left global
# route with vertical overflow all along row B. The clock branches share
# these channels with the port 4 to 7 buses.
set channel     110.0
set west_margin  60.0
set north_band  180.0
set merge_band  200.0
set east_margin  40.0
set south_band  150.0
set halo         10.0

# Rows A and B: input buffer k sits in column k mod 4. Row A (buffers 0 to 3)
# is mirrored so that its write port faces the north band and its read port
# the merge channel. Row B (buffers 4 to 7) reads north into the same channel.
set row_a_top    [aligned_top [expr {$core_top - $north_band}]]
set row_a_bottom [expr {$row_a_top - $buffer_height}]
set row_b_top    [aligned_top [expr {$row_a_bottom - $merge_band}]]
set row_b_bottom [expr {$row_b_top - $buffer_height}]
dict for {index inst} $buffers {
  set column [expr {$index % 4}]
  set x [expr {$core_left + $west_margin + $column * ($buffer_width + $channel)}]
  if {$index < 4} {
    place_sram $inst $x $row_a_bottom MX
  } else {
    place_sram $inst $x $row_b_bottom R0
  }
}

# Event banks side by side in the south-east, mirrored so that their write
# ports face north to the event writer and their read ports face the framer.
set bank_top    [aligned_top [expr {$core_bottom + $south_band + $bank_height}]]
set bank_bottom [expr {$bank_top - $bank_height}]
set bank_east   [expr {$core_right - $east_margin - $bank_width}]
dict for {index inst} $banks {
  set x [expr {$bank_east - (1 - $index) * ($bank_width + $channel)}]
  place_sram $inst $x $bank_bottom MX
}

# ==============================================================================
# Keep-outs
# ==============================================================================

# Halos keep cells off the macro pins on every face.
foreach inst [concat [dict values $buffers] [dict values $banks]] {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# Soft blockages over the channels between neighbouring macros and their
# mouths. The ports 4 to 7 buses run through them, and the placer would
# otherwise pack them with logic and overflow global routing there.
proc channel_blockage {west east mouth} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$west_box xMax] [expr {[$west_box yMin] - [dbu $mouth]}] \
                  [$east_box xMin] [expr {[$west_box yMax] + [dbu $mouth]}]]
  $blockage setSoft
}

for {set column 0} {$column < 3} {incr column} {
  channel_blockage [dict get $buffers $column] [dict get $buffers [expr {$column + 1}]] $halo
  channel_blockage [dict get $buffers [expr {$column + 4}]] [dict get $buffers [expr {$column + 5}]] $halo
}
channel_blockage [dict get $banks 0] [dict get $banks 1] $halo

# ==============================================================================
# Pins
# ==============================================================================

source $::env(FLOW_DIR)/pins.tcl

# ==============================================================================
# Clock reach
# ==============================================================================

# Every clocked cell must lie within 4.1 mm (Manhattan) of its clock pin to
# keep the insertion delay within 3.5 ns at the slow corner. The north-east
# corner beyond that reach from the westmost clock pin gets a hard placement
# blockage, built as a staircase that lies wholly beyond the reach.
set reach 4100.0
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set step [expr {10 * $row_height}]
set pin_x {}
foreach port {clk_core clk_bc clk_tx clk_cfg} {
  lappend pin_x [microns [[[lindex [[$block findBTerm $port] getBPins] 0] getBBox] xMin]]
}
set limit [expr {$reach + [tcl::mathfunc::min {*}$pin_x]}]
for {set y [expr {$core_top - $step}]} {$y > $core_bottom} {set y [expr {$y - $step}]} {
  set x [expr {$limit - ($y + $step)}]
  if {$x >= $core_right} break
  odb::dbBlockage_create $block [dbu [expr {max($x, $core_left)}]] [dbu $y] [dbu $core_right] [dbu [expr {$y + $step}]]
}

# Rows end where the blockage begins. Taps would otherwise fill the corner,
# outside any row that the legalizer accepts.
foreach row [$block getRows] {
  set box [$row getBBox]
  set end [$box xMax]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] && [$area xMin] < $end} {
      set end [$area xMin]
    }
  }

  # A stub between a macro's halo and the blockage gets no tap and no strap,
  # so its fill would float. The row then ends at the macro.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set macro [$inst getBBox]
    set left  [expr {[$macro xMin] - [dbu $halo]}]
    set right [expr {[$macro xMax] + [dbu $halo]}]
    if {[$macro yMin] - [dbu $halo] < [$box yMax] && [$macro yMax] + [dbu $halo] > [$box yMin]
        && $right < $end && $end - $right < [dbu 40.0]} {
      set end $left
    }
  }
  if {$end == [$box xMax]} continue
  set site  [$row getSite]
  set sites [expr {($end - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
