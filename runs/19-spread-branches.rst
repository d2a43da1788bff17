.. ============================================================================
.. 19-spread-branches.rst  Run 19: branches spread over the channel
.. ============================================================================

==============================================================
Run 19: branches spread over their channel, repair until still
==============================================================

Run 17 left two kinds of miss on its final database
(runs/16-straight-guides.rst, section 3): 16 tree pins over the 0.22 ns
clock-path slew limit at ss at sign-off, 12 of them at the far ends of the
central channel's branch stages, which ran as one bundle from one passage
column; and one SRAM output, dout1[25] of input buffer 7, at 48.24 fF
against 27.56 fF, with 17 pins over the 0.75 ns slew limit behind it.
Commit 4794796 changes the clock tree stage and the ECO's route step for
these, and run 19 is `make signoff` on it.

1. The changes (4794796)
========================

- flow/clock_trunks.tcl: the branches of one channel start one column
  each, evenly over the free width between the macros' halos, at most
  45 um either side of the passage, and the next clock's branches half a
  column aside. In the central channel the 28 clk_core and 6 clk_bc
  branches now start between x = 1,153 and 1,243 um (run 17: all at
  x = 1,194 um).
- flow/eco_route.tcl: the slew and load repair with the diodes in place,
  its incremental route and the antenna repair go round until the repair
  changes nothing, at most four times. In run 17 the last antenna repair
  had routed dout1[25] of input buffer 7 again, from a 57 um met3 run along
  the macro's north edge to about 250 um up on met4, across on met1 and
  down on met2 (its guides in 5_4_eco_grt.odb), and no repair came after
  it.

