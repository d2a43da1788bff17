.. ============================================================================
.. 04-trial-tree-route.rst  Stock clock tree and global route trial
.. ============================================================================

Run 04: stock clock tree and global route, a trial
==================================================

The placed database of run 03 was taken through the stock ORFS clock tree
step and global route in a scratch folder (build/trial), with the flow's
SDC and no project hooks after placement, to see the size of the work ahead
before the planned trunks, scan stitching and repair hooks are written. The
project's Makefile has no such stages yet, so this run is not reproducible
from make and decides nothing but the next work.

Clock tree
----------

TritonCTS built 24 clock nets (each input-buffer gate, the merge and framer
gates, the four pins). Latency read afterwards at ss_100C_1v60 with
parasitics estimated from placement:

=========  ==================  =========  ===========
Clock      Latency (ns)        Skew (ns)  Target
=========  ==================  =========  ===========
clk_core   5.06 to 7.58        2.52       3.5 / 0.6
clk_bc     about 4.5 to 5.7    1.2        3.5 / 0.6
clk_tx     3.01 to 3.66        0.65       3.5 / 0.6
clk_cfg    1.42 to 1.63        0.21       3.5 / 0.6
=========  ==================  =========  ===========

The stock tree misses the insertion and skew targets in clk_core and clk_bc
by a wide margin, as the plan expected for a tree started at one corner of a
3 mm die. The planned met4 trunks are needed. The flow's repair after the
tree found 594 hold endpoints, worst -5.476 ns at the TDC capture registers
(u_port_capture_0.pin_data), and inserted 2,056 hold buffers. The ports were
timed against the clock as it was before the tree, because the stock step
does not read the SDC again: with at_mean_arrival sourced after the tree
(the planned POST_CTS hook) these port paths are timed from the mean
arrival instead. Utilization after the tree and repair was 49%.

Global route
------------

Global route ended with GRT-0116 (congestion) after 30 extra iterations, at
19% average usage:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met2            814903        182145           22.35%             0 /  1 /  3
  met3            607173         99584           16.40%             5 /  1 / 129
  met4            373539         26640            7.13%             0 /  1 / 11
  Total          2738853        525004           19.17%             5 /  3 / 143

The early congestion maps place the overflow in the vertical channels
between the row B input buffers and in the central channel (x near 500,
800, 1100, 1300 and 1600 um, y from 800 to 1200 um), carried by the clk_bc
leaf nets, the input-buffer clock nets and the SRAM data nets. The last
overflow sits on the read-data pins of the row B macros at y = 1242 to
1249 um with a capacity of 0, so those pin columns are blocked. The next run
must open the row B read face (grid straps and blockages over the pins,
halo) and take the clock trunks out of the channels.

Not run: detailed route, repair with the project's settings, any sign-off
check on this database.
