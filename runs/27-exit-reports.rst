.. ============================================================================
.. 27-exit-reports.rst  Hold and hold-repair reports of run 27
.. ============================================================================

========================
Run 27: exit reports
========================

The reports below come from the final database of run 27
(runs/27-event-list-layout.rst), the layout of the RTL of commit 3baeb7d
with the flow of commit 7bb7224, with sign-off's extracted parasitics.
Hold at ss and ff is the worst path of sign-off's slack check, and hold at
tt is the project's check (flow/check_hold_tt.tcl), with sign-off's figure
at tt given beside it.

=====  ============  ======================  ===========================================
Mode   Corner        Worst hold slack (ns)   Worst endpoint
=====  ============  ======================  ===========================================
func   ss_100C_1v60  +0.325                  u_register_port.pin_write_data[1],
                                             from reg_wdata[1]
func   tt_025C_1v80  +0.122 (sign-off        u_register_port.pin_write_data[1]
                     +0.132)                 (check_hold_tt)
func   ff_n40C_1v95  +0.052                  u_register_port.pin_write_data[1],
                                             from reg_wdata[1]
shift  ss_100C_1v60  +0.463                  u_input_buffer_5.out_offset[9], from
                                             u_event_sequencer.applied_offset[5][9]
shift  tt_025C_1v80  +0.185 (sign-off        u_port_fifo_5.held_memory[6][25] SCD
                     +0.185)                 (check_hold_tt)
shift  ff_n40C_1v95  +0.086                  u_port_fifo_5.held_memory[6][25] SCD,
                                             from held_memory[6][28]
=====  ============  ======================  ===========================================

Output hold at the ports is met as well: +0.234 ns at ff in func
(reg_rdata[26]) and +0.323 ns at ff in shift (scan_out[0]).

Setup is met in every mode and corner. The worst path is in func at ss,
+0.136 ns from u_event_sequencer.write_pointer[3] to
u_event_sequencer.applied_offset[0][18]; in shift at ss it is +3.524 ns.

The hold-repair cells of the final database, by the endpoint that each
protects, are listed below as flow/hold_repair_area.tcl printed them
(make check-hold-area), against 8% of the standard-cell area of
942,698 um2. A buffer goes under crossings when a functional hold path
through it is launched and captured by different clocks; none does.

::

   cause         buffers  area (um2)  of cells
   crossings           0         0.0     0.00%
   SRAM pins           0         0.0     0.00%
   scan chains       240      2399.8     0.25%
   other             265      2652.5     0.28%
   total             505      5052.3     0.54%
   hold buffers by master: dlygate4sd3_1 504 buf_4 1; 0 reach more than one cause
   3 buffers carry no functional hold path and go under their sinks or other
   PASS  hold_repair_area  0.54% of 942698 um2 standard-cell area (limit 8%)

The views of the hand-off were built from this database by make views with
sign-off's extraction, and make check-views passed: 430 signal pins against
the netlist and 432 GDS labels, every Liberty model against flat timing in
33 port groups in func and 22 in shift at each corner within 20 ps or 2%,
and each mode's SDC and port SDC read on the netlist with no open item
(port slacks within 0.5 ps). Sign-off's rebuilt check held the committed
views equal to the rebuilt ones.
