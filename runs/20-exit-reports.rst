.. ============================================================================
.. 20-exit-reports.rst  Hold and hold-repair reports of run 20
.. ============================================================================

========================
Run 20: exit reports
========================

The reports below come from the final database of run 20
(runs/20-final-eco.rst), `make signoff` of commit d5d1de5 from run 19's
ECO detailed route, with sign-off's extracted parasitics. It is the
released database of release 1.0 (doc/release.rst): run 21, `make signoff`
of the same commit from a fresh clone, wrote a byte-identical final
database, and its sign-off and its project scripts printed the figures
below again (check_hold_tt: +0.096 ns in func and +0.175 ns in shift;
hold_repair_area: 0.56% of 910531 um2). Hold at ss and ff is the worst path of sign-off's hold reports,
and hold at tt is the project's check (flow/check_hold_tt.tcl), with
sign-off's figure at tt given beside it.

=====  ============  ======================  ===========================================
Mode   Corner        Worst hold slack (ns)   Worst endpoint
=====  ============  ======================  ===========================================
func   ss_100C_1v60  +0.327                  u_command_receiver.link_write_data[30],
                                             from link_data[30]
func   tt_025C_1v80  +0.096 (sign-off        u_command_receiver.link_write_data[30]
                     +0.128)                 (check_hold_tt)
func   ff_n40C_1v95  +0.044                  u_command_receiver.link_write_data[30],
                                             from link_data[30]
shift  ss_100C_1v60  +0.400                  din0[30] of event bank 0, from
                                             u_merge_root.out_data[30]
shift  tt_025C_1v80  +0.175 (sign-off        u_hit_queue_4.entry[7][15] SCD
                     +0.175)                 (check_hold_tt)
shift  ff_n40C_1v95  +0.077                  u_input_buffer_4.list_start[0][67] SCD,
                                             from list_start[0][71]
=====  ============  ======================  ===========================================

Setup is met in every mode and corner. The worst path is in func at ss,
+0.080 ns from u_event_sequencer.write_pointer[2] to
u_event_sequencer.applied_offset[0][5]; in shift at ss it is +3.576 ns.

The hold-repair cells of the final database, by the endpoint that each
protects, are listed below as flow/hold_repair_area.tcl printed them
(make check-hold-area), against 8% of the standard-cell area of
910,531 um2. The scan-chain share comes mostly from the ECO's shift-mode
hold repair.

::

   cause         buffers  area (um2)  of cells
   crossings           0         0.0     0.00%
   SRAM pins           0         0.0     0.00%
   scan chains       213      2132.0     0.23%
   other             301      3010.4     0.33%
   total             514      5142.4     0.56%
   hold buffers by master: dlygate4sd3_1 513 buf_4 1; 2 reach more than one cause
   PASS  hold_repair_area  0.56% of 910531 um2 standard-cell area (limit 8%)

The views of the handoff were built from this database by make views with
sign-off's extraction, and make check-views passed: 430 signal pins against
the netlist and 432 GDS labels, every Liberty model against flat timing in
33 port groups in func and 22 in shift at each corner within 20 ps or 2%,
and each mode's SDC and port SDC read on the netlist with no open item
(port slacks within 0.5 ps). Sign-off's rebuilt check held the committed
views equal to the rebuilt ones.
