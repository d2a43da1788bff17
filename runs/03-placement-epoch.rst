.. ============================================================================
.. 03-placement-epoch.rst  Placement after the epoch fix
.. ============================================================================

Run 03: placement after the epoch fix
=====================================

Commit 4268c77 changed the event_sequencer so that a configuration set
reaches records that no port has started, and ports standing on such a
record take the set at the apply edge. The flow was run again from synthesis
to detailed placement (``make place``, 8 threads) on the RTL of e1beb01,
which equals that of 4268c77.

The slow-corner report gave:

::

  group          check    WNS (ns)   TNS (ns)  failing  endpoints
  clk_core       setup       0.968      0.000        0       9355
  clk_bc         setup      10.060      0.000        0       3773
  clk_tx         setup       4.566      0.000        0        148
  clk_cfg        setup      45.450      0.000        0        146
  asynchronous   setup       6.730      0.000        0       2288
  path delay     setup       3.663      0.000        0       3749
  clk_scan       setup      20.663      0.000        0      13018   (shift)

The clk_core margin fell from 2.311 ns to 0.968 ns. The worst path now runs
from the record-table write pointer through the count of available records,
the begin and reload decision and the select of applied_offset (11.5 ns of
12.47 ns, with 13 cells and 9 buffers the placer inserted between the
sequencer and the leaves). It stays within 5% of the period, but the clock
tree and real wires will take part of the margin. The fix, if the routed run
needs it, is to register the begin decision of each port one cycle earlier
from the registered write pointer, so that the select of applied_offset
starts from a flop.

The early sign-off (lock, sdc, constrained, exceptions, taps) passed on this
database, and check_floorplan passed 71 of 71 items with 47.7% utilization
and the farthest clocked cell 4,087 um from its clock pin.

Before and after:

=======================  ===========  ===========
Figure                   Run 02       Run 03
=======================  ===========  ===========
clk_core setup WNS (ns)  +2.311       +0.968
utilization              47.6%        47.7%
farthest clocked cell    4,082 um     4,087 um
=======================  ===========  ===========
