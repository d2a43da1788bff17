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

The picture shows the final layout of run 27 (3,120 x 2,086 um, the RTL of
commit 3baeb7d with the flow of commit 7bb7224, after the last ECO round):
standard cells coloured by clock domain, the planned clock distribution
from the four pins at the south-west corner (spines, passage drivers,
branches, ribs, nodes, taps and gate copies, drawn as straight lines
between drivers), input buffers 0 to 3 (row A) and 4 to 7 (row B), the
central channel between the rows and the two event banks in the south-east.

## Releases

Release 1.1 is commit 4da8ea9; its notes are in doc/release.rst (the
changes since release 1.0, the reproduction, the release bars, the views
delivered with their sizes and the open items). Its layout and figures are
those of run 27, the RTL of commit 3baeb7d with the flow of commit 7bb7224,
and it is signed off: sign-off printed SIGNOFF PASS and every project
script of make signoff passed. The release bars printed `SIGNOFF PASS
concentrator: 32 passed; not applicable: frozen, levels` on run 27's build.
Run 28, `make signoff NUM_CORES=12` of 36a16ab from a fresh clone with
build/ empty, wrote a final database, netlist and DEF byte-identical to run
27's, and the same views; its own sign-off passed every check up to drc
and was then stopped, before drc and the four checks after it had run.

Release 1.0 is commit ebe901a, with the layout of the flow of commit
d5d1de5 (run 20, reproduced by runs 21 and 22 from fresh clones). It was
not signed off: make check-clocks failed on the insertion at ss (clk_core
3.91 ns and clk_bc 4.05 ns against 3.5 ns). Its notes are doc/release.rst
at that commit. Releases are named by commit, since a clone carries no tag.

## Targets and measured figures

