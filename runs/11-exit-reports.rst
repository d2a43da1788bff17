.. ============================================================================
.. 11-exit-reports.rst  Hold and hold-repair reports of run 11
.. ============================================================================

========================
Run 11: exit reports
========================

The reports below come from the final database of run 11 (scripts of
e960def) with sign-off's extracted parasitics. Hold at ss and ff is
sign-off's, and hold at tt is the project's check (flow/check_hold_tt.tcl),
with sign-off's figure at tt in shift given beside it.

=====  ============  ======================  ===========================================
Mode   Corner        Worst hold slack (ns)   Worst endpoint
=====  ============  ======================  ===========================================
func   ss_100C_1v60  +0.217                  u_config_registers.accepted (RESET_B)
func   tt_025C_1v80  +0.099                  u_config_registers.accepted (RESET_B)
func   ff_n40C_1v95  +0.045                  u_input_buffer_2.list_tag[1][61]
shift  ss_100C_1v60  +0.006                  u_time_offset_0.out_data[10] SCD, from
                                             scan_in[3]
shift  tt_025C_1v80  -0.029 (sign-off        u_time_offset_0.out_data[10] SCD, from
                     -0.021), 2 endpoints    scan_in[3]
shift  ff_n40C_1v95  -0.043, 2 endpoints     u_time_offset_0.out_data[10] SCD, from
                                             scan_in[3]
=====  ============  ======================  ===========================================

The hold-repair cells of the final database, by the endpoint that each
protects, are listed below as flow/hold_repair_area.tcl printed them
(make check-hold-area), against 8% of the standard-cell area of
890,538 um2.

::

   cause         buffers  area (um2)  of cells
   crossings           0         0.0     0.00%
   SRAM pins           0         0.0     0.00%
   scan chains        19       190.2     0.02%
   other             289      2892.8     0.32%
   total             308      3083.0     0.35%
   hold buffers by master: dlygate4sd3_1 308; 0 reach more than one cause
   PASS  hold_repair_area  0.35% of 890538 um2 standard-cell area (limit 8%)

The views of the handoff were built from this database by make views with
sign-off's extraction, and make check-views passed: 430 signal pins against
the netlist and the GDS labels, every Liberty model against flat timing in
33 port groups in func and 22 in shift at each corner within 20 ps or 2%,
and each mode's SDC and port SDC read on the netlist with no open item.
