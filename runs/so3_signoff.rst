Run so3: whole sign-off of run pd13
===================================

``make signoff`` ran on the layout of run pd13, with the outline fixed at RTL
freeze, M8 straps every 1.08 um and the feed points written again from its
routed DEF (12 bumps for each rail on this die). It took 31 minutes with
8 jobs. Every check of the design passed. The record check failed because no
run had recorded the figures yet.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  clocks       16 of 16 items passed, 1840 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lvp: run once with --record, and commit it
   SIGNOFF FAIL lvp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check on the routed DEF, the four-state run and the clock check
passed after it.

=====================================  ==================  ==================
Figure                                 so2 (pd8)           so3 (pd13)
=====================================  ==================  ==================
Setup slack, func, SS                  +139.1 ps           +125.8 ps
Setup slack, shift, SS                 +740.0 ps           +862.7 ps
Hold slack, func and shift, FF         +8.7 ps             +8.0 ps
Clock skew                             24.0 ps             30.5 ps
Port registers from the mean           10.0 ps             18.4 ps
clk insertion delay, SS                280.2 ps            270.8 ps
Core                                   202.4 x 144.5 um    214.7 x 153.4 um
Placed cells                           54,869              54,644
Cell area                              8,686 um2           8,636 um2
Utilisation                            59.7 %              52.9 %
Router violations, DRC violations      0, 0                0, 0
Signal wire length                     576,561 um          569,977 um
Power, workload at 1.111 ns            29.7 mW             29.2 mW
Static drop, VDD                       3.51 %              1.48 % (10.4 mV)
Static drop, VSS                       5.23 %              1.88 % (13.2 mV)
=====================================  ==================  ==================

The macros' power is what their Liberty views give, 17.9 mW of the 29.2 mW,
so power and drop are estimates, as sign-off notes.

Run so4 ran the sign-off command once more on the same layout, with
``--record``, which wrote runs/signoff.csv. It gave the same figures and
ended with SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS lvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After so4 only comments changed in the flow's settings and grid script. The
whole flow was then built again from synthesis, and gave a final DEF and
netlist equal byte for byte to those of so3 and so4.
