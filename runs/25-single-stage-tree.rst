.. ============================================================================
.. 25-single-stage-tree.rst  Fourth attempt at insertion, the placed tree
.. ============================================================================

Run 25: the single-stage tree at the clock tree stage
=====================================================

Run 24's budget closed, so the chosen structure was built: the tree's own
grouping and spine, single clkinv_16 stages over distance, the polarity set
at each rib and node, and a 0.65 ns trunk limit. flow/clock_trunks.tcl now
builds it, and the clock tree stage (make cts) ran on the placed database of
release 1.0's flow with 6 threads. Each tree was judged with
flow/check_clocks.tcl at ss, tt and ff in both modes, on estimated
parasitics, before any routing.

Changes to the builder
----------------------

- The spine, branch and rib repeaters are single clkinv_16 stages. A stage
  ends where its wire from the last driver (0.178 fF/um, run 24) and the
  pins hung on it would pass 0.55 pF.
- The branch drivers of a channel hang on the spine unless the channel has
  more than eight branches. Only clk_core's central channel, with 28, keeps
  passage drivers.
- Each rib driver is a single clkinv_16. Its nodes are single clkinv_16
  stages where the count of inverters from the pin to the node output is
  then even, and clkinv_4 and clkinv_16 pairs otherwise. Nothing below a
  node changes (finding P2).
- The pin driver stays a clkinv_8 and clkinv_16 pair, and every branch and
  passage driver starts with a clkinv_4 (P1).

Trial 1 and the spine stage at a channel
----------------------------------------

The first tree let the first spine stage of clk_core run past the central
channel to 2,656 um, as far as its load allowed. The central channel's
passage drivers then hung on a net of 0.650 pF with 0.632 ns of slew at
their inputs, and clk_core's insertion read 3.743 ns at ss (clk_bc 3.463
ns). A channel 500 um or more from the last spine driver now ends the
stage, and a new spine stage starts there when channels lie beyond it.

Trial 2
-------

check_clocks on the clock tree stage's database of trial 2, estimated
parasitics, judged with the SDC's clock-path limit at the 0.65 ns trunk
figure. The stage itself ran with the former 0.22 ns limit in the SDC. Run
again with the 0.65 ns limit (commit ab10f16) ahead of the route, it wrote
a database byte-identical to trial 2's:

========  ============================  ==========  ==========  ==========
Clock     Figure                        ss          tt          ff
========  ============================  ==========  ==========  ==========
clk_core  insertion / skew (ns)         3.375 /     1.982 /     1.405 /
                                        0.274       0.178       0.146
clk_bc    insertion / skew (ns)         3.450 /     2.053 /     1.479 /
                                        0.248       0.184       0.173
clk_tx    insertion / skew (ns)         2.552 /     1.508 /     1.073 /
                                        0.168       0.093       0.065
clk_cfg   insertion / skew (ns)         2.356 /     1.349 /     0.942 /
                                        0.053       0.033       0.025
all       polarity, wrong transitions   0 of        0 of        0 of
                                        27,092      27,092      27,092
all       tree pins over their limit    0 of        0 of        0 of
                                        22,606      22,606      22,606
========  ============================  ==========  ==========  ==========

