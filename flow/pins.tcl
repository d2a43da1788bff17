# ==============================================================================
# pins.tcl  Pin placement by edge
# ==============================================================================

# Spreads the named pins evenly from one point to another along an edge, each
# on a routing track of its layer. North and south pins use a vertical layer,
# east and west pins a horizontal one.
proc place_edge_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin lines step
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
  }
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set along [dbu [expr {$from + $index * $pitch}]]
    set track [microns [expr {$origin + round(double($along - $origin) / $step) * $step}]]
    switch $edge {
      north { set location [list $track [microns [$die yMax]]] }
      south { set location [list $track [microns [$die yMin]]] }
      east  { set location [list [microns [$die xMax]] $track] }
      west  { set location [list [microns [$die xMin]] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name width {offset 0}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[[expr {$offset + $bit}]\]"
  }
  return $bits
}

set die        [$block getDieArea]
set die_left   [microns [$die xMin]]
set die_bottom [microns [$die yMin]]

# ==============================================================================
# North edge, TDC ports
# ==============================================================================

# Each port's pins lie over its input buffer. Ports 0 to 3 take the west half
# of a column and ports 4 to 7, whose buffers are in row B, the east half,
# next to the channel that their buses follow south.
dict for {port inst} $buffers {
  set box   [$inst getBBox]
  set west  [microns [$box xMin]]
  set east  [microns [$box xMax]]
  set half  [expr {($east - $west) / 2}]
  set names [concat [bus tdc_data 32 [expr {32 * $port}]] [list "tdc_valid\[$port\]"]]
  if {$port < 4} {
    place_edge_pins $names north met2 [expr {$west + 20}] [expr {$west + $half - 10}]
  } else {
    place_edge_pins $names north met2 [expr {$west + $half + 10}] [expr {$east - 20}]
  }
}

# ==============================================================================
# East edge, serializer port and link words
# ==============================================================================

# The serializer port sits at the south end beside the framer and transmitter.
# The link words enter above the event banks, below the north-east corner that
# clocked cells must not reach.
place_edge_pins [concat [bus tx_data 32] tx_valid tx_suspend] east met3 \
  [expr {$die_bottom + 25}] [expr {$die_bottom + 145}]
place_edge_pins [concat [bus link_data 32] link_valid] east met3 \
  [expr {$die_bottom + 700}] [expr {$die_bottom + 1000}]

# ==============================================================================
# South edge, clocks, resets, register port and busy
# ==============================================================================

# Clocks and resets within 150 um of the south-west corner, on met4 like the
# clock trunks that start there
place_edge_pins {clk_core clk_bc clk_tx clk_cfg} south met4 \
  [expr {$die_left + 30}] [expr {$die_left + 75}]
place_edge_pins {rst_core_n rst_bc_n rst_tx_n rst_cfg_n} south met2 \
  [expr {$die_left + 90}] [expr {$die_left + 135}]

set register_port [concat reg_req reg_write [bus reg_addr 5] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
place_edge_pins $register_port south met2 [expr {$die_left + 200}] [expr {$die_left + 800}]
place_edge_pins busy south met2 [expr {$die_left + 850}] [expr {$die_left + 850}]

# ==============================================================================
# West edge, scan ports
# ==============================================================================

set scan_ports [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
place_edge_pins $scan_ports west met3 [expr {$die_bottom + 100}] [expr {$die_bottom + 900}]

# ==============================================================================
# Every port placed
# ==============================================================================

# place_pin leaves each pin fixed. Every signal port must have one.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: [llength $unplaced] pins have no place: [lrange $unplaced 0 9]"
}
