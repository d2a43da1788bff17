.. ============================================================================
.. 08-global-route-detours.rst  Global route with 60 um channels
.. ============================================================================

Run 08: global route detours round row B
========================================

Run 07 (30130d1) repeated the clock tree with the corrected padding and
stopped in the stock global-route stage, which reroutes incrementally for
power recovery whatever the settings and does not allow the overflows left
for detailed routing (GRT-0116). Run 08 (b0a930c) replaced the stage with
the project's own (flow/global_route.tcl); it was started again with the
routed database saved and the worst paths reported before repair, as the
stage now does. It was stopped in the repair after global route.

Clock tree
----------

The corrected padding found all 39 taps and the 20 clock gates. After repair,
with parasitics estimated from placement, the project's clock check read:

==========  ==============================  ==============================  ==============================
Clock       ss_100C_1v60 insertion, skew    tt_025C_1v80 insertion, skew    ff_n40C_1v95 insertion, skew
==========  ==============================  ==============================  ==============================
clk_core    6.268 ns, 0.818 ns              3.638 ns, 0.506 ns              2.517 ns, 0.360 ns
clk_bc      4.773 ns, 0.326 ns              2.778 ns, 0.206 ns              1.921 ns, 0.151 ns
clk_tx      3.364 ns, 0.114 ns              1.913 ns, 0.027 ns              1.325 ns, 0.027 ns
clk_cfg     2.039 ns, 0.059 ns              1.178 ns, 0.038 ns              0.819 ns, 0.028 ns
==========  ==============================  ==============================  ==============================

Skew now meets at ff and tt and in clk_bc, clk_tx and clk_cfg at ss. Repair
after the tree ended at +0.466 ns setup with 545 hold buffers, against
1,001 in run 06.

Global route
------------

::

  met2            647398        ...                                 Max H / Max V / Total Overflow
  Total          2396982        621476           25.93%             2 /  5 / 110
  [WARNING GRT-0115] Global routing finished with congestion.
  [INFO RSZ-0094] Found 1496 endpoints with setup violations.
       0* | ... |  -24.296 |    -2117.1 |    -4001.0 |   1496 | u_gate_input_buffer_2/u_cell/GATE

After 10 iterations the congestion report held 2,050 vertical and 64
horizontal overflows, nearly all in the band of row B (y 800 to 1,200 um,
x 0 to 1,600 um). Every vertical route between the south band and the
merge channel must cross row B in the west margin or in one of the three
60 um channels. Global route cleared most of them by moving nets round the
rows: its total wirelength was 1.65 times the placed HPWL, and single nets
came out up to four times their length. The enable of input buffer 2's
clock gate (a nand2_1 in the merge channel driving the gate below row B and
its copy above row A) carried 1.49 pF and arrived 24 ns late; the branch
of clk_core in column 1 carried 1.55 pF. Repair after global route worked
on 1,496 setup endpoints for over 25 minutes without improving the worst
path beyond -4.3 ns.

Fix
---

The channels between the macros of rows A and B widen from 60 to 100 um,
clock branches run in the middle of the nearest channel instead of over the
macros, and a clock gate that keeps its largest group of registers moves
among them (77ad368, run 09).
