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

The picture shows the routed block of run 09 (3000 x 2000 um): input
buffers 0 to 3 (row A) and 4 to 7 (row B) with 100 um channels between
them, the merge channel between the rows, the two event banks in the
south-east and the cut north-east corner beyond the clock reach.

## Status

The design is **not signed off**. Run 09 took the full-size block from RTL
to GDS for the first time and the complete sign-off ran on it in both modes
at the three corners. Run 10 (commit cf4da8f) repeated the flow with the
scan outputs gated and the row stubs removed, and its sign-off run left out
only drc, equiv, rtl, mutants, faults and record, for which run 09's
results stand. RTL freeze is declared: the RTL is that of commit 4268c77,
unchanged since, and the outline at 45% utilization is derived in
doc/spec.rst (section 9.1). Figures below come from run 10 unless the row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 64-hit events | at most 66.03 cycles per event | 66.01 (bench workload) | run 10 sign-off, bench |
| Function (bench, 8 runs) | every run passes | RTL, synthesized and final netlists pass from every start | run 10 sign-off, bench and gatesim |
| Coverage | 90% lines and branches | passes | run 10 sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | run 09 sign-off (19c85f0) |
| Equivalence, final netlist to synthesis and to RTL | proved | passes (functional mode) | run 09 sign-off, equiv and rtl |
| Size | at most 99,000 logic cells | 43,815 logic cells | runs/01-synthesis-depth.rst |
| Setup, both modes, ss/tt/ff, extracted | met | func ss -0.872 ns (4 clock-gate enables); tt, ff and shift met | run 10 sign-off, slack |
| Hold, both modes | met | func ff -0.020 ns (3 endpoints); shift -0.599 ns at scan_in[2], output hold -1.659 ns at scan_out[0] | run 10 sign-off, slack |
| Slew, capacitance | Liberty and SDC limits | 3,660 pins over 0.75 ns slew and 35 over capacitance at ss (no repair_design after routing yet) | run 10 sign-off, electrical |
| Insertion delay, skew | 3.5 ns, 0.6 ns per domain, every corner | ss: clk_core 6.16 / 1.24 ns, clk_bc 5.28 / 0.58 ns; tt: clk_core skew 0.68 ns; every other figure met | run 10, make check-clocks |
| Clock-pin slew at tt | at most 150 ps | 514 ps, 731 pins over | run 10 sign-off, clocks |
| Hold at tt_025C_1v80, both modes | met | func -0.179 ns (71 endpoints), shift -0.869 ns at scan_out[0] | run 10, make check-hold |
| Hold-repair area | under 8% of cell area | 0.71% (566 buffers; crossings 0, SRAM pins 0.08%) | run 10, make check-hold-area |
| Utilization, fill and decap left out | 45% | 48.8% on the trial outline; outline at 45%: die 3,120 x 2,086 um | run 10, make check-utilization; outline from run 09 |
| Power, static IR drop | 2% per rail | 112.7 mW on the workload (55.6 of it the SRAMs' estimate); 0.04% drop, fed over all met5 pin shapes | run 10 sign-off, power and ir |
| Global route | no overflow | no overflow | run 10 |
| Router DRC, opens, shorts | none | none | run 10 sign-off, routing |
| Antennas | none | none | run 10 sign-off, antenna |
| DRC | clean | clean (the kit's deck; SRAMs as black boxes, density not checked) | run 09 sign-off, drc |
| LVS | clean | clean (SRAMs as black boxes) | run 10 sign-off, lvs |
| Crossings | every crossing listed and of its scheme | passes | run 10 sign-off, crossings |
| Timing exceptions | each matches a path in some mode | run 10: 2 of 34 matched none (the scan_out bound of func.sdc, once scan_out was gated); kept for the flow only since, and the early sign-off on run 10's placement passes | run 10 sign-off, exceptions |
| Scan chains | eight, equal within one register | 1,617 to 1,618 registers, shift on the final netlist passes | run 10, make scan-shift |
| Four-state reset | no control output unknown | RTL and final netlist pass | run 10, make fourstate and fourstate-final |

## Closed and open

Closed: the interface and design specifications (doc/), the full RTL with
every unit and macro, the reference model and self-checking testbench with
the sustained-workload figure, coverage and mutants, the constraints of both
modes, a flow from RTL to GDS with make stages for every step (planned clock
trunks, the tree below the taps, SRAM clock pins on their register tree,
repair at the slow and fast corners after the tree, the project's global
route stage, antenna repair, fill and GDS), eight stitched scan chains whose
shift passes on the final netlist, gate-level simulation and the four-state
check on the final netlist, equivalence, crossings, router DRC, the kit's DRC
deck, LVS, antennas, power and IR drop, and the first complete sign-off
run. RTL freeze
is declared on the RTL of 4268c77.

Open, each listed in signoff/pending with its figure:

- Setup at ss on the enables of the merge clock-gate copies (-0.872 ns).
- Slew and capacitance: repair_design after routing, as an ECO stage
  (flow/eco_repair.tcl is drafted and not yet run).
- Clock insertion at ss, clk_core skew at ss and tt, and clock-pin slew at
  tt. The trunk and local-tree delays at ss are above the plan's figures
  (doc/spec.rst, section 5.5).
- Hold in shift mode at the scan ports, hold at tt in func, and the small
  func hold misses at ff.
- The outline derived at RTL freeze is not yet built; runs 09 and 10 used
  the trial die.
- `make signoff` has run stage by stage, not yet end to end from a clean
  checkout.

The design is flat, so flat timing across a hierarchy does not apply.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/files.f lists them |
| model/ | transaction-level reference model and SRAM simulation models |
| tb/ | self-checking top-level testbench (runs listed in design.json) |
| constraints/ | func.sdc, shift.sdc, the flow's copy and the crossing bounds |
| flow/ | ORFS settings, the hooks for floorplan, pins, grid, taps, scan, clock trunks and routing, the global route stage and the project's checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | design specification, interface specification, review record, integration notes |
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
| `make signoff` | rebuilds to GDS, runs the sign-off command and the project's scripts on the final database |
| `make check-clocks`, `check-hold`, `check-hold-area`, `check-utilization` | insertion, skew and clock slew per corner, hold at tt in both modes, hold-repair area by cause, utilization and the outline at 45% (CHECK_DATABASE=..., SPEF_DIR=...) |
| `make fourstate-final` | the four-state check on the final netlist |
| `signoff run signoff/concentrator.toml --only bench --out build/signoff-bench` | the testbench alone |

`make ci` took about 27 minutes on 8 threads from a fresh clone with HOME unset.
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

Known weaknesses of the bench are listed in tb/pending and in runs/runs.rst.
