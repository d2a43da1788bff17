.. ============================================================================
.. integration.rst  Views, pins and rules for chip integration
.. ============================================================================

==============================
Concentrator integration notes
==============================

1 Block
=======

The concentrator is a flat sky130hd block with ten SRAM macros. As built
in run 27, its outline is 3,120 x 2,086 um (the LEF's SIZE), with the core
inset by 10 um on every side. It takes the eight TDC ports on its north edge and
the link and serializer ports on its east edge, and has its clocks, resets,
register port and busy on the south edge and its scan ports on the west
edge. Its function, ports and registers are given in the Concentrator
interface specification and its internal design in the Concentrator design
specification. The outline is derived again at RTL freeze (design
specification, section 9.1), and the views carry the outline as built.

Every figure in these notes that the layout decides is taken from run 27
(runs/27-event-list-layout.rst), the layout of the RTL of commit 3baeb7d
with the flow of commit 7bb7224, whose sign-off printed SIGNOFF PASS, and
is marked so, except where a section names another run. The views in
views/ are run 27's, and release 1.1 (doc/release.rst) delivers them. The
items that stay open are in section 14.

2 Views
=======

2.1 Files
---------

The chip's top level receives the views listed below. make views writes
them from the final database in build/concentrator, and make signoff calls
it. The large views stay in build/views. The abstract, the Liberty models
and the port SDC are small and are also committed in views/.

=======================================  =====================================================
File                                     Content
=======================================  =====================================================
concentrator.gds                         final layout, SRAM layouts merged, from the flow's
                                         6_final.gds
views/concentrator.lef                   abstract: outline, signal pins on met2 to met4,
                                         supply pins on met5, obstructions on met1 to met4,
                                         antenna areas of the signal pins
views/concentrator_MODE_CORNER.lib       timing model, for func and shift at ss_100C_1v60,
                                         tt_025C_1v80 and ff_n40C_1v95 (six files)
concentrator.v, concentrator.pg.v        final netlist without and with supply pins. The
                                         first leaves out fill, decap and tap cells, the
                                         second keeps every cell
concentrator_CORNER.spef                 parasitics of each sign-off corner
views/func.sdc, views/shift.sdc          port constraints of each mode (section 6)
=======================================  =====================================================

The SPEF files are sign-off's own extraction (rules.openrcx.sky130A
max.calibre at ss, nom at tt, min at ff), copied with one change. Sign-off
divides names with | and leaves the slashes inside the flat names plain. The
copies divide with / and escape those slashes, so that they name exactly the
nets of the netlist, whose names hold the same slashes as escaped
identifiers. A reader of the database, rather than of the netlist, must make
the escaped slashes of the database plain before it reads sign-off's files.

2.2 Liberty models
------------------

Each model is written by OpenROAD's write_timing_model in a session that
loads one corner only, because with several corners loaded the fast model
takes the slow clock-to-output. The session reads the mode's SDC with the
clock tree built (propagated clocks) and the SPEF of its corner. The SDC is
read without set_driving_cell, because the model counts the driving cell of
the clock port into every arc. Each model carries the properties below.

- Derates, port delays and port loads are set aside while the model is
  written. The arcs are nominal, and the top applies its own derates.
- Setup uncertainty is not in the arcs.
- Setup and hold at an input are scalar and count from the edge at the
  block's clock pin, so they hold the clock insertion. Each is the worst
  over the registers that the input reaches.
- Clock to output is a table over the load, for the latest path. The early
  and late figures of one port differ by under 5 ps in run 10, since one
  register drives each output.
- Each clock pin has min_clock_tree_path and max_clock_tree_path arcs with
  the earliest and latest insertion. OpenSTA reports them and adds them to
  no check.
- In shift mode clk_scan is on all four clock pins, and each pin carries the
  same arcs.

The models are checked against flat timing of the final database in section
11.

3 Pins
======

3.1 Placement by edge
---------------------

The pins of run 27 are grouped by edge below. The table is generated from
views/concentrator.lef by flow/views_doc.py, and the LEF gives the exact
rectangle of every pin. Positions are the pin centres along the edge.

