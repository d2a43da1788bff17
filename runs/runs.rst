.. ============================================================================
.. runs.rst  Table of flow and sign-off runs
.. ============================================================================

Runs
====

Each run that decided something is listed below with the stage it reached.
Setup and hold are the worst slack over all clocks at ss_100C_1v60 in func
mode unless stated. Before the clock tree, clocks are ideal and parasitics
are estimated from placement, so hold figures there say little. Area is
standard cells, taps and macros over the core.

===  =======  ===============  ============  =========  ==========  ========  =====  =====================
Run  Commit   Stage reached    WNS (ns)      TNS (ns)   Hold (ns)   Overflow  DRC    Area, utilization
===  =======  ===============  ============  =========  ==========  ========  =====  =====================
01   c4834fe  synthesis        not timed     not timed  not timed   n/a       n/a    43,815 logic cells
                                                                                     at depth 8
02   0633026  detailed place   +2.311        0.000      +0.095      n/a       n/a    47.6% of 5.89 mm2
03   e1beb01  detailed place   +0.968        0.000      +0.089      n/a       n/a    47.7% of 5.89 mm2
04   e1beb01  global route     not read      not read   -5.476      143       n/a    49% after tree and
              (trial, failed)                           before                       hold repair
                                                        repair
05   c343a58  detailed place,  +0.947        0.000      +0.293      n/a       n/a    47.9% of 5.89 mm2
              scan stitched
06   1690986  global route     +0.056        0.000      +0.050      197       n/a    not read
              (failed)         after tree    after      after tree
                                             tree
07   30130d1  global route     +0.466        0.000      +0.050      110       n/a    not read
              (failed)         after tree    after      after tree
                                             tree
08   b0a930c  global route     -24.296       -2117.1    not read    110       n/a    not read
              (stopped)        after route,
                               before
                               repair
09   77ad368  GDS, full        -3.550        -200.4     -0.004      0         0      48.9% of 5.89 mm2
              sign-off         (ss, func,    (ss)       (ff, func)                   (fill and decap
                               extracted)                                            left out)
10   cf4da8f  GDS, sign-off    -0.872        -2.894     -0.020      0         0      48.8% of 5.89 mm2
              without drc,     (ss, func,    (ss)       (ff, func)                   (fill and decap
              equiv, rtl       extracted)                                            left out)
11   e960def  GDS, full        +0.002        0.000      -0.043      120,      0      46.7% of 6.40 mm2
              sign-off, no     (ss, func,    (ss)       (ff,        cleared          (fill and decap
              ECO              extracted)               shift)      in               left out)
                                                                    routing
12   3684efb  GDS, make        +0.230        0.000      +0.042      70,       0      46.8% of 6.40 mm2
              signoff from a   (ss, func,    (ss)       (ff,        cleared          (fill and decap
              clean checkout,  extracted)               shift)      in               left out)
              ECO                                                   routing
13   10180b1  GDS, sign-off    -0.504        -0.549     +0.043      81,       0      46.9% of 6.40 mm2
              from a clean     (ss, func,    (ss)                   cleared          (fill and decap
              checkout, ECO    extracted)                           in               left out)
                                                                    routing
14   1c9f4c7  GDS, make        +0.211        0.000      +0.047      cleared   0      47.0% of 6.40 mm2
              signoff from a   (ss, func,    (ss)       (ff)        in 4             (fill and decap
              clean checkout,  extracted)                           rounds           left out)
              resumed at the
              global route
