# Concentrator

The concentrator is the time-of-flight readout concentrator of the detector
front-end readout chip. It takes 32-bit hit words from eight TDC ports, sorts
the hits of each triggered event by 21-bit hit time and sends every event to
the serializer as one packet (header, hits, trailer with length and CRC-16).
Trigger accepts and register writes arrive as link words, and 32
configuration and status registers sit behind a request/acknowledge port. It
is one flat sky130hd block with eight 256x32 input-buffer SRAMs and two
512x32 event-bank SRAMs, in four clock domains (clk_core 75 MHz, clk_bc
40.08 MHz, clk_tx 80.16 MHz, clk_cfg 10 MHz) and two modes (func, shift).

![Routed layout](runs/routed.png)

The picture shows the routed block of run 19 (3,120 x 2,086 um, commit
4794796): standard cells coloured by clock domain, the planned clock
distribution from the four pins at the south-west corner (spines, passage
drivers, branches, ribs, nodes, taps and gate copies, drawn as straight
lines between drivers), input buffers 0 to 3 (row A) and 4 to 7 (row B), the
central channel between the rows and the two event banks in the south-east.

## Status

The design is **not signed off**. The latest complete sign-off is run 19
(runs/19-spread-branches.rst): `make signoff` from a clean clone of
4794796 with build/ empty, whose clone was moved to 4bc5bcc (the design
specification and the pending list only, which no stage reads) after the
GDS was written and before the sign-off began. It printed SIGNOFF FAIL: 29 checks passed, slack failed (setup at ss in func) and electrical stayed open on its pending row. Every figure in
the table below comes from run 19 unless its row names another run.

