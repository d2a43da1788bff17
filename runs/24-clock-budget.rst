.. ============================================================================
.. 24-clock-budget.rst  Fourth attempt at clock insertion, the budget
.. ============================================================================

Run 24: the budget of the fourth attempt at insertion
=====================================================

Release 1.0 misses the insertion limit at ss: clk_core 3.914 ns and clk_bc
4.053 ns against 3.5 ns on the final database (run 20). The fourth attempt
changes the kind of driver rather than the grouping of the tree, with the
levers of the design review (section 5): single clkinv_16 stages over
distance (A), a trunk slew limit above the 0.22 ns of the leaf levels (B),
the branch drivers hung on the spine where a column has no more than eight
branches, and one fan-out level fewer where it helps (C), and the TDC pins
packed west (D). The plan builds a tree only when the budget of the
farthest sink of every functional clock adds up to at most 3.33 ns nominal
with run 11's ratio of measured to modelled delay (2.04 / 1.92). With the
wire capacitance measured on release 1.0's routed tree it does, for one
structure on the tree's own grouping, by 0.06 ns in clk_bc and 0.08 ns in
clk_core.

Method
------

flow/clock_points.tcl read the clock tree stage's database of a make
signoff of 93941c0 (release 1.0's flow, from a fresh clone) and wrote every
balance point (231 register taps and 572 gate copies) with the drivers above
it, its leaves and their registers, and the latest arrival at its registers
at ss with the flow's estimated parasitics. flow/clock_budget.py then times
every point from the kit's ss tables, rise and fall separately, with the
real load of every net: its wire (rectilinear spanning length), the input
pins hung on it, and the Elmore delay of the wire to the next driver.
``make clock-budget`` runs both (about 150 s).

The model was first checked against the tree as built (table 1 of its
output). With the drivers and wires of release 1.0 and the flow's own wire
values, the flow's estimated arrival is 0.965 of the model at the median
point (0.956 to 0.994 over 90% of the 803 points), so the model reads
slightly high.

::

  Table 1. Tree as built: estimated arrival (STA, derated) against the model with the same drivers and wires
    Clock     Latest point                              STA (ns)     Model
    clk_core  u_gate_merge/u_cell_copy_35                  4.122     4.265
    clk_bc    clk_bc_tap_139                               4.320     4.377
    STA over model at 803 points: median 0.965, 5% 0.956, 95% 0.994

The planned distribution keeps the tree's taps, gate copies, leaves and
registers, and replaces everything above them:

- the pin drive of the SDC into a clkinv_8 and a clkinv_16 (finding P1),
- single clkinv_16 stages over the spine, branches and ribs, each split so
  that no stage carries more than the load that keeps it within the trunk
  limit,
- a clkinv_4 ahead of every branch, passage or rib driver hung on a shared
  net (P1), and passage drivers only where a column has more than eight
  branches,
- the polarity set at each rib by its rib and node drivers, a single
  clkinv_16 or a clkinv_4 pair, or one more stage on a rib to one node,
  choosing the fastest that is even (P2),
- and, where it helps, one fan-out level fewer: a rib of gated nodes drives
  the gate copies itself, or a node drives the leaves of its taps itself.

Every combination was timed (tables 2 and 2a of the output), with the trunk limit from 0.22 ns (the
SDC limit of release 1.0) to 0.65 ns, the tree's own grouping or a grouping
by the shortest way to each node ("columns"), a shared spine or one express
trunk for each group of columns, and with or without the fewer level. A
combination counts only where every node, tap and gate copy net stays
within 0.22 ns at ss and every trunk net within its limit. The leaves and
their registers are those of release 1.0, which met 0.22 ns at ss and
150 ps at tt at sign-off, and their slew is not judged again.

Wires
-----

The wire capacitance was measured on release 1.0's routed tree: the first
detailed route of the same build (5_2_drt.odb) was extracted with the
kit's max rules as the ECO's last round does it (flow/eco_extract.tcl), and
the extracted capacitance of each distribution net was divided by its
routed length:

==============  ======  ============  =========  ==========================
Nets            Count   Length (um)   C (pF)     C per length (fF/um)
==============  ======  ============  =========  ==========================
spine           9       5,789         0.819      0.142 (met3)
rib             230     108,104       19.195     0.178 (met3)
branch          74      41,100        7.409      0.180 (met4)
node            156     28,830        5.408      0.188
tap             157     25,682        5.048      0.197
leaf            1,180   112,220       19.941     0.178 (met1, met2)
==============  ======  ============  =========  ==========================

The budget takes 0.178 fF/um for the spine, trunks and ribs, 0.180 for the
branches and 0.197 for the level nets, with the rules' resistance. The
rules alone, with a free track on met3 and the next met4 track taken
(which the 0.6 um trunk spacing does not clear on met4's 0.92 um pitch),
give 0.193, 0.230 and 0.224 fF/um. They are timed as well, for
information.

Result
------

The structure chosen for the build keeps the tree's own grouping and its
spine, with 0.65 ns trunks and one fan-out level fewer where it helps
(table 4 of the budget):

=========  ===============================  ========  =========  =========  ======  =========
Clock      Latest point                     Model     x run 11   Derated    Limit   Trunk slew
=========  ===============================  ========  =========  =========  ======  =========
clk_core   ``u_gate_input_buffer_1/         3.066     3.257      3.420      3.50    0.511
           u_cell_copy_20``
clk_bc     clk_bc_tap_221                   3.078     3.271      3.434      3.50    0.523
clk_tx     clk_tx_tap_228                   1.971     2.094      2.199      3.50    0.481
clk_cfg    clk_cfg_tap_230                  1.407     1.495      1.569      3.50    0.225
=========  ===============================  ========  =========  =========  ======  =========

Every node, tap and gate copy net stays within 0.22 ns (worst 0.217 ns in
clk_bc). clk_core's latest point is a gate copy of input buffer 1 between
rows A and B:

::

  #   Element                                        Cell         Reach    Load   Delay     Sum    Slew Edge
  1   pin drive, buf_4 of the SDC                                     0   0.023   0.089   0.089   0.124 rise
  2   pin driver, small inverter                     clkinv_8         5   0.042   0.139   0.229   0.093 fall
  3   spine, 1528 um stage                           clkinv_16     1132   0.356   0.347   0.576   0.354 rise
  4   passage driver, small inverter                 clkinv_4         5   0.042   0.284   0.860   0.184 fall
  5   passage driver, 8 branch drivers               clkinv_16       50   0.105   0.188   1.048   0.127 rise
  6   branch driver, small inverter                  clkinv_4         5   0.042   0.189   1.237   0.155 fall
  7   branch, 1405 um stage                          clkinv_16     1383   0.416   0.443   1.681   0.416 rise
  8   rib, 4 nodes                                   clkinv_16      290   0.266   0.429   2.109   0.309 fall
  9   node, 8 taps or gate copies                    clkinv_16       73   0.107   0.240   2.349   0.149 rise
  10  gate copy, 2 leaves                            sdlclkp_4       35   0.026   0.407   2.756   0.162 rise
  11  leaf, 16 registers                             clkbuf_16       34   0.054   0.310   3.066   0.117 rise
  modelled 3.066 ns; with run 11's ratio 3.257 ns nominal, 3.420 ns with the late derate

The central channel carries 28 branches of clk_core, so its passage drivers
stay (rows 4 and 5). Without the pairs of release 1.0 the distance costs
0.34 ns per mm, and the spine, branch and rib of this point take 1.22 ns
over about 2.8 mm. The levers take clk_core's modelled latest point from
4.265 ns with release 1.0's drivers to 3.066 ns.

Sensitivity
-----------

The margins are 0.076 ns (clk_core) and 0.062 ns (clk_bc) nominal. With the
rules' wire values the best of all combinations leaves clk_core at 3.418 ns
nominal and the budget would not close, so the measured wires decide. The
model reads 3.5% above the flow's own estimate of release 1.0's tree (table
1), and that estimate read clk_core's insertion at 4.122 ns at the clock
tree stage where sign-off's extraction of the final database read 3.914 ns.
Run 11's ratio adds 6.25% on top.

Lever D was not timed. It reaches clk_bc alone (0.28 ns in run 11's placed
trial), and clk_bc meets without it.

Polarity check
--------------

The new clock polarity check of make check-clocks was run on the same
clock tree stage database at ss and passed (0 of 27,092 sink transitions
from the wrong source edge). A copy with one gate copy
(u_gate_merge/u_cell_copy_209) put behind an extra clkinv_4 failed at tt::

  FAIL  clock_polarity/func/tt_025C_1v80  66 of 27092 sink transitions from the wrong source edge and 0 without a clock arrival, over 13546 sink pins

The 66 transitions are the rise and fall of the gate's CLK pin and of its
32 registers.

Not done
--------

The budget is made on the tree's grouping at the clock tree stage, before
the padding and repair of that stage. The tree of the chosen structure has
not yet been built, so the SDC's clock-path limit, the per-level limits of
check_clocks (P3), the judgment at ss, tt and ff in both modes (P5),
routing, the views and release 1.1 are still to come. clock_budget.py exits 2 on an
unreadable points file, one without clock pins or a missing file (each
tried once), and 1 when the budget does not close.
