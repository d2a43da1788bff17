.. ============================================================================
.. 10-clock-breakdown.rst  Clock insertion and slew of run 10 by stage
.. ============================================================================

Run 10: clock insertion by stage
================================

Run 10's routed block misses the insertion limit at ss in clk_core and clk_bc
and the clock-pin slew limit at tt. flow/clock_breakdown.tcl was run on its
6_final.odb with the sign-off SPEFs of ss_100C_1v60 and tt_025C_1v80, one
corner a session::

  DATABASE=build/concentrator-run10/results/sky130hd/concentrator/base/6_final.odb \
  CORNER=ss_100C_1v60 SPEF=build/spef-10/ss_100C_1v60.spef \
    openroad -no_init -threads 4 -exit flow/clock_breakdown.tcl

For the latest and the earliest clock pin of each functional clock, the
script lists every stage from the port, and at tt it lists the nets of the
register clock pins over 150 ps. Delays carry the 5% late derate of the SDC.
Wire lengths are the routed centre lines of the database, vias left out.

Parasitics
----------

The SPEF is read with the divider of its own header. With the STA divider
set to ``|`` beforehand, as flow/check_clocks.tcl does, 127 nets in the
trees of the clock-gate copies find no parasitics (STA-1648 and STA-1650),
because their database names hold an escaped slash. Read in full, the SPEF
leaves only 932 drivers without a net (tree-builder clkload cells, unused
SRAM outputs, tie cells). The clk_core skew and the slew count change, as
listed below. The insertion of every clock and the skew of the other three
stay the same at ss and tt; ff was not compared.

=========================  ===================================  ==================
Figure                     check_clocks.tcl (divider ``|``)     full SPEF
=========================  ===================================  ==================
clk_core skew, ss          1.236 ns                             1.019 ns
clk_core skew, tt          0.677 ns                             0.550 ns
clock pins over 150 ps     598 of 12,952                        731 of 12,952
=========================  ===================================  ==================

The full reading reproduces sign-off's 731 pins and 514.21 ps. clk_core
skew at tt then meets its limit.

Latest sinks at ss
------------------

The latest paths of clk_core and clk_bc run through nine and eight pad
stages, which the balancing after the tree put ahead of the gate or tap.
Each pad is a clkbuf_16 into about 0.01 pF and costs 0.21 ns, so the pads
alone take 2.0 and 1.8 ns. The stages of each latest path are summed by kind
below (ns, with derate).

===================  ========  ========  ========  ========
Kind                 clk_core  clk_bc    clk_tx    clk_cfg
===================  ========  ========  ========  ========
port drive           0.058     0.058     0.058     0.058
trunk and branch     1.160     1.666     1.676     0.609
tap                  0.623     0.266     0.215     0.227
pads                 2.035     1.842     0.214
clock gate           0.329
tree below the tap   1.951     1.443     0.679     0.950
total                6.156     5.275     2.842     1.844
===================  ========  ========  ========  ========

A single clkbuf_16 trunk stage of 1.1 to 1.4 mm costs 0.49 to 0.67 ns. The
tree below the clk_core gate is the slowest part left once the pads are set
aside. Its middle buffer drives 12 loads on 1,755 um of wire (0.459 pF) with
a 0.690 ns output slew, and the leaf that it feeds then needs 0.699 ns::

  #   Instance                                     Master     Loads    Load    Wire  Layers                                   Slew in    Slew    Cell     Net  Arrival
  15  clkbuf_0_u_input_buffer_5.clk                clkbuf_16      2   0.095     431  met3 193, met2 15, met4 224                0.100   0.170   0.337   0.005    4.547
  16  clkbuf_1_1__f_u_input_buffer_5.clk           clkbuf_16     12   0.459    1755  met3 703, met2 656, met1 70, met4 326      0.170   0.690   0.733   0.023    5.303
  17  clkbuf_leaf_13_u_input_buffer_5.clk          clkbuf_16     13   0.240     956  met1 393, met2 482, met3 81                0.691   0.362   0.699   0.153    6.156

The earliest clk_core sink (u_event_sequencer.table_record[3][28], middle
arrival 4.843 ns) sits under clk_core_tap_1_0_registers, behind the same
nine pads. Its tree below the tap takes 0.735 ns against 1.951 ns below the
gate of input buffer 5, which outweighs its longer trunk and makes most of
the 1.019 ns skew. The earliest clk_bc sink (u_port_fifo_7, 4.439 ns) reaches its tap over a
2,671 um branch stage (0.448 pF, 0.770 ns) and a single pad.

Clock pins over 150 ps at tt
----------------------------

Every one of the 731 pins hangs on a net driven by a tree-builder clkbuf_16.
No trunk buffer, tap, pad or clock gate drives one of them. The counts by
kind of driver are listed below.

====================================  =====  =====  =================
Driver                                Nets   Pins   Nets with an SRAM
====================================  =====  =====  =================
tree leaf (clkbuf_leaf_*)             28     695    13
tree buffer also driving registers    13     36     2
====================================  =====  =====  =================

Most leaf nets carry 30 or 31 loads, the clustering size of the tree
builder with an SRAM pin or an antenna diode, on 380 to 1,440 um of wire,
which makes 0.134 to 0.311 pF. The inner nets carry 0.14 to 0.49 pF on 0.5
to 2.1 mm. The far pins lag the driver by at most 4 ps on most nets and by
up to 33 ps::

  Net                                                  Kind       Driver      Over Loads SRAMs    Load    Wire   Drive   Worst
  clknet_leaf_8_clk_bc_tap_1_1_registers_out           tree leaf  clkbuf_16     30    31     0   0.166     487   0.178   0.179
  clknet_leaf_6_u_gate_merge/u_cell_copy_3_gclk        tree leaf  clkbuf_16     30    31     0   0.144     572   0.157   0.190
  clknet_leaf_17_u_input_buffer_7.clk                  tree leaf  clkbuf_16     30    31     1   0.311    1442   0.316   0.319
  clknet_2_3__leaf_merge_clk                           tree inner clkbuf_16      1    15     0   0.486    2078   0.489   0.514

The Liberty table of clkbuf_16 gives 150 ps at tt for 0.133 pF
(flow/clock_budget.py), so the leaf nets over the limit are overloaded by
their wire rather than by their pin count.

Kit figures
-----------

flow/clock_budget.py interpolates the NLDM tables of the ss and tt Liberty
and reads the wire figures of setRC.tcl, the tech LEF and the extraction
rules. Its model of a trunk stage (lumped load on the cell, Elmore delay on
the wire) gives 0.641 ns for clk_core_spine_1 against 0.594 ns nominal in
STA, 8% pessimistic. A test layout of 1 mm lines of met3 and met4, 0.3, 0.6
and 0.9 um wide, was extracted with the max and nom rules of sign-off. Every
width gave the same figures (0.232 and 0.171 ohm/um, 0.098 fF/um alone,
0.242 fF/um between two neighbours at minimum spacing on met3 at max), so a
wider trunk gains nothing in sign-off's extraction. Pin access adds about
20 ohm for each pin of a trunk net in run 10's SPEF.

Not checked
-----------

The SRAM Liberty exists only at tt, and its view stands in at ss. The ff
corner was not broken down. The kind of each driver is taken from its
instance name.
