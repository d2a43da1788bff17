.. ============================================================================
.. integration.rst  Views, pins and rules for chip integration
.. ============================================================================

==============================
Concentrator integration notes
==============================

1 Block
=======

The concentrator is a flat sky130hd block of 33,000 planned cells and ten
SRAM macros, on a trial die of 3000 x 2000 um. It takes the eight TDC ports
on its north edge and the link and serializer ports on its east edge, and has
its clocks, resets, register port and busy on the south edge. Its function,
ports and registers are given in the Concentrator interface specification and
its internal design in the Concentrator design specification. The outline is
derived again at RTL freeze (design specification, section 9.1), and the
views carry the final outline.

2 Views
=======

The chip's top level receives the views listed below, written under
build/handoff/ from the final database of the block. The make target that
writes them comes with the routed flow, so no view has been delivered yet.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        final layout of the block, SRAM macros included
LEF        abstract with the outline, the signal pins on met1 to met4, the
           supply pins on met5 and the obstructions
Liberty    timing model of the block at each sign-off corner (ss_100C_1v60,
           tt_025C_1v80, ff_n40C_1v95)
netlist    final Verilog netlist with the scan chains and the SRAM instances
SPEF       extracted parasitics of the routed block
SDC        constraints of the block, one file for func and one for shift
=========  =====================================================================

The figures that only the final layout gives are carried by the views and
the sign-off run record, as listed below.

================================================  ======================================
Figure                                            Given by
================================================  ======================================
outline and pin positions                         LEF
clock insertion delay and skew of each domain     Liberty models, sign-off run record
timing of each port at each corner                Liberty models
cell count and area                               sign-off run record
static IR drop and power at the workload          sign-off run record
hold-repair area by cause                         hold-repair report of the final run
================================================  ======================================

3 Pins
======

3.1 Placement by edge
---------------------

The pins are grouped by edge as given below.

=======  ==================================  ===========================================
Edge     Position                            Ports
=======  ==================================  ===========================================
north    over the input-buffer columns       tdc_data[255:0], tdc_valid[7:0]. Ports j
                                             and j + 4 lie over column j.
east     south end, beside the framer        tx_data[31:0], tx_valid, tx_suspend
east     middle, above the event banks       link_data[31:0], link_valid
south    within 150 um of the south-west     clk_core, clk_bc, clk_tx, clk_cfg, then
         corner                              rst_core_n, rst_bc_n, rst_tx_n, rst_cfg_n
south    east of the clocks and resets       reg_req, reg_write, reg_addr[4:0],
                                             reg_wdata[31:0], reg_ack, reg_rdata[31:0],
                                             busy
west     lower half                          scan_en, test_mode, scan_in[7:0],
                                             scan_out[7:0]
=======  ==================================  ===========================================

Port k of the TDC bus occupies tdc_data bits 32k + 31 to 32k and tdc_valid
bit k.

3.2 Layers
----------

Signal pins lie on met1 to met4, and the block routes its signals on those
layers only. met5 carries only the supply straps of the block (section 6).

4 Clocks
========

The four functional clocks enter on the south edge, within 150 um of the
south-west corner. clk_tx must be twice clk_bc and in phase with it at the
pins, because the paths from clk_bc to clk_tx are timed inside the block. The
other clocks are asynchronous to each other, and each must run while any
reset is asserted (interface specification, section 2.2). In shift mode the
test clock clk_scan (20 MHz) drives all four clock pins.

Each functional tree of the block has an insertion delay of at most 3.5 ns
and a skew of at most 0.6 ns at every corner (design specification, section
5.4). The chip can therefore match the TDC macros and the serializer, which
sit on the same trees, to the block's registers. The measured insertion of
each domain is carried by the Liberty models.

5 Port timing
=============

The budget of each port group, a limit of the specification, and the internal
margin left to the block are given in the design specification (section 5.2).
The budgets hold under the conditions listed below:

- each input is driven by sky130_fd_sc_hd__buf_4,
- each output drives 20 fF,
- each budget is counted from the mean clock arrival at the block's
  registers of its clock, not from the clock pin,
- the minimum input and output delay is 0 ns.

Because the budgets start at the mean arrival at the registers, the chip tree
must bring the clock to the TDC macros, the link receiver and the serializer
with the insertion that the Liberty models give for the block. The reaction
of tx_valid to tx_suspend is given in the interface specification (section
6.4).

6 Power
=======

The supply pins of the block are its met5 straps, laid across the whole block
at the pitch of the chip's met5 grid, and the chip grid joins them on met5.
The static IR drop inside the block is at most 2% of each rail, taken with 4 mW
for each SRAM. Because the drops of the levels add, that share is the block's
alone, and the drop of the chip grid down to the met5 straps comes on top of
it.

7 Scan
======

The block has eight scan chains from scan_in[7:0] to scan_out[7:0], of equal
length within one register, with lockup latches where a chain changes clock
domain. Shift runs at 20 MHz. In functional mode scan_en and test_mode must
be 0, and scan_out is then 0. In shift mode both are 1, scan_en opens the
clock gates and test_mode holds the synchronized resets inactive (interface
specification, section 10). The register count of each chain is given by the
final netlist, and the shift SDC gives the timing of the scan ports.

8 Resets
========

The four reset pins are active low and asserted asynchronously. Each must be
held low for at least the minimum length of the interface specification
(section 9.3), and the block leaves reset within the clock edges given there
(section 9.2). The effect of each reset alone is given in section 9.1 of that
document. test_mode must be 0 in functional operation, because it holds the
resets inactive.

9 Busy
======

busy is an output register of clk_bc on the south edge and resets to 1. It is
high while the block is in reset and until the configuration transfer after
the reset has been taken, and while an input buffer or the trigger buffer is
at its threshold (interface specification, section 8). The default
thresholds assume the reaction time of the trigger system given there, and
the route of busy through the chip counts toward that reaction.

10 SRAM models
==============

The SRAM macros have a typical Liberty only, which the block's sign-off also
uses at the slow and fast corners. Every timing figure on an SRAM path inside
the block is therefore an estimate. The functional ports are registered
inside the block and no port path passes through an SRAM, so the port timing
of the Liberty models does not rest on the SRAM view.
