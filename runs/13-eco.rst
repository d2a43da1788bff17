.. ============================================================================
.. 13-eco.rst  Run 13: clock ribs, ECO trials, the SRAM north edges, run 14
.. ============================================================================

==================================================
Run 13: clock ribs, ECO trials and the SRAM edges
==================================================

Run 12 left three classes open besides the clock insertion at ss: 34 tree
pins over the 0.22 ns clock-path slew at ss (18 over 150 ps at tt), 23
pins over the 0.75 ns slew limit and 3 SRAM read outputs over the SRAM's
27.56 fF, and one antenna net. This record gives what was measured on each
before run 13, and the changes that run 13 carries.

1. Clock ribs
=============

A breakdown of every distribution net of run 12's final database, with
sign-off's extraction at ss, put the worst tree pins on ribs that drive a
single node: clk_core_rib_1194_25 ran 1,117 um from its branch in the
channel at x = 1,194 um to a node at x = 94 um, with 0.312 ns at its driver
and 0.330 ns at the node. A rib group of more than one node is split when
it spans more than the 650 um reach, but a single node was not. Eight
single-node ribs ran 895 to 1,117 um. Branch stages of 800 um with three
or four ribs at the far end reached 0.24 ns.

Two changes were tried on run 12's placement, each judged by the
project's clock check with placement parasitics (which read higher than
the routed figures on the spine and passage nets).

=====================================  ==============  ==============  ==============
Item (ss, func, placement parasitics)  Run 12 tree     Branches split  Rib segments
                                                       by reach        (run 13)
=====================================  ==============  ==============  ==============
clk_core insertion                     4.129 ns        4.875 ns        4.145 ns
clk_bc insertion                       4.163 ns        4.172 ns        4.173 ns
Tree pins over 0.22 ns                 79              87              20
Tree pins over 150 ps at tt            not run         48              0
Branches of clk_core                   3               37              3
=====================================  ==============  ==============  ==============

Splitting a run of nodes into branches whose nodes all lie within the reach
gave clk_core 37 branches, each with a passage driver on the spine, and
the spine then carried up to 29 inputs (0.83 ns at one passage input). It
was dropped. Repeating a single-node rib in segments within 650 um, with
700 um branch stages, left 20 pins over at ss on placement parasitics, all
on spine, passage and branch nets, which the routed run 12 met with up to
0.209 ns, and none over 150 ps at tt. Run 13 carries this change (commit
9d4d62b; design specification, section 5.5).

2. ECO trials on run 12's database
==================================

Each trial ran the ECO steps on run 12's detailed route (5_2_drt.odb),
then fill, the final report and GDS, and sign-off's parasitics, slack,
electrical, antenna and clocks with a copy of the configuration that
pointed at the result.

=====================================  ======================  ======================
Item                                   Run 12 (ECO, 3684efb)   Trial A: second repair
                                                               on the new global routes
=====================================  ======================  ======================
Setup, func ss                         +0.230 ns               -2.234 ns (input buffer 7
                                                               dout1[7] to read_data[7])
Slew over 0.75 ns at ss                23 pins                 8 pins on two nets with
                                                               diodes (worst 0.810 ns)
SRAM dout1 over 27.56 fF               3 pins                  30 pins, all of row B
                                                               (worst 199.8 fF)
Antenna nets after the rounds          1                       3
=====================================  ======================  ======================

Trial A repaired slew and load a second time on the parasitics of the new
global routes, with the 30% margin (76 misses without the margin, 290 slew
and 60 load with it; 383 buffers added). The detailed routes of the row B
read nets then detoured more, not less. The buffer that the repair had
put on dout1[12] of input buffer 7 stood 93 um from the pin, and the net
came to 199.8 fF.

Trial B put a buf_4 on every SRAM output whose loads lay over 50 um away,
just beyond the 10 um halo (101 outputs), before the new global route.
The global route still gave 57 row B read pins over 27.56 fF: the net from
dout1[12] of input buffer 7 to its buffer 18 um away came to 0.167 pF, and
the guides of dout1[18] ran 300 um east along the gcell row at the macro
edge, north and back west. Trial B was stopped during its detailed route.

Both changes were taken out of the ECO again. What run 13 keeps from the
trials is the antenna repair on the new global routes: with it the detailed
route began at 195 violating nets instead of 841, and its rounds went 195,
15, 3, 2 and 3. The repair now also protects nets within 20% of the ratio,
on the global routes and in each detailed-route round.

3. The gcell row at the macros' north edges
===========================================

The global route's congestion report of trial B lists 40 gcells over: 39
in the row from y = 1,890.6 to 1,897.5 um, each with capacity 0 and usage
1, which holds the north edge of row A (1,891.4 um), and one in the row
that holds the north edge of row B (1,291.1 um). Each north edge lay 0.8 um
above a gcell boundary (the gcells are 6.9 um from the die origin). As the
global router's obstruction code reads, every gcell that a macro's
obstruction reaches is blocked, so the whole row that holds a north edge
was blocked, and a north pin left it upwards on the one track that the
router adds for pin access. The router then took the nets of the row B
read pins, which face north into the merge band, along the blocked row
until it found capacity. The south edges lay 3.5 um above a boundary, and
the read pins of row A, which face south into the same band, had no load
miss in any run.

