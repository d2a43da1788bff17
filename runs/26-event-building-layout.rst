.. ============================================================================
.. 26-event-building-layout.rst  New layout for the event-building changes
.. ============================================================================

Run 26: the layout of the event-building changes
================================================

Five faults of event building and of the constraints were mended in one
change of the RTL, the constraints and the sign-off configuration, and the
block was laid out again from synthesis with the single-stage clock tree of
run 25. Run 26 is `make signoff NUM_CORES=8` in a fresh clone of commit
7f3ab55 with build/ empty. The clone was pulled to c242c38 during placement,
so the clock tree stage read that commit's flow/clock_trunks.tcl, which
differs from 7f3ab55's in a comment alone, and to later commits after the
clock tree stage, which change the bench, the project's check scripts and
the documents but no input of a flow stage.

Changes
-------

========================================  =====================================================
Fault                                     Change
========================================  =====================================================
A set applied between a disabled port's   Every action of a leaf on its record, a discard
discard and its injected end-of-event     included, begins the record (leaf_act of
word reached that record                  input_buffer), so the record keeps the set that the
                                          discard applied
Packets of 0 and 1 hits took 3.1 and 3.4  The record table holds eight records, at most four
clk_core cycles                           of them ahead of any port
ORBIT_LENGTH was cleared between clk_bc   ORBIT_LENGTH is cleared by the bunch counter's own
edges while the bunch counter ran         reset, whose assertion is synchronous
The hold-repair split could not show a    A hold buffer is classified by the launch and
crossing                                  capture clocks of the hold paths through it
Held-register exceptions reached the      The gate enables are taken out of those exceptions
clock gate enables, and the port FIFO     in func and shift, and the port FIFO crossing names
crossing named the whole read pointer     read_binary[3], the wrap bit at depth 8
========================================  =====================================================

Tests
-----

Each test was run on the RTL before the change (commit da80663) and after.

===========================================  ==========================  ==========================
Test                                         Before                      After
===========================================  ==========================  ==========================
ports, enable_at_record_entry (seed 9)       fails: 3 packets with port  passes, 168 packets
                                             0's hit alone and the
                                             missing-port flag,
                                             MISSING_COUNT 3
workload, packet_rate (seed 10)              fails: 3.17 cycles per      passes: 2.02, 2.95, 3.96,
                                             empty packet, 3.45 per      5.04, 5.97 and 7.99 for 0,
                                             one-hit packet              1, 2, 3, 4 and 6 hits
make probes, ORBIT_LENGTH watch under        fails: 8 changes between    passes
rst_bc_n (ports, orbit_length_reset)         clk_bc edges
===========================================  ==========================  ==========================

The watch binds into bunch_counter, so it is built only by make probes and
not by sign-off's bench or its netlist runs, which leave BENCH_RTL_PROBES
undefined.

The hold-repair split was run on the clock tree stage's database (236 hold
buffers, none on a path between clocks, the clk_bc to clk_tx paths into
marker_previous found at +0.386 ns) and on a copy of it with one delay cell,
named as hold repair names its cells, put ahead of marker_previous's D pin.
The copy printed one buffer under crossings and the pair clk_bc to clk_tx.
