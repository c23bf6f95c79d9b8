Run ho1: hand-off views of the so4 layout
=========================================

Run ho1 built the hand-off views from the routed layout of sign-off run so4
(old outline, 219.024 x 157.680 um), copied into ``build/so4/``, and held them
to that layout. The views of the final layout are still to be built.

.. code-block:: text

   make handoff HANDOFF_RESULTS=build/so4 HANDOFF_THREADS=2 HANDOFF_RUN=ho1
   make abstract-check HANDOFF_RESULTS=build/so4

``make handoff`` wrote the GDS, the routed netlist, the LEF, the parasitics of
SS, TT and FF, a functional Liberty view of each corner, and the constraints of
``func`` at each corner and of ``shift`` at SS and FF, with their SHA-256 sums.
Its check passed.

.. code-block:: text

   lef      build/handoff/lvp.lef: 219.024 x 157.680 um, 1490 pins for 1490 DEF pins, metal on M1 M2 M3 M4 M5 M6 M7 M8 M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad SLVTN SLVTP, keep-out (133.296, 54.84, 157.296, 78.84) on M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad
   liberty  build/handoff/lvp_func_SS.lib: 1488 pins, 33 inputs without arcs, clock-to-output median 355.2 ps, worst 446.8 ps, clk max_clock_tree_path 269.6, clk minimum_period 991.3, pclk max_clock_tree_path 137.3, pclk minimum_period 802.3
   sdc      5 files stand alone
   handoff check passed

Constraints
-----------

The project's constraints count the port budgets from the register nearest the
mean clock arrival, by a reference pin. OpenSTA then takes that register's late
arrival for a ``-max`` delay and its early arrival for a ``-min`` delay. At SS
these were 291.62 and 247.52 ps on ``clk``, against a mean of 269.57 ps. Flat
timing with the mean written in as a number gave every input port 22 ps more
setup and hold slack, and every output 22 ps less, than with the reference
pin. The hand-off constraints therefore carry the early and the late arrival,
and flat timing with them equalled that with the project's constraints to
within 0.3 ps in every port group.

Comparison
----------

Flat timing read the final DEF, the parasitics of the corner and the project's
constraints in OpenROAD. The test top held the view alone, with the hand-off
constraints of the same mode and corner, in OpenSTA. The shift rows time the
functional view of the corner under the ``shift`` constraints.

.. code-block:: text

   view       group ports  setup flat     view   diff   hold flat     view   diff
   func_SS    disp  in         448.63   448.63  +0.00       41.31    41.23  -0.08
   func_SS    wb    in         305.36   305.33  -0.03       46.62    46.44  -0.17
   func_SS    lsu   in         263.65   263.75  +0.10       28.09    28.70  +0.61
   func_SS    ren   out        428.00   427.74  -0.26       90.19    90.11  -0.09
   func_SS    apb   in        4227.41  4218.41  -8.99       38.05    37.71  -0.34
   func_SS    apb   out       4809.23  4808.38  -0.85       91.92    92.29  +0.37
   func_SS    scan  in         305.10   305.04  -0.06       29.64    29.86  +0.22
   func_SS    scan  out        297.67   298.00  +0.34       93.79    93.65  -0.14
   func_TT    disp  in         505.29   505.40  +0.10       23.05    22.91  -0.14
   func_TT    wb    in         376.08   376.19  +0.11       22.58    22.51  -0.07
   func_TT    lsu   in         330.35   330.52  +0.18       14.51    15.15  +0.63
   func_TT    ren   out        476.54   476.14  -0.40       59.56    59.55  -0.00
   func_TT    apb   in        4444.04  4437.06  -6.98       21.90    21.74  -0.16
   func_TT    apb   out       4855.51  4855.13  -0.38       62.80    63.08  +0.28
   func_TT    scan  in         372.85   372.78  -0.06       16.76    16.98  +0.21
   func_TT    scan  out        364.12   363.91  -0.21       62.56    62.56  -0.00
   func_FF    disp  in         535.07   535.15  +0.08       14.16    14.15  -0.02
   func_FF    wb    in         411.83   411.93  +0.10       11.95    12.00  +0.05
   func_FF    lsu   in         365.49   365.53  +0.05        9.28    10.22  +0.94
   func_FF    ren   out        503.21   503.05  -0.16       40.72    40.78  +0.06
   func_FF    apb   in        4562.05  4553.79  -8.26        9.91     9.67  -0.23
   func_FF    apb   out       4882.41  4881.94  -0.47       45.27    45.60  +0.33
   func_FF    scan  in         411.24   411.19  -0.05       10.98    11.22  +0.24
   func_FF    scan  out        401.14   401.00  -0.14       43.93    43.95  +0.02
   shift_SS   disp  in        4782.63  4782.63  +0.00       41.31    41.23  -0.08
   shift_SS   wb    in        4749.36  4749.33  -0.03       46.62    46.44  -0.17
   shift_SS   lsu   in        4752.65  4752.75  +0.10       28.09    28.70  +0.61
   shift_SS   ren   out       4817.00  4816.74  -0.26       90.19    90.11  -0.09
   shift_SS   apb   in        4227.41  4218.41  -8.99       38.05    37.71  -0.34
   shift_SS   apb   out       4809.23  4808.38  -0.85       91.92    92.29  +0.37
   shift_SS   scan  in        4749.60  4749.54  -0.06       29.64    29.86  +0.22
   shift_SS   scan  out       4742.16  4742.50  +0.34       93.79    93.65  -0.14
   shift_FF   disp  in        4869.07  4869.15  +0.08       14.16    14.15  -0.02
   shift_FF   wb    in        4855.83  4855.93  +0.10       11.95    12.00  +0.05
   shift_FF   lsu   in        4854.49  4854.53  +0.05        9.28    10.22  +0.94
   shift_FF   ren   out       4892.21  4892.05  -0.16       40.72    40.78  +0.06
   shift_FF   apb   in        4562.05  4553.79  -8.26        9.91     9.67  -0.23
   shift_FF   apb   out       4882.41  4881.94  -0.47       45.27    45.60  +0.33
   shift_FF   scan  in        4855.74  4855.69  -0.05       10.98    11.22  +0.24
   shift_FF   scan  out       4845.64  4845.50  -0.14       43.93    43.95  +0.02
   FAIL func_SS: apb input setup slack flat 4227.41 ps, view 4218.41 ps
   FAIL func_TT: apb input setup slack flat 4444.04 ps, view 4437.06 ps
   FAIL func_FF: apb input setup slack flat 4562.05 ps, view 4553.79 ps
   FAIL shift_SS: apb input setup slack flat 4227.41 ps, view 4218.41 ps
   FAIL shift_FF: apb input setup slack flat 4562.05 ps, view 4553.79 ps
   abstract check (within 2 ps) FAILED