=====  ===============  =====  ======================
Edge   Ports            Layer  Pin centres (um)
=====  ===============  =====  ======================
north  tdc_data[255:0]  met2   x = 89.93 to 2,292.87
north  tdc_valid[7:0]   met2   x = 300.15 to 2,299.31
east   tx_data[31:0]    met3   y = 24.82 to 137.70
east   tx_valid         met3   y = 141.10
east   tx_suspend       met3   y = 145.18
east   link_data[31:0]  met3   y = 700.06 to 990.42
east   link_valid       met3   y = 999.94
south  clk_core         met4   x = 29.90
south  clk_bc           met4   x = 44.62
south  clk_tx           met4   x = 60.26
south  clk_cfg          met4   x = 74.98
south  rst_core_n       met2   x = 89.93
south  rst_bc_n         met2   x = 105.11
south  rst_tx_n         met2   x = 119.83
south  rst_cfg_n        met2   x = 135.01
south  reg_req          met2   x = 199.87
south  reg_write        met2   x = 208.61
south  reg_addr[4:0]    met2   x = 216.89 to 250.93
south  reg_wdata[31:0]  met2   x = 259.21 to 520.95
south  reg_ack          met2   x = 529.69
south  reg_rdata[31:0]  met2   x = 537.97 to 800.17
south  busy             met2   x = 849.85
west   scan_en          met3   y = 100.30
west   test_mode        met3   y = 147.22
west   scan_in[7:0]     met3   y = 194.14 to 523.26
west   scan_out[7:0]    met3   y = 570.86 to 899.98
=====  ===============  =====  ======================

Port k of the TDC bus occupies tdc_data bits 32k + 31 to 32k and tdc_valid
bit k. Ports j and j + 4 lie over input-buffer column j.

3.2 Layers and antennas
-----------------------

The block routes its signals on met1 to met4 only, and the abstract
obstructs those layers over the whole outline. met5 carries only the supply
straps, which are the supply pins (section 9), and the abstract leaves the
rest of met5 free for the top.

Each input pin in the LEF carries the gate area behind it as
ANTENNAGATEAREA and each output the diffusion area of its driver as
ANTENNADIFFAREA, summed from the kit's cell LEF. OpenROAD's abstract writer
gives neither, and without them the top's antenna repair does not see the
nets that end in the block.

4 Clocks
========

The four functional clocks enter on the south edge, within 150 um of the
south-west corner. clk_tx must be twice clk_bc and in phase with it at the
pins, because the paths from clk_bc to clk_tx are timed inside the block.
The other clocks are asynchronous to each other, and each must run while
any reset is asserted (interface specification, section 2.2). In shift mode
the test clock clk_scan (20 MHz) drives all four clock pins.

Each functional tree must have an insertion delay of at most 3.5 ns and a
skew of at most 0.6 ns at every corner (design specification, section 5.4).
The chip matches the TDC macros and the serializer, which sit on the same
chip trees, to the insertion below.

The insertion and skew of run 27, as the Liberty models give them, are
listed below as latest insertion and spread of the insertion, in ns, from
the edge at the block's pin. The table is generated by flow/views_doc.py.
The figures are nominal, with no derate and no driving cell, so the
project's own clock check, which applies the 5% derate and the clock ports'
driving cell, reads more: 3.212 ns against 2.90 ns on clk_core at ss in
run 27.

========  ============  ============  ============
Clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
clk_core  2.90, 0.35    1.64, 0.20    1.13, 0.15
clk_bc    2.98, 0.40    1.70, 0.21    1.17, 0.15
clk_tx    2.02, 0.30    1.15, 0.15    0.79, 0.10
clk_cfg   1.92, 0.09    1.09, 0.05    0.76, 0.04
clk_scan  2.98, 1.26    1.70, 0.70    1.17, 0.47
========  ============  ============  ============

Every figure is within the limits, and make check-clocks, with the derate
and driving cell, passes at every corner in run 27 (clk_core 3.212 ns,
clk_bc 3.291 ns, clk_tx 2.284 ns and clk_cfg 2.178 ns at ss; skew at most
0.395 ns). The spread of clk_scan is that of all four trees together.

5 Port timing
=============

5.1 Budgets
-----------

