Run ho2: timing views that agree with sign-off's timer
======================================================

Run ho1 left the APB input setup slack through the timing views 7 to 9 ps
below flat timing at every corner, so the abstract check failed. Run ho2
found the cause in the view writer's timing of gate inputs that share a net,
rewrote the three views of the so4 layout (copy in ``build/so4/``), and the
check passed.

.. code-block:: text

   make handoff HANDOFF_RESULTS=build/so4 HANDOFF_THREADS=2
   make abstract-check HANDOFF_RESULTS=build/so4 HANDOFF_THREADS=2

Cause
-----

The worst APB input path (``apb_paddr[6]`` to ``u_apb.apb_prdata[30]``)
differed at one cell, ``_070119_`` (OA332x1). Both timers read the same
parasitics and gave the same wire delay and slew at its input, within 0.2 ps,
and the same arcs for each input alone. The largest falling arc from B2 was
51.43 ps in the layout tool and 51.46 ps in OpenSTA, before the 5% derate.
OpenSTA's path took that arc (54.03 ps derated), while the layout tool's took
62.90 ps.

.. code-block:: text

   OpenSTA                 75.809   14.370 5694.044 v _070119_/B2 (OA332x1_ASAP7_75t_L)
                   0.708   22.071   54.033 5748.078 v _070119_/Y (OA332x1_ASAP7_75t_L)
   layout tool             75.647   14.352 5694.030 v _070119_/B2 (OA332x1_ASAP7_75t_L)
                   0.708   22.994   62.903 5756.933 v _070119_/Y (OA332x1_ASAP7_75t_L)

B2 and B3 of that cell are both on ``net3642``, as are A2 and A3 on
``net3641``. The layout tool times inputs of one gate that carry one signal
as switching together, by default. OpenSTA, and so sign-off, times each input alone. The view sessions
now set the tool to time them one by one. The cell then took 54.00 ps and the
path had 4214.58 ps of slack, against 4214.56 ps in OpenSTA.

Before and after
----------------

Each figure is the slack through the view less flat timing, in ps.

============================ ============ ============ ==================
Rows                         ho1          ho2          worst of ho2, row
============================ ============ ============ ==================
APB input setup, SS          -8.99        +0.22
APB input setup, TT          -6.98        +0.08
APB input setup, FF          -8.26        +0.20
all 80 rows                  -8.99        +0.94        FF lsu input hold
============================ ============ ============ ==================

The views changed only in the setup and hold tables of 11 APB inputs and in
the minimum period of each clock, which inner paths through such gates set
(``pclk`` 802.28 to 788.38 ps, ``clk`` 991.32 to 991.30 ps at SS). The
``shift`` rows, timed with the functional views, moved with them. The hand-off
check passed on the new views.

OpenROAD's timing model
-----------------------

OpenROAD's ``write_timing_model`` was tried first, from the same DEF,
parasitics and constraints without port drivers, in one session with the slow
corner loaded. It was not used, for three reasons.

- It leaves the derates out of the setup and hold arcs. The file written with
  the constraints' derates was identical, byte for byte, to one written
  without them, so the input slacks were 12 to 36 ps too high.
- It writes one clock-to-output arc per output, the late one, which the top
  also reads for hold, so output hold was 9 to 22 ps too high.
- It adds the constraints' 5 fF input load to each input pin's capacitance
  (5.833 fF for ``apb_paddr[6]``, against 0.833 fF). Writing it with no input
  load mended that, and output setup then agreed within 2.2 ps.

.. code-block:: text

   view       group ports  setup flat     view   diff   hold flat     view   diff
   func_SS    disp  in         448.63   465.14 +16.51       41.31    59.81 +18.50
   func_SS    wb    in         305.36   323.63 +18.27       46.62    63.02 +16.40
   func_SS    lsu   in         263.65   281.46 +17.81       28.09    42.50 +14.41
   func_SS    ren   out        428.00   426.71  -1.29       90.19   105.25 +15.05
   func_SS    apb   in        4227.41  4263.19 +35.78       38.05    50.51 +12.45
   func_SS    apb   out       4809.23  4807.02  -2.21       91.92   101.39  +9.46
   func_SS    scan  in         305.10   324.43 +19.33       29.64    47.79 +18.15
   func_SS    scan  out        297.67   295.68  -1.99       93.79   115.56 +21.77

None of these lies in the constraints, so OpenROAD's model cannot pass the
2 ps check, and the views stay with the layout tool.

Failing cases
-------------

The two abstract-check faults were run again on the new views, each in the
build folder and then undone from a copy.

====================================== ===================================================================
Input                                  Report
====================================== ===================================================================
typical view in place of the slow one  32 rows of ``func_SS`` and ``shift_SS`` fail, by 6.2 to 173.5 ps
constraints counted from the mean      16 rows of ``func_SS`` fail, by 13.1 to 22.7 ps
====================================== ===================================================================

The views written with the inputs switching together are the failing case of
the fix itself (run ho1).

Not checked
-----------

- The views of the final layout.
- OpenROAD's model at TT and FF. It was written at SS alone.
- The LEF faults of the hand-off check, since the LEF did not change.
- The flow's own timing. It still times shared inputs as switching together,
  which is slower than sign-off reads it.
