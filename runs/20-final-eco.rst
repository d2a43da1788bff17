.. ============================================================================
.. 20-final-eco.rst  Run 20: the last ECO round on the final routes
.. ============================================================================

================================================
Run 20: the last ECO round on the final routes
================================================

Run 19 (runs/19-spread-branches.rst) missed setup by 0.171 ns at ss in
func on 16 endpoints, left 58 pins over the 0.75 ns slew limit at ss and
2 tree pins over the 0.22 ns clock-path slew limit, while the flow's own
final report read +0.17 ns on the same database. Nothing in the flow
repaired against the routes that sign-off reads: the ECO's steps 1 and 2
repair on the first detailed routes, and steps 3 and 4 route the whole
block again. Run 20 adds a fifth step that repairs on the final routes
themselves and routes again only what it touches.

1. The changes (404dd27, 35cd0b6, d5d1de5)
==========================================

- flow/eco_extract.tcl: extraction of the ECO's detailed route, one corner
  a session, with the kit's OpenRCX rules of the corner (max at ss, nom at
  tt, min at ff) and the cut resistances of the kit's technology LEF (mcon
  9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which the flow's
  technology LEF leaves out. The flow's own extraction uses one rule file
  for every corner and no cut resistance; that is the cause of the gap
  between its +0.17 ns and sign-off's -0.171 ns. On run 19's ECO database
  the new extraction read setup -0.171 ns, TNS -1.077 ns and 58 slew
  misses, the figures of run 19's sign-off, and it extracts the same
  60,837 nets, 368,789 segments and 662,349 coupling capacitances.
- flow/eco_final.tcl, on those parasitics:

  - Far loads of each net over the slew limit (those over 90% of it) get
    a buffer (buf_8) halfway between the driver and their centre, moved
    out of any macro and its 10 um halo. repair_design judges a net by its
    estimate of the wire from the pins' placement, so it passes a net
    whose route detours: on run 19's database it found the nets and
    inserted one buffer.
  - repair_design at a 10% margin, repair_timing for setup at a 0.08 ns
    margin and for hold at the flow's 0.05 ns, then legalization of the
    changed cells alone.
  - The wires of every net on a changed cell are removed, and those of
    every net whose stored wire has a point with a wire extension. The
    detailed router reads a turn into such a point as one slanted segment
    and stops (DRT-1010, "Unsupported non-orthogonal wire"): in the trial
    on run 14's database it named 129 nets, and all 129 had such a point.
    Their guides stay, and the router lays them again inside them.
  - Distribution nets whose guides run more than 40 um beyond their comb
    get the comb again (clock_layers.tcl) and are routed again, after the
    incremental global route and after each antenna repair. In run 19 the
    antenna repair of the ECO's step 4 had routed
    clk_core_rib_1194_59_1_out again, from a 345 um comb at y = 851 um to
    1,048 um of wire down to y = 521 um and back (375 um of met3, 673 um
    of met4), and its far end read 0.222 ns at ss.
  - Incremental global route, detailed route, and antenna repair with
    detailed route as in step 4.

- Makefile: the ECO's detailed route is kept as 5_2_eco.odb, and the new
  round has a stamp of its own, so that a change to it redoes only it.

2. Reproduction
===============

Run 20 is `make signoff` in a clone of d5d1de5 whose build/ held run 19's
stage databases from synthesis to the ECO's detailed route, copied from run
19's clean build with the ECO's detailed route renamed 5_2_eco.odb. The
stages before the new round read no file that changed after 4794796, so
make ran the new round, fill, the final report, the GDS, the views, the
complete sign-off and the project's scripts. Run 20 is therefore not a
clean end-to-end run; a clean `make signoff` of d5d1de5 was started beside
it. The quick electrical check (`signoff run --only
parasitics,electrical`) on the final database passed, so the clone was
moved to d9718c6, which removes the electrical row from the pending list,
before the complete sign-off began.

3. The round
============

From the step's log (build/.../logs/.../5_8_eco_final.log):

=========================================  =====================================
Item                                       Run 20
=========================================  =====================================
before, on the new extraction              setup -0.171 ns (TNS -1.077 ns), hold
                                           +0.062 ns, 58 slew and 0 load misses
