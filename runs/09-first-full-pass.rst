.. ============================================================================
.. 09-first-full-pass.rst  First run to GDS and the full sign-off
.. ============================================================================

Run 09: first full pass to GDS
==============================

Run 09 (commit 77ad368, global route stage as in 9a3d7cf) is the first
run of the whole flow to GDS, with 100 um channels between the macros of
rows A and B, and the first complete sign-off run (func and shift, at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on parasitics extracted by the
sign-off command). It is not signed off. Its figures stand in the README.

Stages
------

=====================  ================================================================
Stage                  Result
=====================  ================================================================
placement              48% (stock report), 2.74 m legalized HPWL
clock tree             69 trunk buffers, 39 taps, 9 clock-gate copies, 20 SRAM clock
                       pins on their address registers' leaves; repair after the
                       tree +0.449 ns setup, 451 hold buffers
global route           no overflow, 4.63 m of wire (8.4 minutes); repair at +0.001
                       ns before and 3 setup endpoints, 17 hold buffers; 5,786
                       antenna diodes in five rounds, 6 nets left
detailed route         no violation after the first route (18.5 minutes at 12
                       threads); three antenna rounds (435 diodes) left one net
final                  6_final.gds, 6_final.odb; check_utilization 48.9%
=====================  ================================================================

Global route with the wider channels left no overflow, where run 08 left
110 after moving nets round the rows, and its wire was 4.63 m against
5.87 m. Placement took 10 minutes and the whole flow from floorplan to
GDS about 75 minutes.

Sign-off
--------

The sign-off run (build/signoff, about 37 minutes, of which the kit's DRC deck
took 33) passed lock, design, size, structure, bench, coverage, mutants,
faults, equiv, rtl, grid, corners, parasitics, routing, macros, sdc,
exceptions, constrained, drc and goals, once the pending rows of those
checks are taken out. DRC is clean with the SRAMs as black boxes; density
was not checked. The misses follow.

- lvs: VDD in three pieces, the smallest the fill cells of a row stub
  between input buffer 3's halo and the blocked north-east corner, which no
  strap crosses. Rows end at the macro there since cf4da8f.
- record: runs/signoff.csv had no row yet.

- gatesim: every bench run passes on the synthesized netlist and fails on
  the final one, from all four starts, with "scan_out is 0x52 in functional
  mode". The stitcher had replaced the RTL's ties of scan_out with buffers
  from the chain ends, against the interface specification (scan_out is 0
  in functional mode). power and ir could not run, since their workload is
  the same bench run. Fixed in b1e7951 (an AND with scan_en at each output).
- slack: setup at ss in func -3.550 ns, 326 of 26,476 endpoints, all on
  the read paths of row B (SRAM dout1 to u_memory/read_data, a half cycle
  from the falling edge). The read-data registers of input buffer 6 were
  placed below row B, 420 um from the read face on the north side, and the
  net went round the macro through three wire buffers (982 fF on one, 7.3 ns).
  tt: -0.394 ns, 2 endpoints. Hold: func ff -0.004 ns (1 endpoint) and
  removal -0.010 ns (8); shift hold -0.674 ns at ss on scan_in[4] and
  output hold -1.881 ns at scan_out[0].
- electrical: 4,446 pins over the 0.75 ns slew limit at ss and 52 over their
  capacitance, since repair_design after global route was left to a routed
  database (run 06 took 39 minutes in it) and has not run.
- clocks: clock-pin slew at tt 708 ps (at most 150, 726 pins); port skew of
  scan_out[0]'s register in shift, 3.28 ns at ss.
- crossings: no [[crossing]] entry was written yet (36,342 unlisted). With
  the entries then added to signoff/concentrator.toml (synchronizers,
  resets, qualified FIFO words and held registers, clk_bc and clk_tx
  related), a second sign-off run on the same database passes it.
- antenna: one net (net17020 on met3, ratio 584 against 400).
- placement: 12 fill cells beside input buffer 3 lie in a row stub with no
  tap, between the macro's halo and the blocked north-east corner.

