.. ============================================================================
.. 27-event-list-layout.rst  Layout with the event list and orbit marker mends
.. ============================================================================

Run 27: the layout of the event list and orbit marker changes
=============================================================

Run 27 lays out the RTL of commit 3baeb7d, which holds the event-building
changes of run 26 and two more: an event list of 20 entries in each input
buffer, and an orbit marker that the transmitter holds over the bunch
counter's clear. Run 26 never reached its last ECO round, so run 27 is the
first layout of the event-building changes to reach sign-off. It is `make
signoff NUM_CORES=12` in a fresh clone of 3baeb7d with build/ empty. The
clone was pulled to later commits after the clock tree stage. They change
the bench, the run list, the documents and the sign-off configuration's
crossing entry, and none of them is an input of a flow stage up to GDS.

Changes
-------

==========================================  =====================================================
Fault                                       Change
==========================================  =====================================================
Hits dropped under a long tx_suspend with   Each event list holds 20 entries, one for each record
busy obeyed (list of 16, 19 events asked)   that can wait for a port
An orbit word numbered 0 after rst_bc_n     The bunch counter clears one clk_bc edge after
with an odd orbit count, a waiting word     orbit_rst_n falls, and the transmitter takes no
lost                                        restart while orbit_rst_n is low
==========================================  =====================================================

The tests and their results before and after are in runs/runs.rst (the
function runs of commits c0f9ff3 to 9b0d4ea).

Layout up to the ECO
--------------------

Synthesis gave 52,404 cells (run 26: 49,441), the 2,963 more being mostly
the four added entries of each event list. Placement reached 44.9%
utilization. The builder placed 2,844 clock buffers (1,837 leaves, 239 taps
and 584 gate copies), and the clock tree stage's hold repair inserted 239
buffers. make check-clocks's script on the clock tree stage's database
(estimated parasitics), func mode at ss:

========  ======================  ==============
Clock     Figure                  ss
========  ======================  ==============
clk_core  insertion / skew (ns)   3.366 / 0.264
clk_bc    insertion / skew (ns)   3.460 / 0.263
clk_tx    insertion / skew (ns)   2.397 / 0.177
clk_cfg   insertion / skew (ns)   2.309 / 0.108
========  ======================  ==============

No tree pin was over its limit (worst clk_bc_branch_1194_7_3/A, 0.633 ns
against 0.65 ns).

Global route ended with no overflow and 5,621,340 um of guides. On the
routed guides as global route left them, before the stage straightens the
distribution nets, the same script read 3.716 ns (clk_core) and 4.201 ns
(clk_bc) at ss with 11 tree pins over their limit, the worst
clk_bc_rib_1194_19/A at 1.331 ns. The router had taken
clk_bc_branch_1194_6_0_out over 4,754 um of guides for a comb of 1,891 um.
The stage then straightened 105 distribution nets (43,001 um of detour),
but its timing repair (541 buffers for 802 slew misses, 115 hold buffers)
ran before the straightening, on the detoured clock routes. That order is
a weakness of the global route stage: hold repair there read clock
arrivals that the detailed route does not keep. The ECO repairs again on
the detailed routes, so it does not reach sign-off.

Detailed route took 1 h 12 min on 12 threads and ended with no violation
(4,108,419 um of wire, 14 antenna nets). On it, with the ECO's own
extraction, the clock check read 3.105 ns (clk_core) and 3.224 ns (clk_bc)
at ss, skew 0.378 and 0.551 ns, every tree pin within its limit.

ECO
---

The shift-mode round inserted 28 hold buffers (148 cells added). The
functional round found setup +0.118 ns, hold +0.049 ns and 52 slew and
load misses, and inserted 182 buffers and 1 hold buffer. The full reroute
removed 2,385 diodes, and its detailed route needed three antenna rounds
(89 nets, then 12, then 4, left to the last round).

The last round (flow/eco_final.tcl) read setup -1.198 ns at ss on
u_event_sequencer.applied_offset[0][18] and 11 slew misses on its
extraction of the ECO's routes, split two nets with far loads and repaired
setup and hold. It reported +0.096 ns setup and +0.052 ns hold after, with
two antenna rounds (8 nets, then 0). That figure estimates the nets that
the round touched from placement. Sign-off's extraction of the same layout
read setup at -0.186 ns at ss (func), 22 endpoints missing by 2.047 ns in
all, all of them applied_offset registers, and the round's own extraction
of its output read the same -0.186 ns:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 330 s
           fail setup/func/ss_100C_1v60: -0.18552 ns (at least 0),
           u_event_sequencer.write_pointer[2]$_DFFE_PN0P_/Q to
           u_event_sequencer.applied_offset[0][3]$_DFFE_PP_/D; 22 of 28383
           endpoints miss, by 2.047 ns in all

The same sign-off run failed crossings on one unlisted crossing,
u_port_fifo_7.write_binary[3] into its write pointer synchronizer:
synthesis had merged that FIFO's write Gray top bit with the equal binary
wrap bit. Every other check that had run passed, among them equiv, rtl,
gatesim, lvs, routing, antenna, ir, power, clocks and electrical.