A trial of the new route step on run 18's repaired ECO database changed
20, 6, 3 and 4 cells in its four rounds, so it ended on its fourth round
with the step's warning; the report of pins over the limits themselves
(report_check_types, without the repair's margins) that follows the loop
listed none.

2. Reproduction
===============

Run 19 is `make signoff` from a clean clone of 4794796 with build/ empty.
A second checkout, with the clock tree stage of 4794796 in its working
tree, ran the clock tree, global route and routing stages from run 15's
placement beside it (the twin below). Run 19's placement database has the
SHA-1 of run 15's (3_place.odb), and its clock tree and first detailed
route databases those of the twin (4_cts.odb, 5_2_drt.odb), so the twin
ran the same flow ahead of run 19, and the figures below that were read on
the twin's first detailed route are run 19's. The twin's ECO began with
the route step of 6eef39a, was stopped and began again with that of
4794796, and was stopped in its detailed route so that run 19 had the
machine to itself.

3. The clock tree
=================

On the clock tree database with placement parasitics (func, project's
clock check), against run 15's tree on the same placement:

=====================================  ======================  ======================
Item (func; placement parasitics)      Run 15                  Run 19
=====================================  ======================  ======================
Insertion at ss, clk_core / clk_bc     4.207 / 4.327 ns        4.122 / 4.320 ns
Skew at ss, clk_core / clk_bc          0.249 / 0.254 ns        0.262 / 0.255 ns
=====================================  ======================  ======================

Global routing ended with no overflow on any layer, and gave 98
distribution nets straight corridors (11,378 um of detour removed; run 18:
111 nets, 13,862 um).

On the first detailed route, with the flow's extraction written by the
ECO's first step:

=====================================  ======================  ======================
Item (func; project's clock check)     Run 18                  Run 19
=====================================  ======================  ======================
Tree pins over 0.22 ns at ss           0 (worst 0.208 ns)      0 (worst 0.192 ns, at
                                                               clk_core_rib_1194_99
                                                               _pre/A)
Tree pins over 0.19 ns at ss           not counted             4, all on
                                                               clk_core_branch_1194
                                                               _25_1
Tree pins over 150 ps at tt            0 (worst 0.140 ns)      0 (worst 0.125 ns)
Insertion at ss, clk_core / clk_bc     3.906 / 3.975 ns        3.836 / 3.947 ns
Skew at ss, clk_core / clk_bc          0.377 / 0.448 ns        0.375 / 0.457 ns
=====================================  ======================  ======================

The worst pins at ss are again the far ends of one central-channel branch
stage, but 0.016 ns lower than run 18's worst.

4. The ECO
==========

The ECO's route step repaired 23 cells added and 59 added, moved or
resized on its new global routes, then 19 and 7 with the diodes in place,
and changed nothing in its third round, so the loop ended there. The
report of pins over the limits themselves that follows it listed none. It
then gave 94 distribution nets corridors. The twin's route step, from the
same repaired database (5_4_eco_func.odb, byte for byte the same), printed
the same counts; its database differs from run 19's in its bytes, which
was not read further.

5. The final database
=====================

The project's clock check on run 19's final database with the sign-off
extraction (func), against run 17's:

=====================================  ======================  ======================
Item (func; sign-off extraction)       Run 17                  Run 19
=====================================  ======================  ======================
Tree pins over 0.22 ns at ss           16 (worst 0.237 ns)     2 (worst 0.222 ns, at
                                                               clk_core_node_38_2_pre/A
                                                               and a diode on its net)
Tree pins over 0.20 ns at ss           not counted             17
Tree pins over 150 ps at tt            1 (0.151 ns)            0 (worst 0.128 ns)
Insertion at ss, clk_core / clk_bc     4.019 / 4.128 ns        3.936 / 4.055 ns
Skew at ss, clk_core / clk_bc          0.393 / 0.474 ns        0.339 / 0.427 ns
=====================================  ======================  ======================

Of the 17 pins at 0.200 ns or more, 11 are at the far ends of three
central-channel branch stages (rib inputs and the next stage's input,
0.203 to 0.206 ns), 3 are branch and rib drivers' outputs, and 3 are at
rib ends (two node inputs and a diode). In run 17, 12 far ends of branch
stages were over 0.22 ns.

Sign-off's electrical check alone on the final database (`signoff run
--only parasitics,electrical`) read 58 pins over the 0.75 ns slew limit
at ss in both modes and 2 at tt, and no load over its limit. They lie on
about eight nets; most are the write data of input buffer 5 (din0[13],
din0[26], din0[27] and din0[28] and their antenna diodes; din0[13] at
1.256 ns at ss and 0.822 ns at tt). din0[13] is driven by a repair buffer
(wire21772) north of the macro, and its pin is on the macro's south edge.
Its global route in the ECO (5_4_eco_grt.odb) runs west on met3 along the
macro's north edge, south on met4 in the channel between input buffers 4
and 5 and east on met3 to the pin, about 740 um. Its detailed route runs
east on met1 along the north edge to the central channel, 400 um south on
met2 at x = 1,194 um and back west on met1 and met3 along the south edge,
about 1,100 um, with 22 antenna diodes, 11 of them added by the ECO's
detailed route. The detailed router left the net's guides; why, whether
the corridors that the route step gave the distribution nets after the
repair took the guides' tracks, is not yet read.

6. Sign-off
===========

The complete sign-off of run 19 (`make signoff`, --record, from the clean
clone) read the pending list of 4bc5bcc: the clone was moved from 4794796
to 4bc5bcc (fast forward) after its GDS was written and before the
sign-off began, and the two commits between change only the design
specification and the pending list, which no stage reads. The pending
list's electrical row was given run 19's figures from sign-off's
electrical check alone (section 5) before the complete sign-off read it.

It printed SIGNOFF FAIL: 29 checks passed, slack failed and electrical
stayed open on its pending row (58 pins over 0.75 ns at ss and 2 at tt,
section 5; no load over its limit). DRC, LVS, antennas, routing, clocks
(register clock pins at most 87 ps at tt, shift port skew 0.63 ns),
power (164.9 mW on the workload at tt) and IR drop (0.04%) passed.

The worst slack of each mode and corner:

=====  ============  ===============  =====================================================
Mode   Corner        Setup / hold     Worst hold endpoint
                     (ns)
=====  ============  ===============  =====================================================
func   ss_100C_1v60  -0.171 / +0.327  u_command_receiver.link_write_data[30], from
                                      link_data[30]
func   tt_025C_1v80  +3.922 / +0.129  the same (project's check: +0.095 ns)
func   ff_n40C_1v95  +4.608 / +0.045  the same
shift  ss_100C_1v60  +3.583 / +0.399  u_event_buffer.u_bank_0 din0[30], from
                                      u_merge_root.out_data[30]
shift  tt_025C_1v80  +8.048 / +0.159  u_input_buffer_4.out_tag[4] SCD (project's check:
                                      +0.159 ns)
shift  ff_n40C_1v95  +9.761 / +0.065  the same
=====  ============  ===============  =====================================================

Hold repair takes 0.56% of the 910,379 um2 of standard cells (make
check-hold-area): 213 buffers on scan chains (0.23%) and 301 others
(0.33%), none at crossings or SRAM pins.

The project's scripts that follow in make signoff: check-views passed
(430 signal pins against the netlist and 432 GDS labels, every Liberty
model against flat timing in 33 port groups in func and 22 in shift at
each corner within 20 ps or 2%, each mode's SDC and port SDC read on the
netlist with no open item and port slacks within 0.5 ps), the four-state
checks on the RTL and the final netlist passed, the scan shift through all
eight chains of the final netlist passed (4,902 cycles at 20 MHz), and
check-clocks failed on insertion at ss and on the two tree pins of section
5, and check-hold (+0.095 ns in func and +0.159 ns in shift at tt),
check-hold-area (0.56% of the standard-cell area) and check-utilization
(47.0% of the frozen core) passed. make signoff therefore ended with an
error, from the sign-off's verdict and check-clocks.

Setup missed at ss in func by 0.171 ns on 16 endpoints (1.077 ns in all):
u_event_sequencer.write_pointer[2] to u_event_sequencer.applied_offset[0][5],
the path that run 17 met by 0.020 ns. Its data path takes 12.28 ns (run
17: 12.06 ns); the launch register's clock comes through the second stage
of clk_core_branch_1194_17 (3.87 ns) and the capture register's through
clk_core_branch_1194_10 (3.45 ns), 0.42 ns earlier. Its slowest stage is
_36165_ (nor2b_4, 0.945 ns), whose input B_N is one of the pins over the
0.75 ns slew limit (0.898 ns at sign-off; place15683, a buf_12, drives
298 fF on that net). The flow's own final report read +0.17 ns on the same
database with its extraction.

7. What follows
===============

- Setup and slew after the ECO's detailed route. The ECO repairs on the
  first detailed route's extraction and on its own global routes, and
  nothing reads the final routes before sign-off; on run 19 the flow's
  final report read +0.17 ns where sign-off read -0.171 ns, and the nets
  over the slew limit have detailed routes longer than their guides. The
  next change is a last ECO round on the ECO's detailed route, as a
  scripted stage: extraction, repair_design and repair_timing at ss with
  margins against the gap above, then incremental global and detailed
  routing of the changed nets only.
- The central channel. The ECO's global route reported its only overflow
  there (one or two tracks over in gcells between x = 1,131 and 1,235 um),
  where the 34 branches now take the whole width under the double-spacing
  rule. Whether the detailed router left din0[13]'s guides for that reason
  is to be read, and so is whether the upright branch stages, now spread,
  still need the rule.
- Tree slew: 2 pins over 0.22 ns at ss (0.222 ns), both on the net into
  clk_core_node_38_2; 15 more lie between 0.200 and 0.220 ns.
