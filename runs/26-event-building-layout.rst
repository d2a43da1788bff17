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

The clock check now stops when a clock net lacks parasitics in the SPEF
that it reads (design review, finding R2). On the global route stage's
routed-guide database, with one clk_core rib's net taken out of the ss
SPEF, make check-clocks's script printed `FAIL check_clocks could not
run: 1 clock nets without full parasitics ..., first
clk_core_rib_1194_13/Y` and exited 2. With the full SPEF it passed.

Layout
------

Synthesis gave 49,441 cells (release 1.0: 47,388). Placement reached 44% utilization, the clock
tree stage 46%. The builder placed 2,768 clock buffers: 1,773 leaves, 235
taps and 554 gate copies under 248 nodes. The clock tree stage's hold
repair inserted 236 buffers (run 25: 303).

make check-clocks at the clock tree stage (estimated parasitics) and on
the global route stage's routed-guide database (the stage's own
parasitics), func mode:

========  ======================  ==============  ==============  ==============
Clock     Figure                  ss              tt              ff
========  ======================  ==============  ==============  ==============
clk_core  insertion / skew (ns)   3.295 / 0.266   1.937 / 0.182   1.366 / 0.144
          after global route      3.363 / 0.414   1.984 / 0.266   1.410 / 0.201
clk_bc    insertion / skew (ns)   3.499 / 0.261   2.100 / 0.211   1.512 / 0.188
          after global route      3.452 / 0.331   2.029 / 0.208   1.466 / 0.196
clk_tx    insertion / skew (ns)   2.471 / 0.199   1.422 / 0.074   1.003 / 0.040
          after global route      2.505 / 0.201   1.445 / 0.074   1.020 / 0.038
clk_cfg   insertion / skew (ns)   2.466 / 0.210   1.425 / 0.123   0.994 / 0.083
          after global route      2.423 / 0.203   1.400 / 0.116   0.979 / 0.080
========  ======================  ==============  ==============  ==============

No clock pin took a transition from the wrong source edge and no tree pin
was over its limit at either stage, at every corner in both modes. The
worst trunk pin at the clock tree stage was clk_bc_rib_1194_25/A at
0.627 ns against 0.65 ns at ss.

Global route ended with no overflow (5,119,951 um). After the stage's
repair, whose setup repair left u_input_buffer_6.u_memory/read_data[1] at
-0.066 ns on the route's parasitics, the incremental route left 16
overflows in 11 cells of the central channel, which detailed routing
cleared. Detailed route took 1 h 51 min on 8 threads and ended with no
violation, 3,881,179 um of wire and one antenna net, which the ECO
repairs. The ECO's shift-mode round inserted 14 hold buffers, and its
functional round 180 slew and load buffers and 7 hold buffers (worst
slack after it +0.105 ns setup, +0.028 ns hold, on the ECO's own
extraction of the detailed route).

On the placed database (3_place.odb), flow/check_floorplan.tcl passed all
72 items (13,078 scan registers, none without scan), and the scan shift
with every functional input changing passed through all eight chains
(1,634 or 1,635 registers each, 4,953 cycles at 20 MHz). The early
sign-off on the same database passed lock, placement, sdc, constrained and
exceptions (32 exceptions; the two shift-mode exceptions inside clk_scan
rest on the scan shift's assertion, run 23).

After the ECO's detailed route, its antenna repair took 88 nets to 7 in the
first round and 3 in the second. The later rounds, the last ECO round on
the final routes, fill, sign-off, the views, the exit reports and the
project checks of make signoff had not run when this record was written,
so none of their figures exist for run 26.

runs/route26.png shows the detailed route's database (5_2_drt.odb), drawn by
flow/layout_domains.tcl and flow/layout_picture.py as make picture draws
them.

On the ECO's output (5_2_eco.odb, after its detailed route and four antenna
rounds, one antenna net left for the last round), make check-hold-area's
script gave 0.45% of 898,749 um2: 170 hold buffers on scan chains, 230
others, none at crossings or SRAM pins, one buffer with no functional hold
path.
