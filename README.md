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

![Placed layout](runs/placed.png)

The picture shows the placed block (3000 x 2000 um): input buffers 0 to 3
(row A) and 4 to 7 (row B), the merge channel between them, the two event
banks in the south-east and the cut north-east corner beyond the clock reach.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
detailed placement with stitched scan chains are in place; the planned clock
trees, routing, GDS and the full sign-off run are the next stage. Figures
below come from commit c343a58 (placement run 05) unless the run says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 64-hit events | at most 66.03 cycles per event | 66.01 (bench workload) | bench, c823653 |
| Function (bench, 8 runs) | every run passes | 8 of 8 pass, 12 s | bench, c823653 |
| Coverage | 90% lines and branches | passes | coverage, 4268c77 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30, 20 of 20 (open) | mutants, 4268c77 |
| Size | at most 99,000 logic cells (66,000 planned x 1.5) | 43,815 logic cells | runs/01-synthesis-depth.rst |
| Macro area | at least 2,094,000 um2 | 2,094,777 um2 (ten macros) | floorplan |
| Setup at ss_100C_1v60, placed, ideal clocks | within 5% of each period | met in every clock, clk_core +0.947 ns | run 05 |
| Utilization, 1.5:1 core | 45% | 47.9% before clock tree and repair | run 05 |
| Clock reach (trunk budget) | every clocked sink within 4.1 mm of its pin | 4,081 um | run 05, check_floorplan |
| Scan chains | eight, equal within one register | 1,617 to 1,618 registers, 10 lockup latches, shift passes | run 05 |
| Four-state reset (RTL) | no control output unknown | passes, 800 samples | make fourstate |
| Hold at ss, tt and ff, both modes | met | not yet measured (no clock tree) | open |
| Insertion delay, skew | 3.5 ns, 0.6 ns per domain | stock tree trial: clk_core 7.6 ns, 1.9 ns at ss | open, run 04 |
| Hold-repair area | under 8% of cell area | not yet measured | open |
| Static IR drop | 2% per rail | not yet measured | open |
| DRC, LVS, antennas | clean | not yet run | open |

## Closed and open

Closed: the interface and design specifications (doc/), the full RTL with
every unit and macro, the reference model and self-checking testbench with
the sustained-workload figure, coverage, the first synthesis with the port
FIFO depth chosen by the size rule, constraints for both modes, a placed
database on the designed floorplan whose slow-corner setup slack is positive
in every clock, eight stitched scan chains with a passing gate-level shift,
and the four-state reset check on the RTL.

Open, each listed in signoff/pending where sign-off judges it:

- The planned clock trunks and tree, routing, antenna repair, fill and GDS.
  `make cts`, `make route` and `make final` still stop with a message. A
  trial with the stock tree (run 04) missed insertion and skew and left 143
  global-route overflows at the row B read pins and in the channels.
- Mutants: 25 of 30 caught against 26 needed; the five survivors are listed
  in runs/runs.rst with the reason why no port shows them.
- Everything that needs the final layout: gate-level simulation,
  equivalence, crossings on the final netlist, timing with extracted
  parasitics in both modes, clock insertion and skew, power, IR drop, DRC
  and LVS.
- Utilization is 47.6% at placement against the 45% target, so the outline
  is derived again at RTL freeze from the routed cell area.
- In shift mode the functional crossings keep a bound by pin with no hold
  check, because SCE selects SCD. That exception rests on the case analysis
  of scan_en, which the gate-level shift simulation exercises.
- The project's checks for insertion delay, skew and clock slew
  (`make check-clocks`), hold at tt (`make check-hold`) and hold-repair area
  by cause (`make check-hold-area`) are written and were tried on the trial
  tree, but wait for the final database. The four-state check has run on the
  RTL only. Flat timing across a hierarchy does not apply, since the block is
  flat.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/files.f lists them |
| model/ | transaction-level reference model and SRAM simulation models |
| tb/ | self-checking top-level testbench (runs listed in design.json) |
| constraints/ | func.sdc, shift.sdc, the flow's copy and the crossing bounds |
| flow/ | ORFS settings and the hooks for floorplan, pins, grid, taps and scan |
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
| `make picture` | the layout picture of the placed database |
| `make fourstate`, `make scan-shift` | the four-state reset check on the RTL, the shift through every chain of the placed netlist |
| `make check-clocks`, `check-hold`, `check-hold-area` | insertion, skew and clock slew per corner, hold at tt in both modes, hold-repair area by cause (CHECK_DATABASE=...) |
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