The budget of each port group is given in the design specification
(section 5.2), and the scan port budgets in its section 8.1. A budget is the
part of the clock period that the chip outside the block takes, counted
from the mean clock arrival at the block's registers of that clock. The
budgets hold under the conditions listed below:

- each input is driven by sky130_fd_sc_hd__buf_4,
- each output drives 20 fF,
- the minimum input and output delay is 0 ns, counted from the same mean
  arrival.

At the block's pins the mean arrival lies the clock insertion after the
clock edge at the block's clock pin. The port SDC (section 6) gives that
insertion at each corner, so that the budgets can be read against the
edge at the pin. The reaction of tx_valid to tx_suspend is given in the
interface specification (section 6.4).

5.2 Port figures
----------------

The figures below are taken from the models of run 27 at 20 fF, in ns from
the edge at the block's clock pin, as the worst port of each group. A
negative setup lets the input arrive after the edge. The earliest output
at ff is the figure for hold at the top. The table is generated by
flow/views_doc.py.

==========  ========  =========  ========  =================  ===================
Ports       Clock     Setup, ss  Hold, ff  Latest output, ss  Earliest output, ff
==========  ========  =========  ========  =================  ===================
busy        clk_bc                         4.96               1.72
link_data   clk_bc    0.46       0.70
link_valid  clk_bc    -0.21      0.37
reg_ack     clk_cfg                        3.22               1.16
reg_addr    clk_cfg   -0.05      0.27
reg_rdata   clk_cfg                        3.17               1.04
reg_req     clk_cfg   -0.38      0.36
reg_wdata   clk_cfg   0.25       0.65
reg_write   clk_cfg   0.12       0.19
tdc_data    clk_bc    -0.64      0.79
tdc_valid   clk_bc    -0.53      0.77
tx_data     clk_tx                         3.71               1.16
tx_suspend  clk_tx    -0.49      0.43
tx_valid    clk_tx                         3.56               1.27
scan_in     clk_scan  -0.46      0.71
scan_out    clk_scan                       6.12               1.45
==========  ========  =========  ========  =================  ===================

5.3 Ports bounded by set_max_delay
----------------------------------

The reset pins in both modes, scan_in in func mode and the functional ports
in shift mode have no budget. Each path from or to them is bounded inside
the block by set_max_delay of 12.475 ns with -ignore_clock_latency and has
no hold check. The model turns such a bound into a setup arc against the
clock pin that counts the insertion as well, so the top must time these
ports by the bound of the port SDC, not by those arcs. At ss in run 27 the
block used 1.23 to 2.26 ns of the bound from the reset pins and 1.43 to
2.36 ns from scan_in, read as the bound less each pin's worst slack in func
mode on the final database with sign-off's extraction.

6 Constraints
=============

Each mode has one port SDC, views/func.sdc and views/shift.sdc, written by
make views from the mode's own SDC (constraints/func.sdc and
constraints/shift.sdc). It holds the commands of the mode's SDC that name
only ports and clocks, sorted into the sections below.

=======================  ==============================================================
Section                  Content
=======================  ==============================================================
Clocks                   clocks on the block's clock pins, setup and hold uncertainty,
                         propagated clocks
Mode                     set_case_analysis of scan_en and test_mode (0 in func, 1 in
                         shift)
Drive, load and limits   the drive and load of section 5.1, the 5% derates, the 0.75 ns
                         transition limit and the 0.22 ns limit on clock paths
Port budgets             input and output delays of section 5.1
Port exceptions          set_max_delay and set_false_path -hold of section 5.3
Applied inside the       the exceptions and derates that name the block's own pins,
block                    cells and SRAM views, listed as comments with a count and
                         example names
=======================  ==============================================================

The mode's own SDC counts each budget from the clock pin of a register near
the mean arrival (-reference_pin), which is not a port. The port SDC counts
it from the block's clock pin instead and adds that register's insertion
from a table in its header: the latest arrival for -max, the earliest for
-min, added at an input and taken off at an output. The corner is chosen by
the Tcl variable ::block_corner, set before the file is read, and is
ss_100C_1v60 unless set. Timed on the final layout at the same corner, the
port SDC gives every port the slack that the mode's own SDC gives.

