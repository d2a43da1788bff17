.. ============================================================================
.. 10-hand-off-views.rst  Hand-off views and their checks on run 10
.. ============================================================================

Hand-off views on run 10
========================

make views and make check-views were run on run 10's final database
(build/concentrator-run10) with its sign-off SPEF (build/spef-10), as
below. make views took 4.5 minutes and make check-views 9.6 minutes, at
four threads.

::

  make views VIEWS_SOURCE=build/concentrator-run10/results/sky130hd/concentrator/base \
    SPEF_DIR=build/spef-10 VIEWS_RUN="run 10"
  make check-views

Every check passed. The worst model difference was 4.3 ps, at tx_data[22]
at ss, against a tolerance of 20 ps or 2%. The port SDC gave the mode SDC's
port slacks within 0.5 ps at every corner. The SPEF copies named every net
of the netlist.

::

  PASS  gds/labels  432 LEF pins, 432 GDS labels; 0 pins without a matching label and pin shape
  PASS  gds/met5  10898 met5 shapes, 0 outside the supply pins, area 0.000 um2
  views_timing/func/ss_100C_1v60: 33 groups passed, 0 failed (tolerance 20 ps or 2% of the figure)
  PASS  sdc/shift/ports/ss_100C_1v60  440 port checks, 0 differ by over 1 ps, worst 0.3 ps
  PASS  sdc/func/views/spef  build/views/concentrator_tt_025C_1v80.spef on the netlist, 0 names not found

Faults found while the views were built
---------------------------------------

Three faults in the first versions were found by the checks, and each
check was thereby seen to fail on a real bad input.

- The port SDC first added the reference register's arrival at the outputs
  as well as at the inputs. The port comparison failed at every corner
  (func ss: 134 of 820 port checks off, worst 9.3 ns at busy). An output's
  arrival is taken off, since it moves the capture edge.
- With the model written after the port slacks had been timed in the same
  session, its clock to output came out about 120 ps late at ss (reg_rdata,
  tx_data, tx_valid and reg_ack failed the timing check). With the slacks
  timed after the model, the outputs were timed without their load, and the
  port comparison failed by up to 115 ps. The model is now written first,
  and the SPEF is read again before the port slacks.
- Sign-off's SPEF, read on the written netlist, left 2,000 names unfound,
  because the netlist writes the slashes in flat names as escaped
  identifiers. The SPEF copies are now divided by / with the slashes
  escaped.

Seen to fail
------------

Each check was also run on inputs spoilt on purpose, listed below. Each
failed with the exit status of a failed check.

====================================================  ==========================================================
Bad input                                             Result
====================================================  ==========================================================
LEF with busy moved 10 um along the south edge        FAIL gds/labels, busy has no label inside
LEF with tx_suspend renamed tx_halt                   FAIL pins/netlist (1 only in the LEF, 1 only in the
                                                      netlist) and gds/labels
GDS with the label of reg_ack removed                 FAIL gds/labels, 431 labels
GDS with the 2 kbyte SRAM layout emptied              FAIL gds/sky130_sram_2kbyte_1rw1r_32x512_8, layout of 0
                                                      shapes
func ss model written with set_driving_cell kept      FAIL in 29 of 33 groups, link_data hold off by 186 ps
tt model checked as the ss model                      FAIL in 33 of 33 groups, busy off by 2.9 ns
port SDC with tx_suspend misspelt                     FAIL read (port not found) and check_setup
port SDC without the reset set_max_delay              FAIL check_setup, 4 reset inputs and 7 endpoints open
sign-off's SPEF read on the written netlist           FAIL spef, 2,000 names not found
missing LEF                                           FAIL could not run, exit 2
====================================================  ==========================================================

Not checked
-----------

The GDS was not run through DRC or LVS here; sign-off does that on the
flow's 6_final.gds, which the views copy. The LEF's antenna areas were not
compared with a top-level antenna run. The models were compared at one
load (20 fF) and with ideal input transitions, which is where the top
will use them only approximately.
