.. ============================================================================
.. 12-eco.rst  Repair on the routed database, trial and closing run
.. ============================================================================

=====================================
Run 12: the ECO on the routed block
=====================================

Run 11 stopped at the detailed route with fill. Sign-off then found 119
pins over the 0.75 ns slew limit at ss (long nets whose antenna diodes came
with the detailed route), 12 SRAM dout1 pins over the SRAM's 27.56 fF, 12
scan ports without a buffer, a shift-mode hold miss at scan_in[3] (-0.043 ns
at ff) and one antenna net. The flow times the functional mode only, where
the tester holds scan_in and the port has no hold check, and buffer_ports
runs before the chains exist, so neither miss could be repaired where it
arose.

Three changes followed.

- scan_stitch.tcl gives every scan port a buf_2 beside the port, between
  the port and the chain (scan_in) or between the output gate and the port
  (scan_out).
- The ECO stage runs in four sessions, since one session holds one mode:
  shift-mode hold repair on parasitics extracted from the detailed routes
  (flow/eco_shift.tcl, with twice the flow's hold margin), functional slew,
  load, setup and hold repair (flow/eco_repair.tcl), a new global route
  with the old diodes removed (flow/eco_route.tcl) and the detailed route
  with its antenna rounds (flow/eco_detail.tcl).
- The functional repair keeps a 30% slew and load margin. On run 11 the
  flow's extraction read 0.92 ns on the net of ANTENNA_968 where sign-off
  read 1.22 ns, while nets without diodes agreed within about 10%.

1. Trial on run 11's database
=============================

The ECO ran on the detailed route of run 11 (5_2_drt.odb), then fill, the
final report and GDS, and sign-off ran parasitics, slack, electrical,
antenna and clocks on the result with a copy of the configuration that
pointed at it. The scan ports of that database had no buffers, since it
predates the change in scan_stitch.tcl.

=====================================  ======================  ======================
Item                                   Run 11                  Run 11 with the ECO
=====================================  ======================  ======================
Hold, shift, worst                     -0.043 ns (ff,          met (sign-off hold
                                       scan_in[3])             +0.018 ns worst)
Setup, func ss                         +0.002 ns               -0.304 ns, 11 endpoints,
                                                               u_input_buffer_5 dout1[10]
                                                               to read_data[10]
Slew over 0.75 ns at ss                119 pins                23 pins (worst
                                                               din0[19] of input buffer
                                                               3, 1.91 ns)
SRAM dout1 over 27.56 fF               12 pins                 3 pins (worst 155 fF)
Antenna nets                           1                       4
Clocks (sign-off)                      pass                    pass
=====================================  ======================  ======================

The shift step added 203 hold cells (214 endpoints inside its 0.10 ns
margin), and the functional step resized 745 cells and added 195 buffers.
The new global route left 142 gcells over (157 before), and the detailed
route took 21 minutes, with three antenna rounds of 833, 69 and 8 nets.

The fresh global route removed most of the misses and made new ones of the
same kind on other nets. The read and write nets of the SRAMs in row B
leave their pins on the top edge into the channel towards row A, where the
global route is congested, and a different set of them detours each time
(dout1[10] of input buffer 5 ran to 155 fF, and its read path lost 0.3 ns).
An ECO that keeps the guides of the untouched nets and routes only the
changed ones was tried next: the incremental global route in a session of
its own left 195 of the new repair nets without a guide, so it was not
used. The congestion at the row B pin edge is the cause that remains, and a
wider channel or a keep-out band along that edge is the fix at the
floorplan.

2. The closing run
==================

Run 12 is `make signoff` from a clean checkout of commit 9b946f3, started
again at the global route stage on commit 3684efb, whose changes touch only
the ECO stage and the bench. A fresh clone of 3684efb rebuilds the same
stages. The figures are those of the complete sign-off (with --record) and
of the project's scripts on its final database.

===================================  ======================  ======================
Item                                 Run 11                  Run 12
===================================  ======================  ======================
Setup, worst (func, ss)              +0.002 ns               +0.230 ns
Hold, worst (both modes, ss and ff)  -0.043 ns (shift, ff,   +0.042 ns (shift, ff)
                                     scan_in[3])
Hold at tt (check_hold_tt)           func +0.099 ns, shift   func +0.114 ns, shift
                                     -0.029 ns               +0.090 ns
Slew over 0.75 ns at ss              119 pins                23 pins (worst 2.254 ns)
SRAM dout1 over 27.56 fF             12 pins                 3 pins (worst 139.1 fF)
Scan ports without a buffer          12                      0
Antenna nets                         1 (met1)                1 (met3)
Insertion at ss, clk_core / clk_bc   4.10 / 3.94 ns          3.98 / 3.92 ns
Tree pins over 0.22 ns at ss         163                     34
Tree pins over 150 ps at tt          91                      18
Hold-repair area                     0.35%                   0.52%
Utilization                          46.7%                   46.8%
===================================  ======================  ======================

The ECO's shift step found 172 endpoints inside its 0.10 ns margin and
added 164 cells; its worst shift hold on the extracted routes was +0.017 ns
before repair. The functional step saw setup +0.245 ns, hold +0.044 ns and
48 slew and load misses on the flow's extraction, and with the 30% margin
resized 729 cells and added 208 buffers. The new global route left 70
gcells over (56 after the first), and the detailed route cleared them. The
antenna rounds repaired 841, then 49 nets and left one.

The remaining electrical misses all lie on SRAM nets of row B. The worst,
2.25 ns, is a two-pin net between the long-wire repair buffers wire21787 and
wire21786 in the SRAM wrapper of input buffer 6, and the three load misses are dout1 pins of input buffer 7
(dout1[7] at 139 fF), detoured in the congested channel above the row as
in the trial. The tree-pin slews left are on rib nets and the nodes that
they feed, with the four diodes of one clock net.

Worst paths of each mode, from sign-off's reports:

- func, ss, setup: +0.230 ns, u_event_sequencer.current_index[7] to
  u_event_sequencer.applied_offset[0][17].
- func, ff, hold: +0.049 ns, reg_wdata[15] to
  u_register_port.pin_write_data[15].
- shift, ss, setup: +3.016 ns, u_port_fifo_5.held_memory[7][31] to
  u_input_buffer_5.list_tag[1][46].
- shift, ff, hold: +0.042 ns, scan_in[1] to u_hit_queue_0.entry[2][12]
  (SCD).

The complete sign-off of run 12 printed SIGNOFF FAIL with 28 checks
passing. Slack failed only because its pending row from run 11 matched
nothing ("nothing fails under the pending row concentrator:slack: remove
the row"), and antenna and electrical stood open. With signoff/pending
brought up to date, a run of parasitics, slack, antenna, electrical and
clocks alone on the same database (build/signoff-pend12) printed slack and
clocks passing and antenna and electrical open. drc, lvs, equiv, rtl,
gatesim, mutants, coverage, crossings, power, ir and the rest passed in the
complete run.
