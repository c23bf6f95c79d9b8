Runs eco1 to eco3: the ECO on a planted layout and on the routed one
====================================================================

The ECO (``make eco``) repairs setup, hold, slew and capacitance on the
routed database at the slow and fast corners. It reads the flow's
constraints with the clock tree built, extracts the routed wires and reads
the result for each corner. A layout without a failing end or a broken limit
is left as it is. Otherwise the repairs run with the flow's margins (setup
0 ps, hold 10 ps), the new and resized cells are legalised among the locked
unchanged ones, the nets whose pins changed lose their wires, and global and
detailed routing run incrementally before the fillers go back. The ECO fails
if a violation remains. Each run below started from a copy of the routed
layout of sign-off run so4 and used 2 threads, on 2026-12-20.

Planted faults
--------------

``make eco_planted`` first ran ``tests/cases/eco_planted/plant.tcl`` on a
copy of ``6_final.odb``. It turned 28 cells of the worst slow-corner
path (``u_train.train_value[128]`` to ``u_train.queue_meta[176]``) into the
smallest low-Vt cells of their kind, for example ``NAND2x1_ASAP7_75t_SL`` to
``NAND2xp33_ASAP7_75t_L``, which was enough in one pass. It then removed the
two hold buffers ``hold10094`` and ``hold10561`` on the hold path from
``scan_in[7]`` to ``u_bank0.u_entry2.value[45]``, which met hold by 9.1 ps at
the fast corner. The changed nets were routed again (0 router violations).

Run eco1: ECO on the planted layout
-----------------------------------

The ECO found the misses and changed 65 cells. Setup repair resized 24 cells
(4 larger, 20 to another threshold voltage), and hold repair added 17 buffers
and resized 26 cells. The report lists 48 resized cells: 22 on the planted
path (20 of them planted ones), 20 input buffers and 6 hold buffers, each
buffer ``BUFx2`` to ``BUFx4``. Of the resized cells, 14 moved when they were
legalised. No unchanged cell moved. 162 nets were touched and 129
of them lost their wires. The detailed route ended with 0 violations after two
iterations.

.. code-block:: text

   [INFO FLW-0990] before slow setup worst   -215.7 ps, 32 failing ends
   [INFO FLW-0990] before fast hold  worst    -12.7 ps, 1 failing ends
   [INFO FLW-0993] 65 cells changed, 162 nets touched, 129 wires removed.
   [INFO FLW-0990] after  slow setup worst      3.2 ps, 0 failing ends
   [INFO FLW-0990] after  fast hold  worst     10.1 ps, 0 failing ends

   cells changed: 65 (17 added, 0 removed, 48 resized, 0 moved)
   change   instance    master                 new_master             origin_um        new_origin_um
   added    hold11515   -                      BUFx4_ASAP7_75t_L      -                28.620,109.620
   resized  _069183_    FAx1_ASAP7_75t_L       FAx1_ASAP7_75t_SL      115.020,21.600   115.020,21.600
   resized  _069194_    XOR2xp5_ASAP7_75t_L    XOR2x2_ASAP7_75t_L     116.640,19.980   116.640,19.980
   resized  input247    BUFx2_ASAP7_75t_L      BUFx4_ASAP7_75t_L      157.410,2.700    156.924,2.160

The ECO session took about 33 s and the stream merge 20 s. The whole target,
plant and ECO with both merges, took 1 min 45 s.

Sign-off's timing and electrical checks (``--only slack,electrical``, 2 jobs)
ran on the planted layout (output ``so-planted``, 15 minutes) and on the
ECO's (``so-eco``, 13 minutes), each through a copy of the sign-off
configuration whose ``def`` and ``gds`` named that layout. The planted layout
failed. The ECO's passed.

.. code-block:: text

   so-planted:
   FAIL  slack        35 of 42 items passed, 902 s
           fail setup/func/SS: -0.20436 ns (at least 0), u_train.train_value[128]$_DFF_P_/QN to u_train.queue_meta[176]$_DFF_P_/D; 32 of 22428 endpoints miss, by 4.557 ns in all
           fail hold/func/FF: -0.012942 ns (at least 0), scan_in[7] to u_bank0.u_entry2.value[45]$_DFF_P_/SI; 1 of 22105 endpoints miss, by 0.01294 ns in all
   PASS  electrical   13 of 13 items passed, 901 s

   so-eco:
   PASS  electrical   13 of 13 items passed, 753 s
   PASS  slack        42 of 42 items passed, 754 s
   figures: period_ns=1.111 setup_slack_ns=0.012101 hold_slack_ns=0.009658

========================  ==========  ===========  ==========
Sign-off slack            so4         so-planted   so-eco
========================  ==========  ===========  ==========
Setup, func, SS           +125.8 ps   -204.4 ps    +12.1 ps
Setup, func, TT           --          +185.2 ps    +322.4 ps
Setup, func, FF           --          +365.2 ps    +365.2 ps
Setup, shift, SS          +862.7 ps   +862.7 ps    +862.7 ps
Hold, SS                  --          -11.3 ps     +29.7 ps
Hold, TT                  --          -12.7 ps     +16.9 ps
Hold, FF                  +8.0 ps     -12.9 ps     +9.7 ps
Electrical items          passed      13 of 13     13 of 13
========================  ==========  ===========  ==========

Hold is the same in both modes. The ECO's own extraction read setup 9 ps
worse than sign-off at the slow corner, and fast-corner hold 0.4 ps better.
The clock tree was left as built, since its cells keep the dont_touch that
the flow gave them in the database, and the clock check (``make clock_check``
on the ECO's database) passed. Sign-off's routing, placement and DRC checks
on the ECO's layout (outputs ``so-eco-routing`` and ``so-eco-layout``, 11 and
31 minutes) passed as well. The DRC deck ran on 71 of the die's 352 windows,
as sign-off draws them.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 674 s
   figures: wire_length_um=5.6999e+05
   PASS  placement    4 of 4 items passed, 52 s
   PASS  drc          3 of 3 items passed, 1842 s Eight
planted cells were left as planted, among them ``_069368_``
(``NAND2xp33_ASAP7_75t_L``), a size that the flow does not use.

Run eco2: the ECO's own check
-----------------------------

The ECO ran again on the planted layout with hold repair cut off
(``ECO_HOLD_ARGS="-hold_missed_only -max_iterations 0"``). Its check failed,
and the make target with it:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0990] after  fast hold  worst    -12.7 ps, 1 failing ends
   [ERROR FLW-0994] Violations remain after the ECO.

Run eco3: ECO on the routed layout
----------------------------------

On the routed layout of so4 the ECO found nothing to repair and changed
nothing. Its database, DEF, netlist and stream are byte for byte those of
the flow, and the report lists no cell. The run took 12 s.

.. code-block:: text

   [INFO FLW-0990] before fast hold  worst      7.5 ps, 0 failing ends
   [INFO FLW-0992] The layout meets setup, hold and the limits at both corners, so the ECO changes nothing.
   cells changed: 0

Not checked
-----------

Sign-off's other checks (equivalence, power, drop and the rest) did not run
on the ECO's layout, and nor did the project's own checks. Cells whose pins
the repair swaps would not be listed in the report, although their nets are
routed again. No pins were swapped in eco1. The retry
of the detailed route on nets without pin access (DRT-1231) never ran,
because no run met that error. The stream of eco1 was merged again after the
sign-off runs, when the scripts had changed only in the report's format. The
DEF that sign-off read was the same byte for byte, and the new stream was not
compared with the old one.