At the top, the clocks, the mode's case analysis, the budgets and the port
exceptions apply to the block's pins, with the clock edge taken at the
block's clock pin. The drive, load and derates are the block's assumptions
and the top uses its own. The exceptions applied inside the block do not
apply at the top. The Liberty models were written with them, and the top
sees their effect through the models.

7 Resets
========

The four reset pins are active low and asserted asynchronously. Each must be
held low for at least the minimum length of the interface specification
(section 9.3), four periods of the slowest clock that takes it, as listed
below.

==========  =============================  ==============
Reset       Domains that take it           Minimum length
==========  =============================  ==============
rst_bc_n    clk_bc, clk_core, clk_tx,      400 ns
            clk_cfg
rst_core_n  clk_core, clk_bc, clk_tx       100 ns
rst_tx_n    clk_tx, clk_core               54 ns
rst_cfg_n   clk_cfg, clk_bc                400 ns
==========  =============================  ==============

A domain leaves reset within 3 rising edges of its clock after its own
reset pin rises, and within 4 after any other reset pin that it takes
rises (section 9.2 of that document). A word or request in the first cycle
after release is treated as during reset, and one in the fifth cycle or
later is always taken. The effect of each reset alone is given in section
9.1 of that document. Each reset pin is bounded as section 5.3 above gives.
test_mode must be 0 in functional operation, because it holds the
synchronized resets inactive.

8 Test mode and scan
====================

The block has eight scan chains from scan_in[7:0] to scan_out[7:0]. In the
final netlist of run 27 chains 0 to 6 hold 1,703 registers each and chain
7 holds 1,702, and eight lockup latches (sky130_fd_sc_hd__dlxtn_1) stand
where a chain changes clock domain: three in chain 0, one in each of chains
1, 2, 5, 6 and 7, and none in chains 3 and 4 (make scan-shift, which traces
the chains from the database). The chains are
described in the design specification (section 8.1). Shift runs at 20 MHz
with clk_scan on all four clock pins, and the gate-level shift test flushed
every chain of run 27's final netlist (5,157 cycles).

The modes are set by two pins, as listed below.

=======  =======  =========  ===============================================
Mode     scan_en  test_mode  Effect
=======  =======  =========  ===============================================
func     0        0          scan_out is 0, every reset and clock gate works
shift    1        1          registers shift, clock gates open, synchronized
                             resets held inactive
=======  =======  =========  ===============================================

Both pins must be held for the whole of a mode, and the shift SDC gives the
timing of the scan ports. The four reset pins must be held high for the
whole of shift. Each pin still clears both registers of its own reset
synchronizers at once, and those 16 registers are in the chains, so a low
reset pin stops the chains through them.

9 Power
=======

The supply pins of the block are its met5 straps, laid across the whole
block at the pitch of the chip's met5 grid, and the chip grid joins them on
met5. The straps of run 27 are listed below.

===  =====  ======  ==========  ==========  ================  ========================
Pin  Layer  Straps  Width (um)  Pitch (um)  x (um)            Lowest to highest y (um)
===  =====  ======  ==========  ==========  ================  ========================
VDD  met5   75      1.60        27.20       10.12 to 3109.60  37.28 to 2050.08
VSS  met5   76      1.60        27.20       10.12 to 3109.60  23.68 to 2063.68
===  =====  ======  ==========  ==========  ================  ========================

VDD and VSS alternate, so the straps of one net lie 54.4 um apart.

The static IR drop inside the block must stay within 2% of each rail, taken
with 4 mW for each SRAM. Because the drops of the levels add, that share is
the block's alone, and the drop of the chip grid down to the met5 straps
comes on top of it. Sign-off of run 27 fed the grid over every met5 pin
shape and read 0.045%, which says little about the drop with the chip's
real feed points.

The power of run 27 on the testbench workload was 154.8 mW at tt, of which
the SRAMs made 55.6 mW and the clock network 65.5 mW, as sign-off splits
it (its power check).

10 Busy
=======

busy is an output register of clk_bc on the south edge and resets to 1. It is
high while the block is in reset and until the configuration transfer after
the reset has been taken, and while an input buffer or the trigger buffer is
at its threshold (interface specification, section 8). The default
thresholds assume the reaction time of the trigger system given there, and
the route of busy through the chip counts toward that reaction.