The figures below are those of run 27 (runs/27-event-list-layout.rst), the
layout of the RTL of commit 3baeb7d with the flow of commit 7bb7224: `make
signoff NUM_CORES=12`, whose route stage, sign-off and project scripts ran
with the last ECO round of 7bb7224 on the databases of the same run up to
the ECO. Its sign-off printed **SIGNOFF PASS** (31 checks; frozen, levels
and record not applicable).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 64-hit events | at most 66.03 cycles per event | 66.01 (bench workload) | run 27 sign-off, bench |
| Function (bench, 12 runs, and the clock-gate bench) | every run passes | RTL, synthesized and final netlists pass from every start (18 items, 24 netlist items) | run 27 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | run 27 sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 with the clock-gate bench (one more proved equivalent), 19 of 20 control; the bench alone, which binds at a release, caught 28 of 30 and 19 of 20 (survivors 10 and 18 of the draw and 109 of the control draw, runs/runs.rst; 18 is caught by the clock-gate bench) | run 27 sign-off, mutants |
| Equivalence, final netlist to synthesis and to RTL | proved | passes (functional mode) | run 27 sign-off, equiv and rtl |
| Size | at most 99,000 logic cells | 48,630 cells, buffers and ties aside | run 27 sign-off, size |
| Setup, both modes, ss/tt/ff, extracted | met | func +0.136 ns at ss (u_event_sequencer.write_pointer[3] to applied_offset[0][18]), +3.388 ns at tt, +4.254 ns at ff; shift +3.524 ns at ss | run 27 sign-off, slack |
| Hold, both modes, ss and ff | met | +0.052 ns worst (ff, func, reg_wdata[1]); shift +0.086 ns at ff | run 27 sign-off, slack |
| Hold at tt_025C_1v80, both modes | met | func +0.122 ns, shift +0.185 ns | run 27, make check-hold |
| Slew, capacitance, port buffers | Liberty and SDC limits | met at every corner (worst slew 0.693 ns at ss against 0.75 ns; SRAM outputs at most 21.73 fF against 27.56); every port buffered | run 27 sign-off, electrical |
| Insertion delay | 3.5 ns per domain, every corner | met: at ss clk_core 3.212 ns, clk_bc 3.291 ns, clk_tx 2.284 ns, clk_cfg 2.178 ns; 1.876 ns worst at tt and 1.284 ns at ff | run 27, make check-clocks |
| Skew | 0.6 ns per domain, every corner | 0.395 ns worst (clk_bc at ss) | run 27, make check-clocks |
| Clock-pin slew at tt, shift port skew | 150 ps, 1.5 ns | met (87 ps; 0.83 ns at ss) | run 27 sign-off, clocks |
| Slew on every tree pin | 0.22 ns at ss (SDC clock-path limit), 0.65 ns on trunk pins, 150 ps at tt | met at ss, tt and ff in both modes: worst trunk pin 0.628 ns at ss, 0.087 ns at tt | run 27, make check-clocks |
| Hold-repair area | under 8% of cell area | 0.54% of 942,698 um2 (240 buffers on scan chains, 265 others, none at crossings or SRAM pins) | run 27, make check-hold-area |
| Utilization, fill and decap left out | 45% | 47.5% of the frozen core | run 27, make check-utilization |
| Die area | 6,500,000 to 6,520,000 um2 | 6,508,320 um2 (3,120 x 2,086 um) | run 27 sign-off, goals |
| Power, static IR drop | 2% per rail | 154.8 mW on the workload at tt; 0.05% drop (VDD), fed over all met5 pin shapes | run 27 sign-off, power and ir |
| Router DRC, opens, shorts | none | none | run 27 sign-off, routing |
| Antennas | none | none | run 27 sign-off, antenna |
| DRC | clean | clean (the kit's deck; SRAMs as black boxes, density not checked) | run 27 sign-off, drc |
| LVS | clean | clean (SRAMs as black boxes) | run 27 sign-off, lvs |
| Crossings | every crossing listed and of its scheme | passes | run 27 sign-off, crossings |
| Hand-off views | built and checked | LEF, six Liberty models, netlists, SPEF and port SDCs; check-views passes (430 signal pins, 432 GDS labels; 33 port groups in func and 22 in shift within 20 ps or 2% at every corner; port SDC slacks within 0.5 ps) | run 27, make views and check-views |
| Scan chains | eight, equal within one register | shift through all eight chains of the final netlist passes (1,702 or 1,703 registers a chain, 5,157 cycles at 20 MHz); every scan port behind a buffer | run 27, make scan-shift |
| Four-state reset | no control output unknown | RTL and final netlist pass | run 27, tests/fourstate |

The benches changed after run 27: commit 34fad4a adds the extra bench
concentrator_extra_tb, whose counters run reads TRIGGER_LOST at 0x8000 and
at its 0xFFFF limit (runs/runs.rst). With it, `signoff run --only
lock,design,bench,coverage,mutants,faults` at 34fad4a passed every check it
ran: lock, design, bench (18 of 18 items), coverage (100.0% lines, 99.7%
branches), mutants (29 of 30 and 19 of 20, the same survivors) and faults
(2 of 2; the new fault, tests/faults/trigger_lost_bit15.patch, fails the
counters run). The main bench, the RTL and the flow are unchanged, so no
figure above moves.

The views in views/ are those of run 27, built by its make signoff from its
final database and sign-off's extraction. Every project script of run 27's make signoff
passed: check-views, the four-state checks on the RTL and the final
netlist, the scan shift on the final netlist (8 chains, 5,157 cycles at
20 MHz), check-clocks, check-hold, check-hold-area and check-utilization.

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
(doc/integration.rst, with run 27's figures), the exit reports
(runs/27-exit-reports.rst, run 27), the release notes of release 1.1 (doc/release.rst), the
review of the clock distribution (doc/design_review.rst, section 4) and of
the fourth attempt at insertion (section 5), the measurement of run 27's
distribution (section 7), the clock polarity check in
make check-clocks (finding K9, run 24), and the scan shift with every
functional input changing, which asserts the reason of the two shift-mode
exceptions inside clk_scan (run 23).
Review finding K5 is fixed in the RTL (922f98d). RTL freeze is declared;
the RTL changed since in the merge gate enable (1b2dc52), for run 10's
setup miss, in the input-buffer clock request (922f98d), for K5, and in
event building and the reset of ORBIT_LENGTH (5b24713 and 7f3ab55), for
five faults whose tests (the bench runs enable_at_record_entry and
packet_rate, and make probes) fail on the RTL before and pass after
(runs/26-event-building-layout.rst), and in the event list and the orbit
marker (3baeb7d), for hits dropped while busy is obeyed and an orbit word
numbered 0 after rst_bc_n, whose bench runs busy_event_lists and
orbit_reset_odd fail on the RTL before and pass after (runs/runs.rst).
The hold-repair split now classifies
each buffer by the launch and capture clocks of its hold paths, and the
held-register exceptions no longer reach the clock gate enables.

Closed in run 27: every sign-off check (SIGNOFF PASS), setup and hold in
every clock, mode and corner, slew and load at every corner, and clock
insertion, skew, polarity and tree-pin slew at every corner in both modes
(make check-clocks, which release 1.0 failed on the insertion at ss). The
last ECO round repeats on its own extracted output (commit 7bb7224): its
first pass left setup at -0.186 ns at ss once its routes were extracted,
the second and third passes took it to +0.136 ns at sign-off. Release 1.1
(doc/release.rst) delivers this layout; its release bars passed on run
27's build in a clone of 970cc6a (61 minutes at -j 3).

Open:

- Run 28 (make signoff of 36a16ab from a fresh clone, whose final
  database, netlist, DEF and views equal run 27's) stopped after its
  sign-off had passed every check up to drc; its drc, the checks after it
  and its project scripts did not run, and its build is no longer on the
  machine.
- The bench reads the counters other than TRIGGER_LOST only at small counts
  (69 at most, OVERFLOW_COUNT), so a fault that drops one of their upper
  bits, or bit 0 of TRUNCATED_COUNT, or their 0xFFFF limit, passes every
  run (runs/runs.rst lists the bits each counter's reads set).
- The global route stage repairs timing on the distribution nets' routes
  before it straightens them, so its hold repair reads clock arrivals that
  the detailed route does not keep (run 27: 3.716 ns insertion at ss on the
  unstraightened routes). The ECO repairs again on the detailed routes.
- The clock distribution review (doc/design_review.rst, section 6) leaves
  R1 and R3 to R7 open; R2 is fixed. Measured on run 27 (section 7), the
  central channel's clk_core and clk_bc branch nets run on neighbouring met4
  tracks, up to 1,911 um side by side (D1). With the coupling between different clocks' nets doubled or
  removed, clock insertion and skew stay within their limits (3.413 ns
  worst at ss) and hold at ff stays met by +0.004 ns at worst, once the
  shift common to launch and capture is taken off; with every coupling
  doubled, insertion at ss reads 3.594 ns. Coupling between clock and data
  nets is outside these bounds, and no crosstalk analysis is run. One rib
  driver planned in a placement blockage was moved 207 um (D2).
- IR drop is measured with every met5 pin shape as a feed point (0.045%);
  the drop from the chip's own bumps or pads is not measured here.
- The ECO's step 4 (flow/eco_detail.tcl) still lets its antenna repair
  route clock distribution nets again outside their comb; the last round
  lays them again (two nets in run 20, none in run 27).
- Mutant survivors 10 (the first stage of u_reset_port_bc without reset)
  and 109 (none_taken held at 1 in the event sequencer's cfg_accept) are
  observable by no stimulus that the interface specification allows
  (runs/runs.rst, where the reasoning for 109 rests on the epoch rules and
  a simulation watch, not a proof); under the release bars the bench alone
  catches 28 of 30 and 19 of 20 (commit a2724bb).

The design is flat, so flat timing across a hierarchy does not apply.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/files.f lists them |
| model/ | transaction-level reference model and SRAM simulation models |
| tb/ | self-checking top-level testbench (runs listed in design.json) and the extra benches concentrator_gate_tb and concentrator_extra_tb (runs listed in the sign-off configuration) |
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
| `make ci` | the test command: the four-state check, the RTL watches, the extra bench's runs, lock, design, bench, coverage, mutants and the planted faults, the flow to a placed and stitched database, the floorplan check, the scan shift and the early sign-off |
| `make place` | synthesis, floorplan and placement under build/concentrator, with slow-corner timing reports |
| `make check-floorplan` | holds the placed database and flow settings to the floorplan and scan targets |
| `make picture` | the layout picture of the placed database (PICTURE_STAGE=6_final for the routed one) |
| `make probes` | the bench parts that watch signals inside the RTL (the bunch counter's ORBIT_LENGTH input under rst_bc_n), in a Verilator build of their own |
| `make extra-bench` | the runs of the extra bench concentrator_extra_tb on the RTL (tests/extra/run.sh), as the sign-off configuration lists them |
| `make fourstate`, `make scan-shift` | the four-state reset check on the RTL, the shift through every chain of the placed netlist with every functional input changing (SCAN_DATABASE=... for another) |
| `make cts`, `grt`, `route`, `final` | the stages after placement, each saved as a database; `final` writes 6_final.odb and 6_final.gds |
| `make signoff` | rebuilds to GDS, extracts, builds the views, runs the sign-off command with --record and the project's scripts on the final database |
| `make views`, `make check-views` | the hand-off views in build/views (small ones copied to views/) and their checks |
| `make check-clocks`, `check-hold`, `check-hold-area`, `check-utilization` | insertion, skew, clock polarity and clock slew per corner, hold at tt in both modes, hold-repair area by cause, utilization and the outline at 45% (CHECK_DATABASE=..., SPEF_DIR=...) |
| `make clock-budget` | the insertion budget of the planned distribution over every balance point of the clock tree stage's database, for each combination of the levers (BUDGET_DATABASE=...); fails while the budget does not close |
| `make fourstate-final` | the four-state check on the final netlist |
| `signoff run signoff/concentrator.toml --only bench --out build/signoff-bench` | the testbench alone |

`env -u HOME .ci/run` passed in 69 minutes (4,124 s) on 8 threads from a
fresh clone of 34fad4a with build/ empty: the extra bench's counters run
printed EXTRA PASS, its run of lock, design, bench, coverage, mutants and
faults and its early sign-off printed SIGNOFF PARTIAL with no check failed,
and it exited 0. Later commits change only documents and run records. From
a fresh clone of 970cc6a it passed in 47 minutes (2,813 s), beside run 28
on 12 threads, and on release 1.0 (ebe901a) in 36 minutes (2,152 s). .ci/run
installs make, tcl and git from Debian's packages where they are missing
and stops if another tool or the kit is missing. `make signoff` from a
fresh clone took 4 h 12 min on 8 threads, beside CI in its first 36
minutes (run 22), and 5 h 45 min beside other runs (run 21), most of it in
detailed routing and the ECO. Run 28, on 12 threads, reached the ECO's
global route in 2 h 58 min, beside CI and the release bars.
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
| `+test=ports +part=enable_at_record_entry +seed=9` | a PORT_ENABLE set that reaches clk_core as a record enters, swept over the write time |
| `+test=workload +part=packet_rate,busy_event_lists,event_lists_full +seed=10` | packets of 0 to 6 hits from stored data at n + 2 cycles each, accepts at the full rate under tx_suspend with busy obeyed and no hit dropped, then every event list at its 20 entries with TRIGGER_THRESHOLD at 31 |
| `+test=ports +part=port_closes,orbit_reset_odd +seed=11` | each port closes a record as missing and one by timeout, then rst_bc_n after an odd and an even orbit word and while one waits |
| `+test=ports +part=offset_writes +seed=12` | register-port and link writes of PORT_OFFSET that meet, and offset changes in every record-table entry |
| concentrator_gate_tb, `+seed=1`, `+seed=2` | extra bench: the input-buffer clock gates stay closed in reset and while idle (design specification, section 5.3); runs on the RTL only |
| concentrator_extra_tb, `+test=counters +seed=13` | extra bench (make extra-bench): TRIGGER_LOST read at 0x8000, at its 0xFFFF limit and after the release of rst_core_n, after 65,539 accepts lost under rst_core_n; runs on the RTL only |

Known weaknesses of the bench are listed in runs/runs.rst, among them the
counters other than TRIGGER_LOST, which no run reads above 69.