Every group but the APB inputs agrees within 0.94 ps. The APB input setup
slack through the view is 7.0 to 9.0 ps lower than flat, so the check fails.
The worst APB input path (``apb_paddr[6]`` to ``u_apb.apb_prdata[30]``) runs
through 14 cells of the address decode. Timed flat without port drivers, the
layout tool's own timer gave it 4205.37 ps of slack and the view 4205.32 ps,
while OpenSTA gave 4214.56 ps. The two timers differ at one cell after a long
net, where the view's writer computes a slower input slew.

.. code-block:: text

   OpenSTA        21.793   65.159   82.044 5679.674 v rebuffer3642/Y (BUFx4_ASAP7_75t_L)
                   0.708   22.071   68.403 5748.078 v _070119_/Y (OA332x1_ASAP7_75t_L)
   layout tool    21.793   64.953   82.025 5679.678 v rebuffer3642/Y (BUFx4_ASAP7_75t_L)
                   0.708   22.994   77.254 5756.933 v _070119_/Y (OA332x1_ASAP7_75t_L)

The view is faithful to its writer, and pessimistic by 9 ps against sign-off's
timer on a path with 4.2 ns of slack. The layout tool has no choice of delay
calculator. A view written by OpenROAD's own ``write_timing_model`` from the
same DEF, parasitics and constraints missed flat timing by 10 to 36 ps in every
group at SS, so it was not used. The miss stands until the views come from a
timer that agrees with sign-off's on that net.

Clock gates in shift
--------------------

With ``scan_en`` held at 1, OpenSTA read the clock gates' conditional clock arcs
(``when : "(ENA) + (!ENA * SE)"``) as off, so flat timing in ``shift`` lost
every register behind a clock gate, while the view's writer kept them. The flat
sessions and the views now read run-time copies of the flop libraries without
that condition.

========================= =============== ===============
``shift`` scan slack, ps  before          after
========================= =============== ===============
SS, in, setup             -38.88          -0.06
SS, in, hold              -10.52          +0.22
SS, out, hold             -10.14          -0.14
FF, in, setup             -15.44          -0.05
FF, out, hold             -5.32           +0.02
========================= =============== ===============

The figures are the view less flat. After the change, views written in
``shift`` differed from the functional ones only in the insertion delay of
``clk`` (269.31 against 269.65 ps at SS) and in its minimum period (by 0.001
ps), so no ``shift`` view is handed off.

Failing cases
-------------

Each check was run on damaged inputs in a scratch copy of the build.

======================================== =============== =================================================================
Input                                    Check           Report
======================================== =============== =================================================================
LEF one row (1.08 um) short              hand-off        ``size (219.024, 156.6), DEF die 219.024 x 157.680``
LEF without ``scan_en``                  hand-off        ``DEF pin scan_en has no pin``
LEF without its M5 obstruction           hand-off        ``metal on M5 ... is not under an obstruction``,
                                                         ``keep-out ... is not obstructed on M5``
constraints that source a helper         hand-off        ``uses source, so it does not stand alone``
typical view in place of the slow one    abstract        16 rows of ``func_SS`` fail, by up to 166 ps
constraints counted from the mean        abstract        16 rows of ``func_SS`` fail, by 4 to 23 ps
======================================== =============== =================================================================

A view written at a shortened period (900 ps in place of 1,111 ps) could not
serve as a failing case. Its session reported a worst setup slack of -91.32
ps, but the file was the same as the 1,111 ps view but for its first line,
because every arc counts from a clock edge. A view written with the port
drivers left in the constraints was the same file too, so in this version the
drivers do not enter the arcs. The views are still written without them.

Not checked
-----------

- The views of the final layout. The figures above are those of the so4
  layout.
- Cell and macro metal under the LEF's obstructions. The check covers the
  routed and supply metal and the keep-out.
- The resets and ``scan_en`` through the views. The comparison covers the six
  port groups only.
- The GDS beyond its header, and the parasitics beyond their design name and
  net count.
