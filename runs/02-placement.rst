.. ============================================================================
.. 02-placement.rst  First placement on the designed floorplan
.. ============================================================================

Run 02: first placement on the designed floorplan
=================================================

The RTL of commit 0633026 (port FIFO depth 8, about 47,000 cells after
synthesis) was taken through floorplan, scan replacement, global and detailed
placement with 8 threads (``make place``, about 21 minutes). Timing was read
at ss_100C_1v60 with ideal clocks, parasitics estimated from placement, 5%
derates and 10% on the SRAMs, whose Liberty is typical only, so every SRAM
path figure is an estimate.

The report (build/concentrator/reports/.../3_timing_slow_func.rpt) gave:

::

  group          check    WNS (ns)   TNS (ns)  failing  endpoints
  clk_core       setup       2.311      0.000        0       9347
  clk_bc         setup      10.015      0.000        0       3773
  clk_tx         setup       4.515      0.000        0        148
  clk_cfg        setup      45.248      0.000        0        146
  asynchronous   setup       6.902      0.000        0       2280
  path delay     setup       3.871      0.000        0       3749

Shift mode at 50 ns gave +20.656 ns. Every clock meets setup with margin,
well inside the 5% of each period that this stage asks for. The worst
clk_core path runs from the record table of the event_sequencer to the
applied offsets of a leaf (10.1 ns of 12.5), through buffers that the
placer added across the channel. It is the path to watch once wires are
routed.

An earlier trial with the kit's adder map turned the 21-bit offset adders
into ripple chains of full adders and missed clk_core by 1.774 ns on 19
endpoints. With ADDER_MAP_FILE empty Yosys maps the adders itself, which met
timing with fewer cells. ABC_AREA with -noabc also met timing but gave 74,000
cells, over the locked ceiling, and was not kept.

check_floorplan passed 70 of 70 items. Utilization is 47.6% against the 45%
target (tolerance 3 points), so the outline must be derived again at RTL
freeze, after the clock tree and repair add their area. The farthest clocked
cell lies 4,082 um (Manhattan) from its clock pin, inside the 4.1 mm reach
that the 3.5 ns insertion budget allows (0.5 ns/mm of trunk plus 1.3 ns of
local tree gives 3.34 ns). The trunks themselves are not built yet, so the
trunk delay was checked by this distance rule only.

Not checked: hold with a real clock tree, routing congestion (no global
route yet), slew and capacitance limits beyond four port pins at 0.82 ns
against the SDC's 0.75 ns, which repair after the tree must clear.