Commit 7bb7224 repeats the last round on its own output, extracted again,
until a pass changes no cell (at most three), and lists the write side's
wrap bit of the port FIFOs as a synchronizer source with the read side's.
The route stage was then run again in a copy of the build (from 5_2_eco.odb,
the ECO's database, unchanged), and sign-off after it.

After the repeated last round
-----------------------------

The route stage of 7bb7224 ran from the ECO's database of run 27 in a copy
of its build (the eco_final stamp alone had changed). Its first pass gave
the same lines as before, and the passes on their own extracted output
went on:

=====  ===============  ==============  =============  ==========================
Pass   Setup before     Cells changed   Setup after,   Antenna nets after the
       (ns, ss, func)                   estimated      round's repair
=====  ===============  ==============  =============  ==========================
1      -1.198           18 (2 split)    +0.096         0
2      -0.186           4               +0.121         0
3      +0.062           2               +0.164         0
=====  ===============  ==============  =============  ==========================

Sign-off on the result printed **SIGNOFF PASS** (31 checks; frozen, levels
and record not applicable):

========================  ==========================================================
Check                     Figure
========================  ==========================================================
setup, func, ss           +0.136 ns (write_pointer[3] to applied_offset[0][18])
setup, func, tt / ff      +3.388 / +4.254 ns
setup, shift, ss          +3.524 ns
hold, worst               +0.052 ns (func, ff, reg_wdata[1]); shift +0.086 ns at ff
slew, load                worst slew 0.693 ns at ss (SRAM addr1[7] of input buffer
                          2) against 0.75 ns; SRAM outputs at most 21.73 fF
crossings                 passes, with the write wrap bit listed
size                      48,630 logic cells, 52,394 after synthesis
utilization               47.5% of the core (fill and decap left out)
power, IR drop            154.8 mW on the workload at tt; 0.045% (VDD)
routing, antenna, drc,    clean, 4,243,807 um of wire
lvs
mutants                   29 of 30 (one equivalent) and 19 of 20; 28 of 30 by the
                          bench alone
========================  ==========================================================

The project's scripts on the final database with sign-off's extraction
(make check-clocks, check-hold, check-hold-area and check-utilization, run
by hand on the same database while make signoff's own copies queued):

========  ======================  ==============  ==============  ==============
Clock     Figure                  ss              tt              ff
========  ======================  ==============  ==============  ==============
clk_core  insertion / skew (ns)   3.212 / 0.347   1.817 / 0.202   1.242 / 0.146
clk_bc    insertion / skew (ns)   3.291 / 0.395   1.876 / 0.212   1.284 / 0.155
clk_tx    insertion / skew (ns)   2.284 / 0.296   1.298 / 0.149   0.892 / 0.097
clk_cfg   insertion / skew (ns)   2.178 / 0.086   1.236 / 0.051   0.854 / 0.036
========  ======================  ==============  ==============  ==============

All 36 items of make check-clocks passed in both modes: no clock pin took a
transition from the wrong source edge, and no tree pin was over its limit
(worst trunk pin clk_bc_branch_1194_7_3/A at 0.628 ns against 0.65 ns at
ss, 0.087 ns at tt). Hold at tt was +0.122 ns (func) and +0.185 ns
(shift). Hold repair took 0.54% of 942,698 um2: 240 buffers on scan chains,
265 others, none at crossings or SRAM pins, and no hold buffer lay on a
path between clocks. Utilization was 47.5% (target 45% +/- 3). The
four-state checks on the RTL and on the final netlist passed, and make
signoff's own copies of these scripts gave the same lines. check-views
passed (no FAIL line at any mode and corner), and the scan shift through
the eight chains of the final netlist passed (5,157 cycles at 20 MHz).

runs/route27.png shows the first pass's final database, drawn by make
picture; the later passes changed six cells.

Release bars and reproduction
-----------------------------

``signoff run signoff/concentrator.toml --release --out
build/signoff-release -j 3`` was run on run 27's build in a clone of
commit 970cc6a, whose files that the sign-off command reads equal those of
36a16ab. It printed ``SIGNOFF PASS concentrator: 32 passed; not applicable:
frozen, levels`` in 61 minutes, with the figures line of run 27's sign-off
unchanged. Under the release bars the mutants check counts the bench alone:
its survivors were 10 and 18 of the draw (28 of 30 caught) and 109 of the
control draw (19 of 20); survivor 18 is caught by the clock-gate bench,
which the release bars do not count (runs/runs.rst).

Run 28 is `make signoff NUM_CORES=12` from a fresh clone of 36a16ab with
build/ empty, started at 02:41 on the development machine. Its databases
were compared byte for byte with run 27's as they were written: synthesis
(1_synth.odb and 1_2_yosys.v), floorplan, placement, the clock tree stage,
global route, the first detailed route (5_2_drt.odb), the ECO's shift and
func repairs and the ECO's global route (5_4_eco_grt.odb), its detailed
routes (5_2_eco.odb), the three passes of the last round (5_8_eco_pass_1
to 3), the route stage's result (5_2_route.odb), fill and the final
database, netlist and DEF
(6_final.odb, 6_final.v, 6_final.def) are identical, and the ECO's
extraction differs only in the date of its header. The final database was
written at 07:27, 4 h 46 min after the start, beside CI and the release
bars. Its views equal the committed ones byte for byte. Its sign-off
passed every check up to drc and was then stopped, before drc and the four
checks that follow it (levels, goals, faults and record) had run; the
project scripts did not run, and its build is no longer on the machine.
