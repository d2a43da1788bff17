.. ============================================================================
.. 10-gated-scan-outputs.rst  Second full pass with gated scan outputs
.. ============================================================================

Run 10: gated scan outputs, no row stubs
========================================

Run 10 (commit cf4da8f) repeated the whole flow from the floorplan with two
fixes from run 09's sign-off: each scan_out is an AND of its chain end with
scan_en (b1e7951), and a row ends at a macro where only a stub would remain
before the blocked north-east corner (cf4da8f). It took 65 minutes from
floorplan to GDS at 12 threads. Its sign-off run (build/signoff-10) left
out drc, equiv, rtl, mutants, faults and record for time; run 09's results
stand for those.

Stages
------

=====================  ================================================================
Stage                  Result
=====================  ================================================================
clock tree             10 clock gates with 7 copies, 482 hold buffers after the tree
global route           no overflow, 4.63 m of wire
detailed route         no violation (17 minutes for the first route), no antenna
                       violation after the antenna rounds
final                  check_utilization 48.8% (780,889 um2 of standard cells)
=====================  ================================================================

Sign-off
--------

Against run 09, gatesim now passes on the final netlist from every start,
and with it power (112.7 mW on the workload, 55.6 mW of it the SRAMs'
estimate) and IR drop (0.04%, fed over all 72 and 73 met5 pin shapes of
VDD and VSS, so it shows little). Placement and LVS pass with the row stub
gone, and no antenna violation is left. lock, design, size, structure,
bench, coverage, crossings, grid, macros, corners, parasitics, routing,
sdc, constrained and goals pass as well. The misses are listed below.

- slack: setup at ss in func -0.872 ns on 4 endpoints, the enables of the
  merge clock-gate copies (u_time_offset_4.out_valid to
  u_gate_merge/u_cell_copy_3/GATE); the row B read paths that failed run 09
  now meet. Hold at ff -0.020 ns (3 endpoints, output-FIFO scan hops).
  Shift: output hold -1.659 ns at scan_out[0], hold -0.599 ns at scan_in[2].
- electrical: 3,660 pins over the 0.75 ns slew limit at ss and 35 over
  capacitance, with no repair_design after routing.
- clocks: clock-pin slew at tt 514 ps (at most 150, 731 pins); port skew of
  scan_out[0]'s register in shift 3.35 ns at ss.
- exceptions: the set_max_delay and set_false_path -hold to scan_out in
  func.sdc now match no path in sign-off's func mode, where scan_en is 0 and
  the AND gate holds scan_out at 0. They are now set only in the flow,
  which leaves scan_en free; sign-off's view of func mode is unchanged by
  that, and the early sign-off on run 10's placement passes with it.

Project's scripts
-----------------

================================  ==================================================================
Script                            Result on 6_final.odb
================================  ==================================================================
scan shift                        PASS, 8 chains, 4,902 cycles at 20 MHz
four-state, final netlist         PASS, 800 samples
hold at tt                        FAIL, func -0.179 ns (71 endpoints), shift -0.869 ns at scan_out[0]
utilization                       FAIL, 48.8% against 45% +/- 3 on the trial outline
hold-repair area                  PASS, 0.71% (566 buffers: crossings 0, SRAM pins 0.08%, scan
                                  chains 0.21%, other 0.42%); the script now also counts a hold
                                  buffer that later repair resized to a clkbuf
================================  ==================================================================

Insertion and skew on the sign-off parasitics:

==========  ==================  ==================  ==================
Clock       ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
==========  ==================  ==================  ==================
clk_core    6.156 / 1.236 ns    3.440 / 0.677 ns    2.278 / 0.489 ns
clk_bc      5.275 / 0.584 ns    2.986 / 0.329 ns    1.996 / 0.234 ns
clk_tx      2.842 / 0.041 ns    1.622 / 0.040 ns    1.089 / 0.025 ns
clk_cfg     1.844 / 0.053 ns    1.047 / 0.031 ns    0.708 / 0.021 ns
==========  ==================  ==================  ==================

Insertion now meets at tt in every clock; clk_core skew at tt (0.68 ns) and
insertion and clk_core skew at ss still miss. Clock slew at ss reached
0.98 ns on 23 tree pins.