The worst trunk pin is clk_bc_branch_1194_6_3/A at 0.632 ns at ss against
0.65 ns; the register clock pins reach 0.085 ns at tt against 150 ps. Shift
mode gives the same polarity and slew figures at each corner. Release 1.0's
tree read 4.122 ns (clk_core) and 4.320 ns (clk_bc) at the same stage, and
3.914 and 4.053 ns on sign-off's extraction of the final database, so the
estimate has read 0.21 to 0.27 ns above the extraction, and insertion at ss
meets 3.5 ns on the estimate without a margin. The stage's hold repair
inserted 303 buffers (release 1.0's: 325), most on the TDC capture
registers.

The padding target of each clock is set by its latest unpadded balance
point: clk_core 3.231 ns at a gate copy of u_gate_merge east of input
buffer 7, clk_bc 3.321 ns at clk_bc_tap_221 near the north edge. The stage
added 1,431 pad stages (release 1.0's: 2,088).

Global route
------------

make route then ran the global route stage on this tree (6 threads): no
overflow on any layer, 4,920,431 um of wire against release 1.0's
5,030,693 um. check_clocks on the routed-guide database before the stage's
repair, with the parasitics that the stage writes from its guides
(5_1_grt_slow, _typ and _fast), func mode:

========  ============================  ==========  ==========  ==========
Clock     Figure                        ss          tt          ff
========  ============================  ==========  ==========  ==========
clk_core  insertion / skew (ns)         3.398 /     1.974 /     1.387 /
                                        0.417       0.218       0.155
clk_bc    insertion / skew (ns)         3.393 /     2.010 /     1.443 /
                                        0.354       0.237       0.201
clk_tx    insertion / skew (ns)         2.590 /     1.534 /     1.094 /
                                        0.166       0.091       0.073
clk_cfg   insertion / skew (ns)         2.370 /     1.359 /     0.951 /
                                        0.063       0.039       0.030
all       polarity, wrong transitions   none        none        none
all       tree pins over their limit    none        none        none
========  ============================  ==========  ==========  ==========

runs/tree25.png shows this database (make picture with
PICTURE_DATABASE set to it): 12 pin, spine and passage drivers and 44
branch drivers against release 1.0's 26 and 80.

The worst tree pin at ss is now a leaf input at 0.204 ns against 0.22 ns,
and the worst clock pin at tt 0.087 ns. Skew rose to 0.417 ns in clk_core
at ss, within 0.6 ns.

Detailed route
--------------

The stage's detailed route (5_2_drt.odb, 09:00) ended with no router
violation and no antenna violation after its repair rounds. It was
extracted at each corner with the kit's rules as the ECO's last round does
it (flow/eco_extract.tcl), and check_clocks read it, func mode:

========  ============================  ==========  ==========  ==========
Clock     Figure                        ss          tt          ff
========  ============================  ==========  ==========  ==========
clk_core  insertion / skew (ns)         3.210 /     1.828 /     1.253 /
                                        0.374       0.221       0.161
clk_bc    insertion / skew (ns)         3.283 /     1.881 /     1.284 /
                                        0.503       0.276       0.182
clk_tx    insertion / skew (ns)         2.369 /     1.344 /     0.924 /
                                        0.256       0.129       0.085
clk_cfg   insertion / skew (ns)         2.237 /     1.269 /     0.875 /
                                        0.080       0.048       0.035
all       polarity, wrong transitions   none        none        none
all       tree pins over their limit    8           none        none
========  ============================  ==========  ==========  ==========

Insertion at ss meets 3.5 ns in every clock on extracted parasitics, where
release 1.0 read 3.914 and 4.053 ns. The clock slew check fails at ss on 8
trunk pins over the 0.65 ns limit, the inputs of four clk_core ribs, three
clk_bc ribs and one clk_bc branch stage (worst 0.669 ns at
clk_core_rib_1194_112/A), so check-clocks fails on this database. These
are the far ends of the longest branch stages; the ECO rounds, which run
next, have not yet been judged on them. clk_bc's skew reached 0.503 ns at
ss against 0.6 ns.

After the ECO's detailed route
------------------------------

The ECO's rounds (shift and functional repair, global and detailed route)
then wrote 5_2_eco.odb, and the last round's extraction at ss with the
kit's max rules (5_8_eco_slow.spef) was read by check_clocks, func mode,
ss only:

========  ====================  ==========
Clock     Insertion (ns)        Skew (ns)
========  ====================  ==========
clk_core  3.213                 0.379
clk_bc    3.269                 0.499
clk_tx    2.375                 0.246
clk_cfg   2.245                 0.072
========  ====================  ==========

No clock pin takes the wrong edge, and no tree pin is over its limit
(worst 0.622 ns at clk_bc_rib_1194_18/A against 0.65 ns), so every check
of check-clocks at ss passes on this database. tt, ff, shift mode, setup
and hold were not read on it.

Checks seen to fail
-------------------

- The level limit of check_clocks: with one leaf of a register tap moved
  1,500 um away in a copy of trial 2, the check failed at ss on 16 pins
  over their 0.22 ns limit while under the 0.65 ns trunk limit (worst
  0.558 ns).
- The polarity check failed on a copy of release 1.0's tree with one gate
  copy behind an extra inverter (run 24).

Not done
--------

The per-corner setup and hold on extracted parasitics, the ECO's last
round on the final routes, fill, sign-off and the views have not been
judged on this tree yet; the last round was running when this was
written. The stage count of the builder is greedy by
load and its polarity choice counts inverters, where the budget chose both
by timing, and the review of the changed distribution by someone with no
part in it has not been made. The make signoff of 93941c0 whose placement, clock
tree stage and first detailed route served runs 23 to 25 was stopped in
the ECO's detailed route, so release 1.0's reproduction on this machine
was not completed.
