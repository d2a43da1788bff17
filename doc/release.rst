.. ============================================================================
.. release.rst  Release notes of the concentrator block
.. ============================================================================

==============================
Concentrator release 1.0
==============================

1 Release
=========

Release 1.0 is commit ebe901a. Its layout, views and figures come from
the flow of commit d5d1de5 (the last ECO round on the final routes,
runs/20-final-eco.rst). A clone of the repository carries no release tag,
so every release is named by its commit.

Release 1.0 is not signed off. Its sign-off command prints SIGNOFF PASS,
but the project's clock check (make check-clocks) fails on the clock
insertion at ss_100C_1v60, clk_core 3.91 ns and clk_bc 4.05 ns against
3.5 ns, so make signoff ends with an error, and signoff/pending lists the
miss (section 5).
Between d5d1de5 and the release commit, the files that make and the
sign-off command read changed as listed below, and in no other way:

==========================  ==================================================
File                        Change after d5d1de5
==========================  ==================================================
Makefile                    one comment above the detailed-route rule
signoff/pending             the electrical row removed, since run 20's slew
                            and load figures meet every limit
views/                      the views of run 20, written by make views;
                            byte-identical to those that run 21 rebuilt
runs/signoff.csv            run 20's figures (the record check reads them)
.ci/run                     installs missing Debian packages before make ci;
                            neither make nor the sign-off command reads it
==========================  ==================================================

Every other change after d5d1de5 is in README.md, doc/ and runs/, which no
stage reads. ``git diff --stat d5d1de5 ebe901a -- . ':!README.md' ':!doc'
':!runs'`` lists the Makefile, the pending list, the views and .ci/run.

2 Reproduction
==============

Run 21 is `make signoff` from a fresh clone of d5d1de5 with build/ empty
(a link to an empty folder), on 8 threads (NUM_CORES = 8, the Makefile's
default). Its clone was moved to 89af0d7 while the first detailed route
ran. make reads the Makefile at its start, so the flow stages ran with the
Makefile of d5d1de5; the sign-off command and the project's scripts,
which start later, read the pending list, the views and runs/signoff.csv
of 89af0d7, which equal those of the release commit.

Run 21 took 5 h 45 min (07:30 to 13:15 on the development machine), most
of it in detailed routing. Its first detailed route, its ECO routes
(5_2_drt.odb, 5_4_eco_grt.odb, 5_2_eco.odb, 5_2_route.odb) and its final
database, netlist and DEF (6_final.odb, 6_final.v, 6_final.def) are
byte-identical to those of runs 19 and 20, which reached the same stages
from other starting points. Its views equal run 20's: the LEF, the netlists
and the committed views byte for byte, the SPEF files apart from the date
in their header, and the GDS apart from the time stamps of its library and
structure records (compared record by record with those stamps left out).

Its sign-off printed ``SIGNOFF PASS concentrator: 31 passed; not
applicable: frozen, levels, record``, and the figures that it records equal
runs/signoff.csv. Its project scripts gave the results of run 20:
check-views, the four-state checks, the scan shift, check-hold,
check-hold-area and check-utilization pass, and check-clocks fails on the
clock insertion at ss alone (section 5), so make signoff ends with an
error, as the pending row states.

Run 22 is `make signoff` of the release commit (ebe901a) itself from a fresh clone with build/
empty, on 8 threads, in 4 h 12 min. Its final database, netlist and DEF
are byte-identical to those of run 21, its sign-off printed ``SIGNOFF PASS
concentrator: 31 passed; not applicable: frozen, levels, record`` with the
recorded figures of run 20 and left runs/signoff.csv and views/ unchanged,
and its project scripts gave run 21's results, check-clocks failing on
the insertion at ss alone (runs/20-final-eco.rst, section 8).

3 Release bars
==============