A global route without repair on run 13's own placement, and on the same
netlist placed again with every macro's north edge 0.2 um below a gcell
boundary, gave the figures below (the probe script routes the placed
database with the flow's layer adjustments and reports load misses on the
global-route parasitics; clocks are not yet built there, so the clock roots
and gate outputs miss in both).

=====================================  ======================  ======================
Global route of the placed netlist     North edges 0.8 um      North edges 0.2 um
                                       above a boundary        below a boundary
=====================================  ======================  ======================
Gcells over                            34 (row A north edge)   0
SRAM outputs over 27.56 fF             47, all of row B        0
Nets over their load limit, all        134                     19
Wirelength                             4,370,349 um            4,351,961 um
=====================================  ======================  ======================

The floorplan now puts every north edge 0.2 um below a boundary, and the
floorplan check holds it (``macro/*/top_edge``; it fails on run 13's placement
and passes on the new one, with all 72 items). Run 13 was already routing
on the old floorplan, so the change reaches the next run.

4. Run 13
=========

Run 13 is `make signoff` from a clean checkout of commit 9d4d62b (the K5
RTL change and the rib segments), with commit 10180b1 pulled into the
checkout before the ECO stage began; 10180b1 touches only the ECO scripts
and the documents, so a fresh clone of it rebuilds the same stages. While
the complete sign-off ran, its make process was stopped by mistake; the
sign-off run (with --record) went on to its verdict, and of the project's
scripts that follow it in make signoff, check-clocks, check-hold,
check-hold-area and check-utilization were then run by hand on its final
database with sign-off's extraction. check-views, the four-state checks
and the scan shift were not run on run 13.

The complete sign-off printed SIGNOFF FAIL with 27 checks passing. It
failed crossings (u_output_fifo.read_binary[4], the output FIFO's read wrap
bit, which synthesis of the K5 RTL merged with read_gray[4] and which the
configuration did not list), antenna (no net breaks a rule, and the stale
pending row fails the check) and slack (setup, below), and left electrical
open on its pending row.

=====================================  ======================  ======================
Item                                   Run 12                  Run 13
=====================================  ======================  ======================
Setup, worst (func, ss)                +0.230 ns               -0.504 ns, 2 endpoints
                                                               (input buffer 7 dout1[14]
                                                               to read_data[14])
Hold, worst (both modes, ss and ff)    +0.042 ns               +0.043 ns
Hold at tt (check_hold_tt)             func +0.114 ns, shift   func +0.129 ns, shift
                                       +0.090 ns               +0.145 ns
Slew over 0.75 ns at ss                23 pins                 60 pins (worst 1.901 ns
                                                               at wire21569/A)
SRAM outputs over 27.56 fF             3 pins                  28 pins, all of row B
                                                               (worst 164.2 fF)
Antenna nets                           1                       0
Insertion at ss, clk_core / clk_bc     3.98 / 3.92 ns          4.12 / 4.02 ns
Skew, worst                            0.43 ns                 0.42 ns (clk_core, ss)
Tree pins over 0.22 ns at ss           34                      18 (worst 0.322 ns)
Tree pins over 150 ps at tt            18                      2 (worst 0.190 ns)
Hold-repair area                       0.52%                   0.54% of 905,264 um2
Utilization                            46.8%                   46.9%
Power on the workload (tt)             158.8 mW                159.0 mW
=====================================  ======================  ======================

The ECO's antenna rounds went 162, 9, 3, 1 and 0 nets. The row B read
outputs, which the floorplan change of section 3 addresses, account for
the load misses, the setup miss and most of the slew misses. Of the 18
tree pins over at ss, the worst lay on a rib segment that crossed input
buffer 5 at y = 935.7 um to a node in the west gap of row B, and eight on
rib inputs at the far ends of branch stages.

5. Run 14, started
==================

Run 14 is `make signoff` from a clean checkout of commit b6378f1 (the
floorplan of section 3), started again at the clock tree stage on commit
a64e8d0, whose changes touch only the clock tree stage and the sign-off
configuration (the crossing entry above):

- a passage driver feeds at most eight branches and starts with a
  clkinv_4; the first tree of run 14 hung 29 branch drivers on one passage
  driver (0.33 ns at ss, 0.22 ns at tt on placement parasitics),
- a rib whose level line would cross a macro runs 20 um beyond the nearer
  edge of the row.

On run 14's placement with placement parasitics the tree then has 23 pins
over 0.22 ns at ss and 6 over 150 ps at tt, all on spine and passage nets,
and clk_core insertion at ss is 4.26 ns. The routed spine and passage nets
of runs 12 and 13 met both limits. Run 14 was routing when this record was
written; its figures follow in its own record.
