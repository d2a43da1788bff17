.. ============================================================================
.. 12-exit-reports.rst  Hold and hold-repair reports of run 12
.. ============================================================================

========================
Run 12: exit reports
========================

The reports below come from the final database of run 12, `make signoff`
from a clean checkout of commit 3684efb, with sign-off's extracted
parasitics. Hold at ss and ff is the worst path of sign-off's hold reports,
and hold at tt is the project's check (flow/check_hold_tt.tcl), with
sign-off's figure at tt given beside it.

=====  ============  ======================  ===========================================
Mode   Corner        Worst hold slack (ns)   Worst endpoint
=====  ============  ======================  ===========================================
func   ss_100C_1v60  +0.310                  u_register_port.pin_write_data[15], from
                                             reg_wdata[15]
func   tt_025C_1v80  +0.114 (sign-off        u_command_receiver.link_write_data[31]
                     +0.123)                 (check_hold_tt)
func   ff_n40C_1v95  +0.049                  u_register_port.pin_write_data[15], from
                                             reg_wdata[15]
shift  ss_100C_1v60  +0.275                  u_hit_queue_0.entry[2][12] SCD, from
                                             scan_in[1]
shift  tt_025C_1v80  +0.090 (sign-off        u_hit_queue_0.entry[2][12] SCD
                     +0.110)
shift  ff_n40C_1v95  +0.042                  u_hit_queue_0.entry[2][12] SCD, from
                                             scan_in[1]
=====  ============  ======================  ===========================================

Setup is met in every mode and corner. The worst path is in func at ss,
+0.230 ns from u_event_sequencer.current_index[7] to
u_event_sequencer.applied_offset[0][17]; in shift at ss it is +3.016 ns.

The hold-repair cells of the final database, by the endpoint that each
protects, are listed below as flow/hold_repair_area.tcl printed them
(make check-hold-area), against 8% of the standard-cell area of
899,164 um2. The scan-chain share comes mostly from the ECO's shift-mode
hold repair.

::

   cause         buffers  area (um2)  of cells
   crossings           0         0.0     0.00%
   SRAM pins           0         0.0     0.00%
   scan chains       175      1751.7     0.19%
   other             293      2921.6     0.32%
   total             468      4673.2     0.52%
   hold buffers by master: dlygate4sd3_1 463 buf_4 2 clkbuf_4 1 buf_2 1 buf_6 1; 3 reach more than one cause
   PASS  hold_repair_area  0.52% of 899164 um2 standard-cell area (limit 8%)

The views of the handoff were built from this database by make views with
sign-off's extraction, and make check-views passed: 430 signal pins against
the netlist and 432 GDS labels, every Liberty model against flat timing in
33 port groups in func and 22 in shift at each corner within 20 ps or 2%,
and each mode's SDC and port SDC read on the netlist with no open item
(port slacks within 0.5 ps). Sign-off's rebuilt check held the committed
views equal to the rebuilt ones.