Sign-off's extracted timing at the setup endpoint::

  u_input_buffer_6.u_memory/u_macro/dout1[16] (sky130_sram_1kbyte_1rw1r_32x256_8)     0.385   12.270
  u_input_buffer_6.u_memory/wire21753/X (sky130_fd_sc_hd__buf_2)                      0.202   12.472
  u_input_buffer_6.u_memory/wire21752/X (sky130_fd_sc_hd__buf_4)     982 fF  0.526    0.590   13.062
  u_input_buffer_6.u_memory/wire21751/X (sky130_fd_sc_hd__buf_6)                      7.309   20.372
  u_input_buffer_6.u_memory/read_data[16]$_DFFE_PP_/D                                         21.182
  slack (VIOLATED)                                                                            -3.550

Worst paths of each mode, from the sign-off timing reports:

=====  ===========  =====================================================================  ==========
Mode   Check        Path                                                                   Slack (ns)
=====  ===========  =====================================================================  ==========
func   setup, ss    u_input_buffer_6.u_memory/u_macro dout1[16] to read_data[16]           -3.550
func   hold, ff     u_hit_queue_1.entry[7][4] to u_input_buffer_5.credits[0] SCD           -0.004
func   removal, ff  u_reset_bc/second_stage to u_config_registers.scratch[26] RESET_B      -0.010
shift  setup, ss    u_port_fifo_4.held_memory[7][31] to u_input_buffer_4.list_start[1][0]  +2.988
shift  hold, ss     u_register_port.pin_write_data[14] to scan_out[0] (output hold)        -1.881
shift  hold, ss     scan_in[4] to u_input_buffer_4.list_start[1][43] SCD                   -0.674
=====  ===========  =====================================================================  ==========

Project's scripts
-----------------

================================  ==================================================================
Script                            Result on 6_final.odb
================================  ==================================================================
scan shift (make scan-shift)      PASS, 8 chains of 1,617 to 1,618 registers, 9 lockup latches,
                                  4,902 cycles at 20 MHz
four-state (fourstate-final)      FAIL, scan_out[6:4] unknown in all 800 samples (the chain ends
                                  have no reset), same cause as gatesim
hold at tt (make check-hold)      FAIL, func -0.094 ns at u_bank_1 din0[24] (26 endpoints), shift
                                  -0.940 ns at scan_out[0] (42 endpoints)
utilization                       FAIL, 48.9% against 45% +/- 3 (the trial outline)
insertion and skew                see below
hold-repair area                  PASS, 468 hold buffers, 0.59% of 787,374 um2 (crossings 0,
                                  SRAM pins 0, scan chains 0.18%, other 0.42%)
================================  ==================================================================

Insertion and skew from the project's clock check on the sign-off parasitics:

==========  ==================  ==================  ==================
Clock       ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
==========  ==================  ==================  ==================
clk_core    6.372 / 1.206 ns    3.574 / 0.697 ns    2.349 / 0.468 ns
clk_bc      5.241 / 0.607 ns    2.959 / 0.342 ns    1.987 / 0.248 ns
clk_tx      2.934 / 0.161 ns    1.643 / 0.066 ns    1.114 / 0.046 ns
clk_cfg     1.926 / 0.074 ns    1.092 / 0.044 ns    0.742 / 0.031 ns
==========  ==================  ==================  ==================

At ss a trunk stage of 1,100 um costs 0.5 to 0.7 ns, the pin buffer and a
tap 0.4 to 0.7 ns each, and the local tree with a clock gate 1.2 to 2.0 ns,
against the 0.5 ns per mm and 1.3 ns of the plan. The insertion limit of
3.5 ns is met at ff in every clock and at tt in all but clk_core; at ss it
is missed in clk_core and clk_bc. Clock slew at ss reached 1.07 ns on 28
tree pins (limit 0.75).

Next
----

b1e7951 gates scan_out. Still open: the row B read-data registers (place
them at the read face), repair_design on the routed database as a scripted
stage (flow/eco_repair.tcl is drafted), the clock insertion at ss and tt,
the tap-less row stub. RTL freeze is declared on the RTL of 4268c77 with
the outline derived from this run's cell area (runs.rst).
