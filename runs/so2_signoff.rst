Run so2: whole sign-off of run pd8
==================================

``make signoff`` ran on the layout of run pd8 and took 28 minutes with
8 jobs. Every check passed but the static drop and the record of figures.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1077 s
           fail drop/VDD: 3.508 % (at most 3), 24.6 mV at u_bank5.u_sram_meta.u_macro (200.045, 122.688)
           fail drop/VSS: 5.2303 % (at most 3), 36.6 mV at u_bank0.u_sram_value.u_macro (10.52, 125.28)
           note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 8 points of power.sources
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lvp (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check on the routed DEF, the four-state run and the clock check
passed after it.

=====================================  ==================
Figure (so2)                           Value
=====================================  ==================
Setup slack, func, SS                  +139.1 ps
Hold slack, func and shift, FF         +8.7 ps
Setup slack, shift, SS                 +740.0 ps
Clock skew                             24.0 ps
Port registers from the mean           10.0 ps
clk insertion delay, SS                280.2 ps
Placed cells                           54,869
Cell area                              8,686 um2
Utilisation                            59.7 %
Router violations, DRC violations      0, 0
Signal wire length                     576,561 um
Power, workload at 1.111 ns            29.7 mW (macros 17.9 mW)
Static drop, VDD                       3.51 % (24.6 mV)
Static drop, VSS                       5.23 % (36.6 mV)
=====================================  ==================

Static drop
-----------

The drop follows the distance east or west from the nearest bump column. On
VSS every cell of the west bank column (x under 40 um) lay 30 to 37 mV from
the rail, and in the 20 um wide strips that hold the bump columns at x 50, 100,
150 and 200 um cells lay 5 to 21 mV from it. On VDD the east bank column, 32 um east of the last bump
column at x 175 um, was the worst. Sign-off's drop figures come from each
cell's supply pin, in ir/VSS.voltage.csv.

The grid carries current north and south on M9 straps 1.2 um wide. East and
west it has only the M8 straps, 0.08 um wide with one pair every 5.4 um, about
27 ohm a square for each net against 1.8 on M9. The record of runs pd9 and
pd10 gives the change that followed.

The record check wants a recorded run of the figures (``--record``), which
was left for a run whose figures are to be kept.
