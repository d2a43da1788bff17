.. ============================================================================
.. release.rst  Release notes of the concentrator block
.. ============================================================================

==============================
Concentrator release 1.1
==============================

1 Release
=========

Release 1.1 is commit 4da8ea9. Its layout, views and figures are those of
run 27 (runs/27-event-list-layout.rst): the RTL of commit 3baeb7d laid
out with the flow of commit 7bb7224. A clone of the repository carries no
release tag, so every release is named by its commit.

Release 1.1 is signed off. Its sign-off printed ``SIGNOFF PASS
concentrator: 31 passed; not applicable: frozen, levels, record``, every
project script of make signoff passed (check-clocks, check-hold,
check-hold-area, check-utilization, check-views, the four-state checks on
the RTL and the final netlist, and the scan shift on the final netlist),
and signoff/pending is empty.

The changes since release 1.0 (commit ebe901a) that reach the block's
ports are listed below. Each fault has a test in the testbench that fails
on the RTL before its change and passes after it
(runs/26-event-building-layout.rst and runs/runs.rst).

==========================================  =====================================================
Fault of release 1.0                        Change
==========================================  =====================================================
A configuration set applied between a       Every action of a port on its record, a discard
disabled port's discard and its injected    included, begins the record, so the record keeps the
end-of-event word reached that record       set that the discard applied
Packets of 0 and 1 hits took 3.1 and 3.4    The record table holds eight records, at most four
clk_core cycles                             of them ahead of any port; such packets follow at
                                            n + 2 cycles
ORBIT_LENGTH was cleared between clk_bc     ORBIT_LENGTH is cleared by the bunch counter's own
edges while the bunch counter ran           reset, whose assertion is synchronous
Hits dropped under a long tx_suspend with   Each event list holds 20 entries, one for each record
busy obeyed                                 that can wait for a port
An orbit word numbered 0 after rst_bc_n     The bunch counter clears one clk_bc edge after
with an odd orbit count, and a waiting      orbit_rst_n falls, and the transmitter takes no
word lost                                   restart while orbit_rst_n is low
Clock insertion at ss over 3.5 ns           The single-stage clock distribution of runs 24 and
(clk_core 3.91 ns, clk_bc 4.05 ns)          25: 3.212 and 3.291 ns in run 27
==========================================  =====================================================

The pins, their layers and their places are those of release 1.0. The
port timing, clock insertion and scan chains of the views changed with
the layout (Concentrator integration notes, sections 4, 5.2 and 8).

Between 7bb7224 and the release commit the files that make and the
sign-off command read changed only in signoff/pending (the clock insertion
row removed, since run 27 meets it), in views/ (the views of run 27, written
by make views) and in runs/signoff.csv (run 27's figures, which the record
check reads). Every other change after 7bb7224 is in README.md, doc/ and
the run records and pictures of runs/, which no stage reads.

2 Reproduction
==============

Run 28 is `make signoff NUM_CORES=12` from a fresh clone of commit 36a16ab
with build/ empty (a link to an empty folder). The files that make and the
sign-off command read are the same at 36a16ab and at the release commit.
Its databases were compared byte for byte with run 27's as they were
written: synthesis (1_synth.odb and 1_2_yosys.v), floorplan, placement, the
clock tree stage, global route, the first detailed route, the ECO's repairs,
routes and the three passes of its last round, fill, and the final
database, netlist and DEF (6_final.odb, 6_final.v, 6_final.def) are
identical, and the ECO's extraction differs only in the date of its
header. The final database was written 4 h 46 min after the start, beside
CI and the release bars (section 3), and its views equal the committed
ones byte for byte. Its own sign-off, on that final database, passed every
check up to drc and was then stopped, before drc and the four checks that
follow it had run; its project scripts did not run. Run 27's results on the same
database are given in section 1 (runs/27-event-list-layout.rst).

3 Release bars
==============