15   f3996cd  GDS, make        +0.172        0.000      +0.055      cleared   0      47.0% of 6.40 mm2
              signoff from     (ss, func,    (ss)       (ff)        in               (fill and decap
              run 14's         extracted)                           routing          left out)
              placement
16   cf894d3  first detailed   not read      not read   not read    cleared   0      not read
              route (stopped                                        in
              in the ECO)                                           routing
16b  3676c2a  GDS, sign-off's  not read      not read   not read    cleared   0      not read
              electrical       (electrical                          in
              check only       passes)                              routing
17   3676c2a  GDS, make        +0.020        0.000      +0.054      cleared   0      47.0% of 6.40 mm2
              signoff from     (ss, func,    (ss)       (ff)        in               (fill and decap
              run 15's clock   extracted)                           routing          left out)
              tree; corridors
              of a06fdf5 in
              its ECO route
18   a06fdf5  first detailed   not read      not read   not read    cleared   0      not read
              route; stopped                                        in
              in the ECO's                                          routing
              detailed route
19   4794796  GDS, make        -0.171        -1.077     +0.045      0         0      47.0% of 6.40 mm2
              signoff from a   (ss, func,    (ss)       (ff)                         (fill and decap
              clean clone      extracted)                                            left out)
20   d5d1de5  GDS, make        +0.080        0.000      +0.044      0         0      47.0% of 6.40 mm2
              signoff from     (ss, func,    (ss)       (ff)                         (fill and decap
              run 19's ECO     extracted)                                            left out)
              detailed route;
              SIGNOFF PASS
21   d5d1de5  GDS, make        +0.080        0.000      +0.044      0         0      47.0% of 6.40 mm2
              signoff from a   (ss, func,    (ss)       (ff)                         (fill and decap
              fresh clone,     extracted)                                            left out)
              build/ empty;
              final database
              identical to
              run 20's;
              SIGNOFF PASS
22   ebe901a  GDS, make        +0.080        0.000      +0.044      0         0      47.0% of 6.40 mm2
     (1.0)    signoff from a   (ss, func,    (ss)       (ff)                         (fill and decap
              fresh clone of   extracted)                                            left out)
              the release;
              final database
              identical to
              run 21's;
              SIGNOFF PASS
23   93941c0  detailed place,  not read      not read   not read    n/a       n/a    not read
              scan shift with
              changing
              functional
              inputs (bench
              of dd91a3e)
24   93941c0  clock tree       not read      not read   not read    n/a       n/a    not read
              stage, budget
              of the fourth
              attempt; first
              detailed route
              extracted for
              wire values
25   ab10f16  clock tree       not read      not read   not read    n/a       n/a    not read
              stage of the
              single-stage
              tree, two
              trials;
              insertion at
              ss 3.375 and
              3.450 ns on
              estimate
26   7f3ab55  ECO detailed     -0.066 at     -0.1 at    +0.028      0 after   0      46% after the tree
              route, running;  global        global     (ECO's      global           (fill and decap in)
              RTL of the       route;        route      own         route,
              event-building   +0.105 after             extract)    16 after
              changes          the ECO's                            its
                               repair                               repair
27   3baeb7d  GDS, make        -0.186        -2.047     +0.052      0         0      47.5% of 6.40 mm2
              signoff; fails   (ss, func,    (ss)       (ff, func)                   (fill and decap
              slack and        extracted)                                            left out)
              crossings
27   7bb7224  GDS, sign-off    +0.136        0.000      +0.052      0         0      47.5% of 6.40 mm2
              passes; last     (ss, func,    (ss)       (ff, func)                   (fill and decap
              round repeated   extracted)                                            left out)
              on its output
28   36a16ab  GDS, make        not read      not read   not read    0         n/a    not read
              signoff from a
              fresh clone;
              final database
              equal to run
              27's; sign-off
              stopped before
              drc
===  =======  ===============  ============  =========  ==========  ========  =====  =====================

RTL freeze is declared after runs 09 and 10 on the RTL of commit 4268c77.
Those runs called for no RTL change: their misses lay in the scan
stitching, the floorplan rows, the placement of the row B read registers
and the clock tree. The RTL changed after the freeze in 1b2dc52 (the merge
clock-gate enable, for run 10's setup miss), 922f98d (the input-buffer
clock request, review finding K5), 5b24713 and 7f3ab55 (event building
and the reset of ORBIT_LENGTH, for five faults with failing tests) and
3baeb7d (the event list of 20 and the orbit marker, for two faults with
failing tests). The routed standard-cell area at freeze is
787,374 um2 (run 09), and the outline that 45% gives, a 3,100 x 2,066 um
core in a 3,120 x 2,086 um die, is derived in the design specification
(section 9.1). Later RTL changes need a reason from a report, a review or
a failing test.

Function runs on the RTL are listed below.

========  ===================================  =================================================
Commit    Check                                Result
========  ===================================  =================================================
c4834fe   bench, 8 runs                        7 pass, registers fails (orbit words with
                                               ORBIT_LENGTH 0), fixed in c823653
c823653   mutants, coverage                    20 of 30 and 17 of 20 caught, coverage passes
0633026   mutants after added bench checks     26 of 30 and 20 of 20 (before the parked-set fix)
4268c77   bench, 8 runs                        8 pass, event_cycles 66.01
4268c77   mutants, coverage                    25 of 30 and 20 of 20, coverage passes
19c85f0   bench, mutants, coverage             8 pass; 26 of 30 and 20 of 20; coverage passes
1b2dc52   bench, mutants, coverage             8 pass, event_cycles 66.01; 28 of 30 and 20 of
                                               20; coverage passes
9ac068b   bench, mutants, coverage with the    bench 14 of 14 items pass; 29 of 30 and 20 of 20
          clock-gate testbench (extra bench)   (28 of 30 at a release); coverage passes
922f98d   bench, mutants, coverage after the   bench 14 of 14 items pass, event_cycles 66.01;
          input-buffer request change (K5)     28 of 30 by the bench alone (survivor 10 as
                                               before, mutant 7 equivalent) and 20 of 20;
                                               coverage 100.0% lines, 99.7% branches
5b24713   bench, record table of eight with    suspend fails: a 64-hit packet loses 9 hits
          no limit per port                    and an accept is lost with busy obeyed
7f3ab55   bench, mutants, coverage, table of   bench 14 of 14 items pass, event_cycles 66.01;
          eight with at most four records      25 of 30 and 19 of 20 (survivors 3, 10, 13,
          ahead of a port                      30 and 109); coverage passes
1f04ed2   bench with the enable and packet     16 of 16 items pass; both new runs fail on the
          rate runs; make probes               RTL of da80663, as does the ORBIT_LENGTH watch
a2724bb   bench, mutants, coverage with the    18 of 18 items pass; 28 of 30 and 19 of 20
          port_closes and offset_writes runs   (survivors 10 and 109); coverage 100.0% lines,
                                               99.7% branches
c0f9ff3   bench with the busy_event_lists and  20 of 20 items pass; both new runs fail on the
          orbit_reset_odd runs, event list of  RTL of 5da5d6f
          20, orbit marker held over the
          bunch counter's clear
38b13a4   bench, mutants, coverage, the new    18 of 18 items pass; 27 of 30 and 19 of 20
          parts chained onto runs 10 and 11    (survivors 10, 29 and 109, mutant 7
          (the design allows 12 runs)          equivalent); coverage 100.0% lines, 99.7%
                                               branches
9b0d4ea   bench, mutants, coverage with        18 of 18 items pass; 28 of 30 and 19 of 20
          event_lists_full chained onto run    (survivors 10 and 109); coverage passes
          10
34fad4a   lock, bench, faults, mutants,        lock passes; 18 of 18 items pass; the counters
          coverage with the extra bench        run of the extra bench passes; faults 2 of 2
          concentrator_extra_tb (counters      (the bit-15 fault fails the counters run); 29
          run)                                 of 30 and 19 of 20, 28 of 30 by the bench
                                               alone (survivors 10 and 109); coverage 100.0%
                                               lines, 99.7% branches
========  ===================================  =================================================

Commit 34fad4a adds the extra bench concentrator_extra_tb
(tb/concentrator_extra_tb.sv, with its runs in tb/tests_counters.sv) for a
fault that passed every run: a read path of TRIGGER_LOST that drops bit 15
(tests/faults/trigger_lost_bit15.patch). The main bench could not show it,
since its longest run lasts 584 us and so offers fewer than 23,500 link
words, and bit 15 needs 32,768 lost accepts; it already holds the 12 runs
that a bench may have, and its files are locked. The extra bench's counters
run holds the hit path in reset with rst_core_n and loses 65,539 accepts,
one a clk_bc cycle. It reads TRIGGER_LOST at 0x8000, at 0xFFFF, after four
more losses (0xFFFF, the limit) and after the release of rst_core_n, which
does not clear it, and the first record after the release carries the
trigger-lost flag. It simulates 1.66 ms in 2.6 s on the RTL. With the fault
the run fails at the read of 0x8000, which returns 0; the fault is listed in
the sign-off configuration with tests/extra/run.sh as its test. The extra
bench counts for coverage and mutants but not at a release, and it does not
run on the netlists.

The other counters are read only at small counts. A scratch build of the
main bench, not committed, printed every counter read that the model
judges; over its 12 runs the highest values read and the bits ever set are:

================  =======  =================
Counter           Highest  Bits ever set
================  =======  =================
DROP_COUNT0       2        1:0
DROP_COUNT1       6        2:0
DROP_COUNT2       3        1:0
DROP_COUNT3       4        2 and 0
DROP_COUNT4       11       3:0
DROP_COUNT5       6        2:0
DROP_COUNT6       7        2:0
DROP_COUNT7       8        3 and 0
TRIGGER_LOST      30       4:1
MISSING_COUNT     8        3:0
TIMEOUT_COUNT     8        3:0
UNMATCHED_COUNT   8        3:0
TRUNCATED_COUNT   4        2:1
OVERFLOW_COUNT    69       6:2 and 0
================  =======  =================

The counters run adds TRIGGER_LOST at 0x8000 and 0xFFFF, which sets every
bit of it. A fault that holds at 0 or drops a bit that no read sets, in one
of the other counters or in its read path, passes every run, and so does a
fault in the 0xFFFF limit of every counter but TRIGGER_LOST. This is a
known weakness of the benches; no test has been added for it.

The record table of commit 5b24713 holds eight records so that packets of
0 and 1 hits can follow at n + 2 cycles. With nothing else changed, the
suspend run lost hits under a long tx_suspend: the table took eight records
out of the trigger FIFO, busy still let 11 more in, and the event list of
each port (16 entries) filled, so end-of-event words stalled in the
crossing buffers and hits were dropped at capture. Commit 7f3ab55 lets a
record in only while every port has fewer than four records ahead of it,
which gives the event lists the same bound as the table of four did, and
the suspend run passes. In that run the lists of ports 0 and 1 reached all
16 entries (13 and 14 with the table of four) and no hit was dropped. The
bound, four records ahead of a port and up to 15 in the trigger FIFO under
busy (the threshold of 11 and the 4 clk_bc cycles of the interface
specification, section 8), allows 19 stored events against the list's 16
with either table. A long suspend with accepts at the full rate can then
stall an end-of-event word in the crossing buffer, where the hits behind it
are dropped once the buffer fills. Commit 3baeb7d gives each list 20
entries, one for each record that can wait for a port (16 in the trigger
FIFO and four ahead of it in the table). The busy_event_lists run of commit
c0f9ff3 offers accepts at the full rate under tx_suspend with busy obeyed:
on the RTL before, DROP_COUNT0 to 7 read 1 or 2 (12 hits lost, one packet
with the lost-hits flag), and on 3baeb7d none is dropped. It also passes
with PORT_FIFO_DEPTH 16 and 32 in a copy of the RTL, where the overflow run
fails (37 errors), since that run's expected drops assume depth 8.

Under busy the lists reach 19 entries at most, so the 20th was never used.
Survivor 29 of the new draw broke the write of entry 17 of port 7's list;
busy_event_lists did not catch it, because the damaged event was the last
one and nothing was read behind it. The event_lists_full part sets
TRIGGER_THRESHOLD to 31, stops the merge inside one record with a 24-hit
event so that every port has four records ahead of it, and fills the
trigger FIFO, so that every list holds 20 events (busy rises once
TRIGGER_THRESHOLD is set back to 16, which proves the 16 entries). Four
events follow after the drain. It fails on the mutant and passes on the
RTL.

In the same commit the bunch counter clears one clk_bc edge after
orbit_rst_n falls, and the transmitter takes no restart while orbit_rst_n is
low. Before, the clear of orbit_toggle from 1 to 0 at rst_bc_n was taken for
a restart, so an orbit word numbered 0 left about 3 clk_bc cycles after the
fall, and a word waiting under tx_suspend was sent as 0. The orbit_reset_odd
run of c0f9ff3 fails on the RTL before in both cases and passes on
3baeb7d, with word 1 at 44.14 clk_bc cycles after the release (ORBIT_LENGTH
40). The four-state check passes, and fails with the toggle's clear removed
(tests/faults/orbit_toggle_unreset.patch).

The new table draws new mutants. Survivors 3 (the epoch term of table entry
0 stuck at begun), 13 (a port write accepted in a link write's cycle) and 30
(port 3's timeout count taken from a non-empty list) are caught by the
ports runs port_closes and offset_writes of commit a2724bb, each on 20 of 20
seeds with the mutant and none without. Survivor 109 holds none_taken at 1
in cfg_accept, as an earlier draw did. It changes cfg_accept only while some
ports hold the newest set and others do not and no stored record carries the
newest epoch. That state cannot arise, because a port takes the newest epoch
only from a record that carries it, every record from there on carries it,
and a record leaves the table only once all eight ports have passed it. A
watch on a scratch build over every bench run saw 4,688 clk_core cycles of
split sets, none without such a record, and the mutant's cfg_accept never
differed. No formal proof was made.

Commit 922f98d takes the FIFO term of each input buffer's clock request
from the synchronized empty flag alone (review finding K5), a reason from
the review. The mutants run on it (signoff run --only mutants, with
lock, design, bench and coverage) printed 93.3% (28 of 30) by the bench
alone, with survivor 10 (below) and mutant 7 judged equivalent.

Commit 1b2dc52 adds the new tests and the transfer timing of the interface
specification (section 5.6), with the merge clock-gate enable as a register
(concentrator.sv). It catches two of the four survivors of 19c85f0. The
parking of a configuration set in config_shadow moves the completion of the
transfer by four clk_core cycles, which the ports run now measures as the
busy pulse between two BUFFER_THRESHOLD writes while a set waits for port 7
("a set waiting for port 7 completes its transfer 4 clk_core cycles late").
On the RTL of 0053757 with this mutant, seeds 1 to 16 of the
ports run give a pulse of 5 to 7 clk_bc cycles without the mutant and 3 to 5
with it, and each seed catches it. The output valid of a time_offset that is
never reset is caught by the resets run ("rst_core_n and rst_bc_n at their
minimum while one port streams an event"). This depends on the registered
enable, which is cleared by the reset and so keeps the stale valid until
release. With the combinational enable of 19c85f0 the first gated edge in
the reset clears it while the hit queue is still in reset, and the same test
passes with the mutant. gatesim with the new tests passes on the netlists of
run 10, which predate the registered enable.

Two mutants survive at 1b2dc52 with the bench alone, and no port shows
them. A mutants run on that RTL gives 28 of 30 and 20 of 20, with survivors
18 and 10 of the draw.

Survivor 18 holds the enable of u_gate_input_buffer_5 at 1, which only adds
clock edges. An exact or conservative enable allows that, so the design
specification (section 5.3) now requires the gate of an idle input buffer to
be closed and states when a testbench can rely on it. The clock-gate testbench
(concentrator_gate_tb) counts the gated edges of every
sky130_fd_sc_hd__sdlclkp_4 through a bind. It uses no hierarchical name
because the mutant runs simulate the RTL flattened by Yosys, where only cell
and macro instances keep their names. With this bench added as an extra bench
(seeds 1 and 2), the mutants run catches survivor 18 and gives 29 of 30 and 20
of 20. With the mutant on, both seeds fail in all three reset windows and in
all three idle windows. Without it they pass on the RTL and on the flattened
RTL from zeros, all ones and random starts. An extra bench does not count at a
release, where the figure stays 28 of 30.

Survivor 10 leaves the first stage of u_reset_port_bc without reset, so
after rst_bc_n the clk_bc half of the register port leaves reset at the
first clk_bc edge instead of the second. No test can observe it. A rst_bc_n
pulse of the 400 ns minimum covers a clk_cfg edge, so u_reset_port_cfg clears
the clk_cfg half during the pulse and releases it at the second clk_cfg edge
after the pin rises, at least 100 ns later. Until then request_level stays
low, and in the extra cycle the clk_bc half takes the values that its reset
would hold (both request synchronizer stages and acknowledge_level low,
held_read_data not loaded). Every register of the block then has the same
value in every cycle with and without the mutant, for all stimulus that the
interface specification allows. Only a rst_bc_n pulse that misses every
clk_cfg edge would show it. An assertion on the release latency would see
the mutant on the RTL but not in the mutant runs, since the flattened RTL
has no net of u_reset_port_bc left to probe and no reset_sync instance to
bind to, so none was written.

An intermediate RTL of the enable change moved the control draw and left
none_taken stuck at 1 in cfg_accept of the event_sequencer uncaught. The
draw of 1b2dc52 does not hold it, and no test was written for it. The
epoch-table term of entry 0, which survived at 4268c77, is caught by the
ports run since 19c85f0 ("a record that the other ports wait on takes an
offset written while one port is behind").
