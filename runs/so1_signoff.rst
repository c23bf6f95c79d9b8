Run so1: first whole sign-off
=============================

``make signoff`` ran on the layout of run pd7, with the feed points written
by the power script from its routed DEF. Timing passed in every mode and at
every corner, and so did equivalence, crossings, DRC and LVS. Six checks
failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 61 s
           fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[10], apb_pwdata[11] and 27 more
   ERROR power        0 of 1 items passed, 550 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR: cycle 5 (6000): scan_out 111111111, expected 0
   FAIL  gatesim      12 of 24 items passed, 834 s
   FAIL  routing      5 of 9 items passed, 1035 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lvp: run once with --record, and commit it
   SIGNOFF FAIL lvp (not signed off): 23 passed; failed: gatesim, structure, routing, power, ir, record

The project's own checks after it: the floorplan check on the routed DEF and
the four-state run passed, and the clock check failed (run pd8 gives its
figures and fix).

Causes and fixes
----------------

======================  ==========================================  ===============================
Check                   Cause                                       Fix, and the run that shows it
======================  ==========================================  ===============================
structure               The APB slave does not read apb_penable,    Listed under [[allow]] with the
                        address bits 1:0 and write data bits 31:3,  reason that the RTL states (so2)
                        as its RTL and the specification state
gatesim, power, ir      The testbench held scan_out at 0, which     Testbench changed to stop
                        holds in the RTL but not once the chains    checking scan_out (so2)
                        drive it
routing                 Signal wires beside the keep-out, run pd7   Plates again, M8 obstruction
                        (see the record of runs pd6 and pd7)        1 um wider for the grid (so2)
record                  No recorded row of figures                  Open
======================  ==========================================  ===============================

The IR drop was not measured in so1, because the workload that gives its
activity failed.