Run 19 spreads the branches of each clock channel over the channel's
width, where runs 14 to 18 started them all at one x and the 34 branches
of the central channel ran as one bundle, and the ECO's route step
repairs slew and load until its antenna repair leaves nothing to repair.
On its final database with the sign-off extraction, 2 tree pins are over
the 0.22 ns clock-path slew limit at ss (run 17: 16) and none over 150 ps
at tt (run 17: 1), and insertion at ss fell to 3.94 ns (clk_core) and
4.06 ns (clk_bc). Setup misses by 0.171 ns at ss in func on 16 endpoints,
on the event sequencer path that run 17 met by 0.020 ns, and 58 pins are
over the 0.75 ns slew limit at ss, most on the write data of input buffer
5; of these, din0[13], the one read so far, has a detailed route of about
1,100 um where its global route ran 740 um. The flow's own final report read +0.17 ns on the same database;
nothing after the ECO's detailed route repairs against the final routes,
and that last ECO round is the next change (runs/19-spread-branches.rst,
section 7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 64-hit events | at most 66.03 cycles per event | 66.01 (bench workload) | run 19 sign-off, bench |
| Function (bench, 8 runs, and the clock-gate bench) | every run passes | RTL, synthesized and final netlists pass from every start | run 19 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | run 19 sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 with the clock-gate bench (one more proved equivalent), 20 of 20 control; the bench alone, which binds at a release, caught 28 of 30 on the same RTL | run 19 sign-off, mutants; bench alone: mutants run on 922f98d |
| Equivalence, final netlist to synthesis and to RTL | proved | passes (functional mode) | run 19 sign-off, equiv and rtl |
| Size | at most 99,000 logic cells | 44,203 cells, buffers and ties aside | run 19 sign-off, size |
| Setup, both modes, ss/tt/ff, extracted | met | **missed**: -0.171 ns at ss in func on 16 endpoints (1.077 ns in all), u_event_sequencer.write_pointer[2] to applied_offset[0][5]; shift +3.583 ns; tt and ff met (+3.922 ns) | run 19 sign-off, slack |
| Hold, both modes, ss and ff | met | +0.045 ns worst (ff, func) | run 19 sign-off, slack |
| Hold at tt_025C_1v80, both modes | met | func +0.095 ns, shift +0.159 ns | run 19, make check-hold |
| Slew, capacitance, port buffers | Liberty and SDC limits | **missed**: 58 pins over 0.75 ns at ss (worst 1.256 ns at din0[13] of input buffer 5) and 2 at tt (0.822 ns); none at ff; no load miss (SRAM outputs at most 23.21 fF against 27.56); every port buffered | run 19 sign-off, electrical |
| Insertion delay | 3.5 ns per domain, every corner | met at tt (2.30 ns worst) and ff (1.57 ns); at ss clk_core 3.94 ns and clk_bc 4.06 ns over, clk_tx 3.16 ns and clk_cfg 3.15 ns met | run 19, make check-clocks |
| Skew | 0.6 ns per domain, every corner | 0.43 ns worst (clk_bc at ss) | run 19, make check-clocks |
| Clock-pin slew at tt, shift port skew | 150 ps, 1.5 ns | met (87 ps; 0.63 ns) | run 19 sign-off, clocks |
| Slew on every tree pin | 0.22 ns at ss (SDC clock-path limit), 150 ps at tt | 2 tree pins over at ss (0.222 ns, one net), none at tt (0.128 ns) or ff (0.093 ns) | run 19, make check-clocks |
| Hold-repair area | under 8% of cell area | 0.56% of 910,379 um2 | run 19, make check-hold-area |
| Utilization, fill and decap left out | 45% | 47.0% of the frozen core | run 19, make check-utilization |
| Die area | 6,500,000 to 6,520,000 um2 | 6,508,320 um2 (3,120 x 2,086 um) | run 19 sign-off, goals |
| Power, static IR drop | 2% per rail | 164.9 mW on the workload at tt; 0.04% drop (VSS), fed over all met5 pin shapes | run 19 sign-off, power and ir |
| Router DRC, opens, shorts | none | none | run 19 sign-off, routing |
| Antennas | none | none | run 19 sign-off, antenna |
| DRC | clean | clean (the kit's deck; SRAMs as black boxes, density not checked) | run 19 sign-off, drc |
| LVS | clean | clean (SRAMs as black boxes) | run 19 sign-off, lvs |
| Crossings | every crossing listed and of its scheme | passes | run 19 sign-off, crossings |
| Hand-off views | built and checked | LEF, six Liberty models, netlists, SPEF and port SDCs; check-views passes (430 signal pins, 432 GDS labels; 33 port groups in func and 22 in shift within 20 ps or 2% at every corner; port SDC slacks within 0.5 ps) | run 19, make views and check-views |
| Scan chains | eight, equal within one register | shift through all eight chains of the final netlist passes (4,902 cycles at 20 MHz); every scan port behind a buffer | run 19, make scan-shift |
| Four-state reset | no control output unknown | RTL and final netlist pass | run 19, tests/fourstate |

The views in views/ are those of run 19, built by its make signoff from its final database and sign-off's extraction. The project's scripts in run 19's make signoff passed the view checks, the four-state checks and the scan shift, check-hold, check-hold-area and check-utilization passed, and check-clocks failed on insertion at ss and on two tree pins (the table's figures), so make signoff ended with an error.

## Closed and open

Closed: the interface and design specifications (doc/), the full RTL with
every unit and macro, the reference model and self-checking testbench with
the sustained-workload figure, the clock-gate testbench, coverage and
mutants, the constraints of both modes, the frozen outline, a flow from RTL
to GDS with make stages for every step (the project's clock tree stage with
the planned distribution to the leaves, repair at ss, tt and ff, the
project's global route stage with slew and load repair, antenna repair in
global and detailed routing, the ECO stage on the routed database, fill and
GDS), eight stitched and buffered scan chains, gate-level simulation and
the four-state check on the final netlist, equivalence, hold in every mode
and corner, antennas, router DRC, LVS, power and IR drop, the sign-off's
clock checks, the hand-off views and their checks, the integration notes
(doc/integration.rst), the exit reports (runs/12-exit-reports.rst) and the
review of the clock distribution (doc/design_review.rst, section 4).
Review finding K5 is fixed in the RTL (922f98d). RTL freeze is declared;
the RTL changed since only in the merge gate enable (1b2dc52), for run 10's
setup miss, and in the input-buffer clock request (922f98d), for K5.

Open:

- Setup at ss in func: -0.171 ns on 16 endpoints in run 19, on the event
  sequencer path from write_pointer[2] to applied_offset[0][*] (run 17:
  +0.020 ns on the same path). One stage of it is behind a pin over the
  slew limit, and the flow's own final report read +0.17 ns on the same
  database. A last ECO round on the ECO's detailed route, against the
  final routes, is the next change (runs/19-spread-branches.rst,
  section 7).
- Electrical, in signoff/pending: 58 pins over 0.75 ns at ss and 2 at tt
  in run 19, on about eight nets, most on the write data of input buffer
  5; din0[13], the one read so far, has a detailed route of about 1,100 um
  where its global route ran 740 um, with 22 antenna diodes; no load
  miss.
- Clock insertion at ss, in signoff/pending as a row of the project's
  own: clk_core 3.94 ns and clk_bc 4.06 ns against 3.5 ns in run 19 (run
  14: 4.14 and 4.16 ns). At the 0.22 ns slew limit on every tree pin each
  driver reaches about 800 um and the farthest sinks sit behind about ten
  drivers; three attempts, with their figures, are in
  runs/11-clock-distribution.rst and the budget in doc/spec.rst (section
  5.4).
- Slew on tree pins, in the same row: 2 pins over 0.22 ns at ss (0.222 ns,
  on the net into clk_core_node_38_2) and none over 150 ps at tt in run 19,
  against 16 and 1 in run 17; 15 more lie between 0.200 and 0.220 ns.
- Release 1.0 is not declared, since closure is not done.

The design is flat, so flat timing across a hierarchy does not apply.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/files.f lists them |
| model/ | transaction-level reference model and SRAM simulation models |
| tb/ | self-checking top-level testbench (runs listed in design.json) |
| constraints/ | func.sdc, shift.sdc, the flow's copy and the crossing bounds |
| flow/ | ORFS settings, the hooks for floorplan, pins, grid, taps and scan, the clock tree, global route and ECO stages, the view scripts and the project's checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | design specification, interface specification, review record, integration notes |
| views/ | the hand-off LEF, Liberty models and port SDCs of the final layout, written by make views |
| runs/ | run table, run records and the layout picture |

## Tools and commands

The project needs OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with
read_slang, Verilator, KLayout, the sky130A PDK ($PDK_ROOT) and the sign-off
command `signoff`, which judges the design and is the only source of a
sign-off verdict.

| Command | Does |
|---|---|
| `make ci` | the test command: the four-state check, lock, design, bench, coverage and mutants, the flow to a placed and stitched database, the floorplan check, the scan shift and the early sign-off |
| `make place` | synthesis, floorplan and placement under build/concentrator, with slow-corner timing reports |
| `make check-floorplan` | holds the placed database and flow settings to the floorplan and scan targets |
| `make picture` | the layout picture of the placed database (PICTURE_STAGE=6_final for the routed one) |
| `make fourstate`, `make scan-shift` | the four-state reset check on the RTL, the shift through every chain of the placed netlist (SCAN_DATABASE=... for another) |
| `make cts`, `grt`, `route`, `final` | the stages after placement, each saved as a database; `final` writes 6_final.odb and 6_final.gds |
| `make signoff` | rebuilds to GDS, extracts, builds the views, runs the sign-off command with --record and the project's scripts on the final database |
| `make views`, `make check-views` | the hand-off views in build/views (small ones copied to views/) and their checks |
| `make check-clocks`, `check-hold`, `check-hold-area`, `check-utilization` | insertion, skew and clock slew per corner, hold at tt in both modes, hold-repair area by cause, utilization and the outline at 45% (CHECK_DATABASE=..., SPEF_DIR=...) |
| `make fourstate-final` | the four-state check on the final netlist |
| `signoff run signoff/concentrator.toml --only bench --out build/signoff-bench` | the testbench alone |

`make ci` (through .ci/run) passed in 45 minutes on 8 threads from a fresh clone of e02df1a with HOME unset, beside two routing runs on the machine. Later commits change the clock tree and ECO stages, which make ci does not run, and documents, run records, the views and the pending list; make ci has not run since.
build/ is a link to a folder under /var/cache on the development machine and
an ordinary folder elsewhere. Every result is rebuilt from committed files.

## Testbench

The testbench drives the four clocks, the resets, the TDC ports, the link,
tx_suspend and the register port, and compares every output word, register
read and acknowledge with the model in model/concentrator_model.sv. Each run
checks its CRC function against 0x29B1 first, has a watchdog and ends with
BENCH PASS or BENCH FAIL. The runs are listed below.

| Run | Content |
|---|---|
| `+test=workload +seed=1` | sustained 64-hit events, prints `FIGURE event_cycles` |
| `+test=registers +seed=2` | reset values, access types, link commands, burst collisions, offset bursts |
| `+test=resets +seed=3` | each reset alone in traffic, queued words under tx_suspend, configuration after rst_core_n |
| `+test=reset_lengths +seed=4`, `+seed=8` | minimum-length resets alone and together, sweeps across transfers |
| `+test=suspend +seed=5` | tx_suspend timing, long suspends, orbit words, busy |
| `+test=overflow +seed=6` | input, crossing and trigger buffers full, events over 512 hits |
| `+test=ports +seed=7` | offsets, enables, timeouts, mismatched ports, configuration sets |
| concentrator_gate_tb, `+seed=1`, `+seed=2` | extra bench: the input-buffer clock gates stay closed in reset and while idle (design specification, section 5.3); runs on the RTL only |

Known weaknesses of the bench are listed in tb/pending and in runs/runs.rst.
