.. ============================================================================
.. 05-scan-stitch.rst  Scan chains stitched in the placement stage
.. ============================================================================

Run 05: scan chains stitched in the placement stage
===================================================

flow/scan_stitch.tcl now runs after global placement (POST_GLOBAL_PLACE_TCL)
and the flow was run again from synthesis to detailed placement on commit c343a58. The log of
the stitch reads:

::

  scan_stitch.tcl: chain 7, 1617 registers, 1 domain changes, ...
  scan_stitch.tcl: 12943 registers in 8 chains, 10 lockup latches

Seven chains hold 1,618 registers and one holds 1,617. Chain 0 changes clock
three times and the others once. A first trial in a scratch folder with a
plain serpentine that mixed the domains needed 766 lockup latches (52 to 206
clock changes a chain), so the chain order groups each domain inside its
stripe, for about 1% more wire (legalized HPWL 2,681 mm against 2,648 mm).
Every first stage of a synchronizer is stitched directly before its second
stage, so no chain ends on one.

The gate-level shift (``make scan-shift``) traced the chains from the scan_in
ports through the buffers that repair added, wrote the netlist and shifted
4,902 cycles at 20 MHz in Icarus with test_mode and scan_en at 1:

::

  chain 7: 1617 registers, 0 mismatches
  SCAN SHIFT PASS: 8 chains, 4902 cycles at 20 MHz

The same simulation failed on a copy of the netlist with one SCD connection
cut (chain 6, 3,284 mismatches). It cannot see a missing lockup latch,
because the cell models have no clock skew; timing after the tree has to.

Slow-corner timing of the stitched database, ideal clocks:

======================  ==========  ==========
Figure                  Run 03      Run 05
======================  ==========  ==========
clk_core setup WNS      +0.968 ns   +0.947 ns
clk_scan setup WNS      +20.663 ns  +11.751 ns
clk_scan hold WNS       +0.681 ns   +0.477 ns
utilization             47.7%       47.9%
======================  ==========  ==========

The early sign-off passed (lock, placement, sdc, constrained, exceptions),
and the scan_in and scan_out exceptions of the func mode now match paths.
The chain hops that change clock are bounded in func mode like any crossing,
from the lockup latches. Not checked: hold in shift mode with a clock tree,
which sets the lockup latches' real work.