``signoff run signoff/concentrator.toml --release --out build/signoff-release -j 8``
was run on run 21's build, in its clone moved to f255ead, whose files read
by the sign-off command equal those of the release commit. It printed, at
its end (each check's line without its notes, the figures and the
verdict, in 41 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  bench        14 of 14 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  crossings    5 of 5 items passed, 163 s
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  grid         7 of 7 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  electrical   19 of 19 items passed, 291 s
    PASS  slack        45 of 45 items passed, 296 s
    PASS  corners      12 of 12 items passed, 313 s
    PASS  placement    4 of 4 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 607 s
    PASS  exceptions   3 of 3 items passed, 608 s
    PASS  sdc          25 of 25 items passed, 608 s
    PASS  constrained  19 of 19 items passed, 608 s
    PASS  power        6 of 6 items passed, 653 s
    PASS  macros       11 of 11 items passed, 694 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  routing      6 of 6 items passed, 797 s
    PASS  equiv        6 of 6 items passed, 955 s
    PASS  gatesim      16 of 16 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  rtl          6 of 6 items passed, 1194 s
    PASS  lvs          11 of 11 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 2455 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_event_cycles=66.01 synth_cells=47388 die_area_um2=6.5083e+06 core_area_um2=6.3988e+06 cell_area_um2=8.4968e+05 wire_length_um=3.7853e+06 power_mw=164.87 period_ns=13.333 setup_slack_ns=0.079609 hold_slack_ns=0.044002 timed_endpoints=56691 exceptions=32 excepted_endpoints=22566 max_delays_ns=12.475
    SIGNOFF PASS concentrator: 32 passed; not applicable: frozen, levels

Under the release bars the mutants check counts the testbench alone. It
caught 28 of the 30 mutants of the draw and all 20 of the control draw.
Survivor 10 (the first stage of u_reset_port_bc without reset) can be
observed by no test that the interface specification allows, and survivor
18 (the enable of u_gate_input_buffer_5 held at 1) only adds clock edges;
the clock-gate testbench, an extra bench that the release bars do not
count, catches it. Both are described in runs/runs.rst.

On run 22's build, the make signoff of the release commit itself, the same command
(-j 8, in 26 minutes) printed ``SIGNOFF PASS concentrator: 32 passed; not
applicable: frozen, levels``, with the same figures line and no check
failed. On run 20's build, the same command (with -j 6) had printed
``SIGNOFF PASS concentrator: 32 passed; not applicable: frozen, levels``
(runs/20-final-eco.rst, section 7).

4 Views delivered
=================

make views writes the views below into build/views from the final database
and the sign-off extraction, and make signoff calls it. The sizes are
those of run 21 (and run 20). The abstract, the Liberty models and the port
SDCs are also committed in views/, and the sign-off command holds the
committed copies equal to the rebuilt ones.

========================================  ============  =====================================
File                                      Bytes         Content
========================================  ============  =====================================
concentrator.gds                          131,754,168   final layout, SRAM layouts merged
concentrator.lef                          86,573        abstract: outline, pins, obstructions
                                                        on met1 to met4, met5 supply pins
concentrator_func_ss_100C_1v60.lib        271,054       timing model, func, ss
concentrator_func_tt_025C_1v80.lib        271,053       timing model, func, tt
concentrator_func_ff_n40C_1v95.lib        271,054       timing model, func, ff
concentrator_shift_ss_100C_1v60.lib       669,510       timing model, shift, ss
concentrator_shift_tt_025C_1v80.lib       669,509       timing model, shift, tt
concentrator_shift_ff_n40C_1v95.lib       669,510       timing model, shift, ff
concentrator.v                            9,858,865     final netlist without supply pins
concentrator.pg.v                         43,426,425    final netlist with supply pins
concentrator_ss_100C_1v60.spef            85,954,086    parasitics, ss (the kit's max rules)
concentrator_tt_025C_1v80.spef            85,015,842    parasitics, tt (nom rules)
concentrator_ff_n40C_1v95.spef            84,237,800    parasitics, ff (min rules)
func.sdc                                  8,661         port constraints, func mode
shift.sdc                                 5,268         port constraints, shift mode
========================================  ============  =====================================

make check-views passed on them in run 21 (and run 20): the LEF's 430
signal pins against the netlist's ports and the GDS pin labels, the six
Liberty models against flat timing of the final database with its SPEF
in the same mode and corner (33 port groups in func and 22 in shift,
within 20 ps or 2%), and each mode's SDC read on the final netlist with
check_setup clean. Each of these checks was seen to fail on a bad input
(runs/10-hand-off-views.rst). The use of the views is given in the
Concentrator integration notes.

5 Open items
============

=======================================  =====================================================
Item                                     Figure and run
=======================================  =====================================================
clock insertion at ss (signoff/pending)  clk_core 3.91 ns and clk_bc 4.05 ns against 3.5 ns
                                         (run 20, make check-clocks; run 21 the same); met at
                                         tt (2.30 ns worst) and ff (1.57 ns); three attempts
                                         in runs/11-clock-distribution.rst
IR drop at the chip's feed points        0.04% fed over every met5 pin shape (run 20 sign-off,
                                         ir); the drop from the chip's own bumps or pads is
                                         not measured
ECO antenna repair                       flow/eco_detail.tcl's antenna repair routes clock
                                         distribution nets again outside their comb; the
                                         last round lays them again (two nets in run 20)
mutant survivor 10                       observable by no allowed stimulus (section 3)
=======================================  =====================================================

The integration notes (section 14) give what these items mean for the
chip's top level.

6 Continuous integration
========================

.ci/run installs the Debian packages that it needs where they are missing
(make, tcl, git), checks that the tools and the kit are present, and calls
make ci, the README's test command: the four-state check, lock, design,
bench, coverage and mutants, the flow to a placed and stitched database,
the floorplan check, the scan shift and the early sign-off. From a fresh
clone of the release commit (ebe901a) with HOME unset and build/ empty,
``env -u HOME .ci/run`` passed in 2,152 s (36 minutes) on 8 threads, beside
a make signoff on the same machine; its early sign-off and its
``--only lock,design,bench,coverage,mutants`` run each printed SIGNOFF
PARTIAL with 5 checks passed and none failed, as those partial runs do,
and its exit status was 0. This result is recorded in a commit after the
release commit.