nets split by a buffer                     8: four write-data nets of input
                                           buffer 5 (din0[13] among them), one
                                           net of input buffer 7, net15682
                                           (five far loads, _36165_/B_N on the
                                           failing setup path among them),
                                           net24092 and net17080
repair_design                              10 nets, one buffer
repair_timing                              setup: one cell upsized; hold: none
                                           needed
cells added, moved or resized              10
wires removed                              2,676 nets, 20 of them on changed
                                           cells
distribution nets straightened             clk_core_rib_1194_42_1_out,
                                           clk_core_rib_1194_59_1_out
detailed route                             5,864, 711, 229, 15 and 0 violations
antenna repair                             one net, 5 diodes; route 127 to 0
                                           violations; no net left
time                                       about 25 minutes on 8 threads, beside
                                           another run
=========================================  =====================================

The detailed router did not stop on DRT-1010.

4. Sign-off
===========

SIGNOFF PASS: 31 checks passed; frozen, levels and record not applicable.
The worst paths (sign-off's slack check):

==========  =====  ========  ===================================================
Mode        Check  Slack     Path
==========  =====  ========  ===================================================
func, ss    setup  +0.080    u_event_sequencer.write_pointer[2] to
                             applied_offset[0][5] (run 19: -0.171 ns)
func, ss    hold   +0.327    link_data[30] to u_command_receiver.link_write_data[30]
func, tt    hold   +0.128    the same path
func, ff    hold   +0.044    the same path
shift, ss   setup  +3.576    u_port_fifo_7.held_memory[0][31] to
                             u_input_buffer_7.list_tag[1][19]
shift, ss   hold   +0.400    u_merge_root.out_data[30] to din0[30] of bank 0
shift, tt   hold   +0.175    u_input_buffer_0.out_offset[17] to
                             u_hit_queue_4.entry[7][15] (SCD)
shift, ff   hold   +0.077    u_input_buffer_4.list_start[0][71] to
                             list_start[0][67] (SCD)
==========  =====  ========  ===================================================

Setup at tt and ff is met by 3.92 ns and 4.61 ns (func). Electrical: no pin
over the slew limit at any corner (worst 0.669 ns at addr0[3] of input
buffer 2 at ss), no load over (worst 23.51 fF against 27.56 fF). Power
164.9 mW on the workload at tt, IR drop 0.04% (VSS). DRC, LVS, antennas and
routing are clean. Clock-pin slew at tt 86.8 ps, shift port skew 0.63 ns.

5. Clocks
=========

The project's clock check (make check-clocks) on the final database with
sign-off's extraction:

=====================  =========================  ==================================
Figure                 Run 20                     Run 19
=====================  =========================  ==================================
insertion at ss        clk_core 3.914, clk_bc     3.936 and 4.055 ns
                       4.053, clk_tx 3.158,
                       clk_cfg 3.148 ns
skew at ss             clk_core 0.316, clk_bc     at most 0.427 ns
                       0.426 ns
tree pins over 0.22    none (worst 0.207 ns at    2 (0.222 ns at
ns at ss               clk_core_rib_1194_99_pre   clk_core_node_38_2_pre/A)
                       /A)
tree pins over 150 ps  none (worst 0.125 ns)      none (0.128 ns)
at tt
=====================  =========================  ==================================

Insertion at tt and ff is at most 2.30 and 1.57 ns. Insertion at ss stays
over 3.5 ns in clk_core and clk_bc, the one miss that section 7 of the
closure work lets stand on a pending row, with the three attempts of
runs/11-clock-distribution.rst.

6. The project's scripts
========================

In run 20's make signoff, after the sign-off:

- check-views passes: 430 signal pins in the LEF and the netlist, 432 GDS
  labels; every Liberty model within 20 ps or 2% of flat timing (33 port
  groups in func, 22 in shift, at each corner); the SDCs read with no
  warning and the port SDC's slacks within 0.5 ps.
- tests/fourstate passes on the RTL and on the final netlist (800 samples).
- The scan shift through all eight chains of the final netlist passes
  (4,902 cycles at 20 MHz).
- check-clocks fails on insertion at ss alone (section 5).
- check-hold passes: at tt, func +0.096 ns and shift +0.175 ns.
- check-hold-area passes: 514 hold buffers, 5,142 um2, 0.56% of
  910,531 um2 (scan chains 0.23%, other 0.33%, crossings and SRAM pins
  none).
- check-utilization passes: 47.0% of the core against 45% +/- 3.

make signoff therefore ended with an error, from check-clocks.

7. The release bars
===================

`signoff run signoff/concentrator.toml --release --out build/signoff-release -j 6`
on run 20's build, at 322b896 (documents only since d9718c6), printed::

   SIGNOFF PASS concentrator: 32 passed; not applicable: frozen, levels

Under the release bars the mutants check counts the bench alone, 28 of 30
(one more proved equivalent) against 85%, and 20 of 20 control; the record
check held runs/signoff.csv to this run's figures. Release 1.0 is not
declared on it, since run 20 did not start from an empty build/.

8. Open
=======

- Clock insertion at ss, on the project's pending row.
- Run 20 began from run 19's ECO detailed route. The clean `make signoff`
  of d5d1de5 started beside it (run 21: a fresh clone, build/ empty, 8
  threads; the clone moved to 89af0d7, documents and the pending list
  only, while its first detailed route ran) wrote a first detailed route
  (5_2_drt.odb), an ECO global route (5_4_eco_grt.odb), an ECO detailed
  route (5_2_eco.odb) and a final database (6_final.odb), netlist and DEF
  that are byte-identical (cmp) to those of runs 19 and 20. Its complete
  sign-off (with --record) printed "SIGNOFF PASS concentrator: 31 passed;
  not applicable: frozen, levels, record", with every slack of section 4,
  and wrote a runs/signoff.csv equal to run 20's; the views it built left
  views/ unchanged. The project's scripts in its make signoff gave the
  results of section 6: check-clocks failed on insertion at ss alone
  (3.914 and 4.053 ns), and the view checks, four-state checks, scan
  shift, check-hold, check-hold-area and check-utilization passed.
- `signoff run signoff/concentrator.toml --release --out build/signoff-release -j 8`
  on run 21's build, with its clone at f255ead, printed "SIGNOFF PASS
  concentrator: 32 passed; not applicable: frozen, levels" in 41 minutes,
  with the figures of run 20 (doc/release.rst, section 3). Release 1.0 is
  declared on the commit that records it.
- Run 22 is `make signoff` of release 1.0 (ebe901a) from a fresh clone with
  build/ empty, on 8 threads, started at 14:45 on the development
  machine. Its placement, clock tree, global route, first detailed route
  (16:54), ECO detailed route and final database, netlist and DEF (18:01)
  are byte-identical (cmp) to run 21's. Its ECO global route
  (5_4_eco_grt.odb) differs from run 21's in 15,849 of its 126,756,009
  bytes; a dump of both (every instance with master, place and status,
  every net with its pins, type and rule, every route guide and wire
  length) is equal, and the ECO detailed route that reads it
  (5_2_eco.odb) is byte-identical. Its complete sign-off (with --record)
  printed "SIGNOFF PASS concentrator: 31 passed; not applicable: frozen,
  levels, record" with the figures of run 20, and left runs/signoff.csv
  and views/ unchanged; its GDS equals run 21's record by record, time
  stamps left out. Its project scripts gave the results of section 6:
  check-clocks failed on insertion at ss alone (3.914 and 4.053 ns), and
  the view checks, four-state checks, scan shift, check-hold (+0.096 ns in
  func, +0.175 ns in shift), check-hold-area (0.56%) and
  check-utilization (47.0%) passed. make signoff took 15,118 s (4 h 12
  min) and ended with an error from check-clocks, as the pending row
  states. `signoff run signoff/concentrator.toml --release --out
  build/signoff-release -j 8` on its build then printed "SIGNOFF PASS
  concentrator: 32 passed; not applicable: frozen, levels" in 26 minutes,
  with the figures line of run 21's release run.
