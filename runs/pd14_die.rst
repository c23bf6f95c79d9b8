Run pd14 and ir14: a 1.4:1 die
===============================

The outline of the RTL freeze had a 1.4:1 core, but the die that the LEF
gives integration was 219.024 x 157.680 um, 1.389:1. The floorplan script
now sets the die first, 581 rows by 4,067 sites, which is exactly 1.4:1 on
the row and site grid (219.618 x 156.870 um, 34,451 um2), and the core eight
rows inside each edge (215.298 x 152.550 um, 32,844 um2). The freeze's
routed area of cells, taps and macros, 17,414 um2, fills that core to 53.0%.

The floorplan check now holds the die's width over height to 1.4 within
0.2%. On the routed DEF of sign-off run so4 it failed.

.. code-block:: text

   FAIL  outline: die 219.024 x 157.680 um (width over height 1.3890, target 1.4), core 214.704 x 153.360 um

Run pd14 took the flow of so4 through the new outline to GDS, with no other
change. The floorplan check passed on its routed DEF.

.. code-block:: text

   Outline: core 215.298 x 152.550 um, die 219.618 x 156.870 um (1.4000:1)
   PASS  outline: die 219.618 x 156.870 um (width over height 1.4000, target 1.4), core 215.298 x 152.550 um
   PASS  utilisation: 53% from PRE_FLOORPLAN_TCL (flow/floorplan.tcl) (target 53%), placed 53.2%

Macro power in the drop
-----------------------

Run ir14 ran only the power and drop checks of the sign-off command on the
layout of pd14, with 0.6 mW added to each value macro and 0.1 mW to each
metadata macro (``power.macro_mw``), so that each macro carried at least the
specification's 1.5 and 0.9 mW. The macros then drew 23.5 mW of the 35.1 mW,
against 17.9 mW of 29.2 mW in so4.

.. code-block:: text

   PASS  power        4 of 4 items passed, 638 s
   PASS  ir           2 of 2 items passed, 977 s
   "drop/VDD": "1.8304 % (at most 3), 12.8 mV at u_bank5.u_sram_meta.u_macro (212.951, 126.768)"
   "drop/VSS": "2.2297 % (at most 3), 15.6 mV at clkbuf_4_2__f_clk (28.62, 129.06)"

=========================  ==============  ==============
Figure                     so4             pd14, ir14
=========================  ==============  ==============
Die                        219.024 x       219.618 x
                           157.680 um      156.870 um
Width over height          1.389           1.400
Global routing overflow    74 tracks       31 tracks
Setup, slow (6_final)      +119.7 ps       +102.6 ps
Hold, fast (6_final)       +8.3 ps         +9.3 ps
Hold buffers               4,574           4,882
Power                      29.2 mW         35.1 mW
Drop, VDD                  1.48%           1.83%
Drop, VSS                  1.88%           2.23%
=========================  ==============  ==============

The slacks of pd14 are the flow's final report, those of so4 the flow's report
of its layout run pd13. The grid of pd14 was still that of so4; the records of
runs pd20 and pd50 give the grid that followed.