11 Checks of the views
======================

make check-views checks the views against each other and against the final
database. A check that cannot run fails. The checks are listed below with
their results on run 27.

==================================  ===================================================  ========================
Check                               Rule                                                 Run 27
==================================  ===================================================  ========================
pins (flow/check_views_pins.py)     LEF signal pins equal the netlist's ports in name    pass, 430 signal pins,
                                    and direction. Every LEF pin has a GDS label of its  432 labels, 10 SRAMs
                                    name on its layer, inside a pin shape equal to its
                                    rectangle. The GDS outline equals SIZE, met5 holds
                                    nothing outside the supply pins, and each SRAM
                                    layout is merged and placed as often as the netlist
                                    has it
timing (flow/check_views_timing.*)  Each model in a one-cell netlist with the port SDC   pass, 33 groups in func
                                    against the flat database with its SPEF, same mode   and 22 in shift
                                    and corner, at every port, clock, edge and check
sdc (flow/check_views_sdc.tcl)      Each mode's SDC and port SDC read on the netlist     pass, port slacks
                                    with no warning and a clean check_setup, the SPEF    within 0.5 ps
                                    names only nets of the netlist, and the port SDC
                                    gives the mode SDC's port slacks within 1 ps on the
                                    layout at every corner
==================================  ===================================================  ========================

The timing check times both sides with no derate, no uncertainty and no
port budget, each port from its budget's clock edge at the clock pin, and a
20 fF load. The two slacks must agree within 20 ps or 2% of the port's
figure (setup, hold or clock to output), whichever is larger. On a path
bounded by set_max_delay -ignore_clock_latency the flat slack is taken with
the launch or capture insertion, which the model counts into its arc.

check_setup flags the inputs and outputs that have no budget and the
endpoints that only such ports reach. In run 27, as in run 10, these were
12 inputs and 15 endpoints in func, and 341 inputs, 67 outputs and 344
endpoints in shift.
The sdc check passes such an item only when a set_max_delay bounds the port
or reaches the endpoint, and counts the items that it passed so.

12 Hold repair
==============

flow/hold_repair_area.tcl reports the area of the hold buffers of a
database by cause. A buffer that drives an SRAM pin or a scan input goes
under those. Any other goes under crossings when a functional hold path
through it is launched and captured by different clocks, and under other
when its hold paths stay in one clock. In func mode only the timed clk_bc
to clk_tx paths into the transmitter carry a hold check between clocks.
The limit is 8% (design specification, section 11).

On the final database of run 27, hold repair took 0.54% of 942,698 um2:
240 buffers on scan chains, 265 others, none at crossings or SRAM pins. No
hold buffer lies on a path between clocks, so the clk_bc to clk_tx paths
into the transmitter met hold without repair (runs/27-exit-reports.rst).

13 SRAM models
==============

The SRAM macros have a typical Liberty only, which the block's sign-off also
uses at the slow and fast corners with a 10% derate. Every timing figure on
an SRAM path inside the block is therefore an estimate. The functional
ports are registered inside the block and no port path passes through an
SRAM, so the port timing of the Liberty models does not rest on the SRAM
view.

14 Open items
=============

The items below are open after run 27 and bear on integration.

===========================================  ======================================================
Item                                         Run 27
===========================================  ======================================================
IR drop                                      measured over every met5 pin (0.045%), not at the
                                             chip's feed points
crosstalk                                    not analysed. The clk_core and clk_bc branch nets of
                                             the central channel run on neighbouring met4 tracks
                                             over up to 1,911 um. With the coupling between
                                             different clocks' nets doubled or removed, insertion
                                             stays within 3.5 ns (3.413 ns at ss) and hold at ff
                                             stays met (+0.004 ns worst); clock-to-data coupling
                                             is not bounded (Concentrator design review, section
                                             7, D1)
===========================================  ======================================================

Setup, hold, slew and load met at every corner in run 27, clock insertion
and skew met the limits of section 4 at every corner, and no clock tree pin
was over 0.22 ns at ss (0.65 ns on trunk pins) or 150 ps at tt (make
check-clocks).
