.. ============================================================================
.. 11-frozen-outline.rst  Run 11 on the frozen outline
.. ============================================================================

==============================
Run 11: the frozen outline
==============================

Run 11 built the block on the frozen outline of 3,120 x 2,086 um from the
RTL of 1b2dc52, with the scripts of e960def: the floorplan of section 9.2
(110 um channels, a 200 um central channel), the project's clock tree stage
(runs/11-clock-distribution.rst), repair at ss, tt and ff, slew and load
repair at global route on fixed global-route parasitics, and antenna repair
in detailed routing. The complete sign-off ran on its final database with
--record, and the project's scripts read sign-off's extraction.

Three stops came before the run that finished. Repair of slew and load with
global-route parasitics ran over 15 minutes without an end in sight, since
each touched net was routed again, and the gate copies' enable nets were
left unbuffered after the tree (setup -18.9 ns at the copies' GATE pins
before repair, -4.1 ns after). The tree stage now buffers those nets, and
global route writes its parasitics and reads them back as fixed values
(16 minutes). Then the antenna repair of the global route stage stopped on
its own incremental route:

::

   [INFO GRT-0015] Inserted 4208 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Global route leaves about 120 overflowing gcells over the write pins on the
north face of row A, which detailed routing clears, and the repair's route
allows none. Antennas are now repaired after detailed routing only, where
three rounds inserted 2,133, 189 and 9 diodes and left one net. The ECO
stage after detailed routing was tried on run 10's database, where its
incremental detailed route stopped on straight-line wires (DRT-1010); it
now removes every signal wire and routes again from the global routes, and
it was not run on run 11 for time.

The figures of the sign-off run are compared with run 10 below.

=====================================  ==========================  ==========================
Figure                                 Run 10 (trial die)          Run 11 (frozen outline)
=====================================  ==========================  ==========================
setup, func, ss                        -0.872 ns (4 GATE pins)     +0.002 ns
setup, shift, ss                       met                         +3.152 ns
hold, func, ff                         -0.020 ns                   +0.045 ns
hold, shift, ff                        -0.599 ns (scan_in[2])      -0.043 ns (scan_in[3])
hold, tt (project's check)             func -0.179, shift -0.869   func +0.099, shift -0.029
insertion at ss, clk_core / clk_bc     6.16 / 5.28 ns              4.10 / 3.94 ns
skew at ss, clk_core                   1.24 ns                     0.53 ns
clock-pin slew at tt (sign-off)        514 ps, 731 pins over       met
slew pins over 0.75 ns at ss           3,660                       119
capacitance pins over at ss            35                          12 (SRAM dout1)
antenna nets                           0                           1
utilization                            48.8% of the trial core     46.7%
=====================================  ==========================  ==========================

The worst paths of each mode are given below.

- func, ss, setup: u_event_sequencer.write_pointer[2] to
  u_event_sequencer.applied_offset[2][19], +0.002 ns (clk_core).
- func, ff, hold: u_input_buffer_2.list_tag[1][49] to list_tag[1][61],
  +0.045 ns.
- shift, ss, setup: u_port_fifo_5.held_memory[7][31] to
  u_input_buffer_5.list_tag[1][45], +3.152 ns (path delay group).
- shift, ff, hold: scan_in[3] to u_time_offset_0.out_data[10] SCD,
  -0.043 ns. The flow times func only, so no repair sees the scan ports'
  shift budgets.

What failed or went unchecked: insertion at ss in clk_core and clk_bc, the
0.22 ns slew on 163 tree pins at ss, slew on long nets with antenna diodes,
the SRAM read outputs against the SRAM's own 27.56 fF, buffers on 12 scan
ports, one antenna net, and shift hold at scan_in[3]. Each is in
signoff/pending. The ECO stage did not run, and `make signoff` ran as its
steps on this build, not from a clean checkout.
