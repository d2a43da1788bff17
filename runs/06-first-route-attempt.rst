.. ============================================================================
.. 06-first-route-attempt.rst  Planned trunks, tree and global route
.. ============================================================================

Run 06: planned trunks and tree, global route stopped
=====================================================

The first run of the make stages after placement (commit 1690986) built the
planned clock trunks, the tree below the taps and the repair after the
tree, and stopped in the stock incremental reroute after global route.

Clock tree
----------

clock_trunks.tcl built a clkbuf_16 comb for each clock: a spine along the
south lane from the pin and a branch north in each tap column, with
repeaters every 1,100 um and one tap for each 700 x 500 um cell of the
clock's sinks (19 taps for clk_core, 16 for clk_bc, 3 for clk_tx, 1 for
clk_cfg). Ten clock gates became 20, each copy placed among its own
registers, and the 20 SRAM clock pins were hung on the leaf nets of their
address registers after the tree. The tree builder ran below the taps and
gates in 15 seconds.

The padding of early taps found only 26 of 39 taps, because it mapped
timing pins to instances by name and missed every register whose name holds
a bracket. The project's clock check on the database after repair, with
parasitics estimated from placement, read:

==========  ==============================  ==============================
Clock       ss_100C_1v60 insertion, skew    ff_n40C_1v95 insertion, skew
==========  ==============================  ==============================
clk_core    5.734 ns, 3.198 ns              2.275 ns, 1.250 ns
clk_bc      4.477 ns, 2.100 ns              1.826 ns, 0.872 ns
clk_tx      3.060 ns, 0.120 ns              1.245 ns, 0.098 ns
clk_cfg     2.039 ns, 0.059 ns              0.819 ns, 0.028 ns
==========  ==============================  ==============================

Repair after the tree, with the SDC read again, started at -12.790 ns on
the enable pins of the merge clock-gate copies (the enable net was joined
to all copies unbuffered) and ended at +0.056 ns with no setup violation.
Hold repair inserted 1,001 buffers (0.3% of the area), worst at the scan
inputs of time_offset and input-buffer registers, which the skew explains.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met2            647398        204557           31.60%             0 /  1 /  1
  met3            688033        195015           28.34%             2 /  0 / 134
  met4            432953         63690           14.71%             1 /  5 / 62
  Total          2396983        649898           27.11%             3 /  6 / 197
  [WARNING GRT-0115] Global routing finished with congestion.
  Took 2321 seconds: repair_design -verbose
  [ERROR GRT-0116] Global routing finished with congestion.

Global route with the layer adjustments of grt_pre.tcl took 7.5 minutes
and left 197 overflows. The congestion report places them in single gcells
with an overflow of one: in the channels between the row B macros at
x = 566 and 1,132 um and at the north-east corner of input buffer 7, all
vertical. repair_design then took 39 minutes (94 capacitance violations,
1,073 buffers in 746 nets), and the stock incremental reroute after it
stopped on the same overflows, since it does not pass -allow_congestion.

Fix
---

The padding now maps pins with sta_to_db_pin, counts a pad stage as
0.21 ns and treats each clock gate as a balance point of its own
(0a7844b). Repair after global route moved into grt_post.tcl, which
reroutes with congestion allowed and leaves repair_design to the routed
database (30130d1). Nothing after global route was run.
