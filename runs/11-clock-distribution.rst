.. ============================================================================
.. 11-clock-distribution.rst  Second attempt at the clock trees
.. ============================================================================

======================================
Run 11: the planned clock distribution
======================================

The second attempt at insertion, skew and clock slew was made on the placed
database of the frozen outline (RTL of 0053757, the merge enable change aside),
with the clock tree stage run alone on a copy, and judged with
flow/check_clocks.tcl on estimated parasitics at ss_100C_1v60 before any
routing. Run 10's breakdown (runs/10-clock-breakdown.rst) put 2.0 ns of its
6.16 ns on pads, 1.9 ns on the tree builder's levels below the gates and
1.1 ns on two single clkbuf_16 trunk stages.

Each trial below changed one part of the tree, and the figures are those of
the check at ss with the SDC's new 0.22 ns clock-path limit.

=====  ==========================================================  ==============  ==============  ================
Trial  Change                                                      clk_core (ns)   clk_bc (ns)     Tree pins over
                                                                   insertion/skew  insertion/skew  0.22 ns
=====  ==========================================================  ==============  ==============  ================
1      comb of four paralleled clkbuf_16, taps per 700 x 500 um,   5.40 / 0.53     4.04 / 0.48     2,224
       own leaves of 20, SRAM leaf at the macro pin
2      leaves of 16 within 80 um, SRAM pins as leaves, gates of    5.47 / 0.85     4.34 / 0.65     1,417
       three leaves
3      eight paralleled clkbuf_16, padding target fixed in the     4.14 / 0.34     3.79 / 0.34     1,519
       first round
6      ribs: one driver per band feeds the nodes                   4.07 / 0.35     3.77 / 0.33     1,152
7      clkinv_8 and clkinv_16 pairs every 800 um, no paralleling   4.30 / 0.40     4.01 / 0.37     693
8      nodes of up to eight taps or gates within 250 um            4.30 / 0.38     4.10 / 0.38     190
11     a branch for every four ribs, clkinv_4 where drivers hang   4.14 / 0.27     4.08 / 0.26     153
14     ribs within 650 um of their channel                         4.11 / 0.25     4.18 / 0.26     79
=====  ==========================================================  ==============  ==============  ================

Two findings changed the design. First, OpenSTA gives each of several
paralleled buffers on one net the whole load of the net (report_dcalc on
clk_core_spine_1_0 of trial 6 shows a total_output_net_capacitance of
0.312 pF for each of the four clkbuf_16), so paralleling lowers neither the
delay nor the slew that the flow and sign-off time. Each driver became one
clkinv_16 behind a smaller inverter. Second, padding every point to the
latest of each round raised the latest in turn (trial 2 gave a register ten
pads, 2.2 ns), so the target is now fixed in the first round.

The 0.22 ns limit on every pin of the tree caps each driver's load at about
0.2 pF, so each stage reaches about 800 um, and each level fans out to four
to eight. The farthest sinks then sit behind about ten drivers, and the
insertion at ss stays near 4.1 ns against the 3.5 ns limit, while tt and ff
meet it (trial 14: clk_core 2.42 ns at tt, 1.90 ns at ff). The budget of
the design specification (section 5.4) gives the same conclusion from the
Liberty tables.

Trials 4, 5, 9, 10, 12, 13 and 15 were variants of these (branch grouping,
stage lengths of 650 to 1,200 um, spine repeats after four branches), and
each was worse on insertion or slew than its neighbours in the table. Run 11
was built with the settings of trial 14, a buffered enable net for the gate
copies, and drivers of the branches behind a clkinv_4.

The third attempt differed in kind: the TDC pins were packed toward the
west of the north edge (port k over 70 + 145 k to 205 + 145 k um), so that
the capture registers and FIFO write sides of clk_bc, its farthest sinks,
moved toward the clock pins. It was placed and given the same tree on a
copy of the project, and it changes a floorplan rule (each port's pins over
its input buffer), so it was judged and not kept. The figures at the clock
tree stage, estimated parasitics, are given below.

=================================  ==============  ==============  ==============
Run                                clk_core (ns)   clk_bc (ns)     clk_tx (ns)
                                   insertion/skew  insertion/skew  insertion/skew
=================================  ==============  ==============  ==============
run 11, ss_100C_1v60               4.15 / 0.25     4.17 / 0.24     4.15 / 0.19
TDC pins packed west, ss           4.13 / 0.26     3.89 / 0.26     3.86 / 0.18
run 11, tt_025C_1v80               2.42 / 0.17     2.43 / 0.17     2.38 / 0.11
run 11, ff_n40C_1v95               1.71 / 0.15     1.72 / 0.14     1.66 / 0.07
=================================  ==============  ==============  ==============

Moving the TDC pins took 0.28 ns from clk_bc and nothing from clk_core,
whose farthest sinks are the input buffers' own registers beside the
macros of row A, which no pin move reaches. Neither figure comes near
3.5 ns at ss, so the miss stays open with the figures of all three attempts
(run 10: 6.16 and 5.28 ns; run 11 and the packed pins above).