``signoff run signoff/concentrator.toml --release --out build/signoff-release -j 3``
was run on run 27's build in a clone of commit 970cc6a, whose files read by
the sign-off command equal those of 36a16ab and of the release commit. It
printed, at its end (each check's line without its notes, the figures and
the verdict, in 61 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  crossings    5 of 5 items passed, 471 s
    PASS  grid         7 of 7 items passed, 683 s
    PASS  placement    4 of 4 items passed, 692 s
    PASS  lvs          11 of 11 items passed, 1396 s
    PASS  parasitics   3 of 3 items passed, 1824 s
    PASS  electrical   19 of 19 items passed, 1824 s
    PASS  slack        45 of 45 items passed, 1827 s
    PASS  corners      12 of 12 items passed, 1831 s
    PASS  power        6 of 6 items passed, 1909 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  routing      6 of 6 items passed, 2084 s
    PASS  macros       11 of 11 items passed, 2092 s
    PASS  bench        18 of 18 items passed, 2296 s
    PASS  ir           2 of 2 items passed, 2353 s
    PASS  clocks       16 of 16 items passed, 2514 s
    PASS  exceptions   3 of 3 items passed, 2514 s
    PASS  constrained  19 of 19 items passed, 2514 s
    PASS  sdc          25 of 25 items passed, 2514 s
    PASS  equiv        6 of 6 items passed, 3240 s
    PASS  gatesim      24 of 24 items passed, 3449 s
    PASS  rtl          6 of 6 items passed, 3614 s
    PASS  mutants      2 of 2 items passed, 3668 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_event_cycles=66.01 synth_cells=52394 die_area_um2=6.5083e+06 core_area_um2=6.3988e+06 cell_area_um2=8.8185e+05 wire_length_um=4.2438e+06 power_mw=154.81 period_ns=13.333 setup_slack_ns=0.13559 hold_slack_ns=0.051571 timed_endpoints=59612 exceptions=32 excepted_endpoints=25570 max_delays_ns=12.475
    SIGNOFF PASS concentrator: 32 passed; not applicable: frozen, levels

Under the release bars the mutants check counts the testbench alone. It
caught 28 of the 30 mutants of the draw and 19 of the 20 of the control
draw. Survivor 10 (the first stage of u_reset_port_bc without reset) and
survivor 109 (none_taken held at 1 in the event sequencer's cfg_accept) can
be observed by no stimulus that the interface specification allows, and
survivor 18 (the enable of u_gate_input_buffer_5 held at 1) only adds clock
edges; the clock-gate testbench, an extra bench that the release bars do
not count, catches it. All three are described in runs/runs.rst.

4 Views delivered
=================

make views writes the views below into build/views from the final database
and the sign-off extraction, and make signoff calls it. The sizes are
those of run 27. The abstract, the Liberty models and the port
SDCs are also committed in views/, and the sign-off command holds the
committed copies equal to the rebuilt ones.

========================================  ============  =====================================
File                                      Bytes         Content
========================================  ============  =====================================
concentrator.gds                          138,756,812   final layout, SRAM layouts merged
concentrator.lef                          86,573        abstract: outline, pins, obstructions
                                                        on met1 to met4, met5 supply pins
concentrator_func_ss_100C_1v60.lib        271,044       timing model, func, ss
concentrator_func_tt_025C_1v80.lib        271,052       timing model, func, tt
concentrator_func_ff_n40C_1v95.lib        271,054       timing model, func, ff
concentrator_shift_ss_100C_1v60.lib       669,458       timing model, shift, ss
concentrator_shift_tt_025C_1v80.lib       669,501       timing model, shift, tt
concentrator_shift_ff_n40C_1v95.lib       669,510       timing model, shift, ff
concentrator.v                            10,485,235    final netlist without supply pins
concentrator.pg.v                         44,596,951    final netlist with supply pins
concentrator_ss_100C_1v60.spef            96,156,470    parasitics, ss (the kit's max rules)
concentrator_tt_025C_1v80.spef            95,034,703    parasitics, tt (nom rules)
concentrator_ff_n40C_1v95.spef            94,140,197    parasitics, ff (min rules)
func.sdc                                  8,659         port constraints, func mode
shift.sdc                                 5,268         port constraints, shift mode
========================================  ============  =====================================

make check-views passed on them in run 27: the LEF's 430 signal pins
against the netlist's ports and the GDS pin labels, the six Liberty models
against flat timing of the final database with its SPEF in the same mode
and corner (33 port groups in func and 22 in shift, within 20 ps or 2%),
and each mode's SDC read on the final netlist with check_setup clean. Each
of these checks was seen to fail on a bad input
(runs/10-hand-off-views.rst). The use of the views is given in the
Concentrator integration notes.

5 Open items
============

=======================================  =====================================================
Item                                     Figure and run
=======================================  =====================================================
crosstalk                                not analysed. The central channel's clk_core and
                                         clk_bc branch nets run on neighbouring met4 tracks
                                         over up to 1,911 um. Bounds on run 27 with the
                                         coupling between different clocks' nets doubled or
                                         removed keep insertion within 3.5 ns (3.413 ns at ss)
                                         and hold at ff met (+0.004 ns worst); coupling
                                         between clock and data nets is not bounded
                                         (Concentrator design review, section 7, D1)
IR drop at the chip's feed points        0.045% fed over every met5 pin shape (run 27
                                         sign-off, ir); the drop from the chip's own bumps or
                                         pads is not measured
global route repair before the clock     the global route stage repairs on the distribution
nets are straightened                    nets' unstraightened routes (run 27: 3.716 ns
                                         insertion at ss there); the ECO repairs again on
                                         the detailed routes
clock distribution review                R1 and R3 to R7 of the Concentrator design review,
                                         section 6, and D2 of its section 7
mutant survivors 10 and 109              observable by no stimulus that the interface
                                         specification allows (runs/runs.rst)
=======================================  =====================================================

The integration notes (section 14) give what these items mean for the
chip's top level.

6 Continuous integration
========================

.ci/run installs the Debian packages that it needs where they are missing
(make, tcl, git), checks that the tools and the kit are present, and calls
make ci, the README's test command. From a fresh clone of commit 970cc6a,
whose files that CI reads equal those of the release commit, with HOME
unset and build/ empty, ``env -u HOME .ci/run`` passed in 2,813 s (47
minutes) on 8 threads, beside run 28; its early sign-off and its
``--only lock,design,bench,coverage,mutants`` run each printed SIGNOFF
PARTIAL with 5 checks passed and none failed, and its exit status was 0.

7 Release 1.0
=============

Release 1.0 is commit ebe901a; its notes are this file at that commit. Its
layout came from the flow of commit d5d1de5 (run 20, reproduced by runs 21
and 22 from fresh clones), and it was not signed off: make check-clocks
failed on the clock insertion at ss (clk_core 3.91 ns, clk_bc 4.05 ns
against 3.5 ns), which release 1.1 meets.
