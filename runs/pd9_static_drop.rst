Runs pd9 and pd10: M8 straps for the static drop
================================================

Sign-off run so2 failed the static drop on both rails, worst in the bank
columns farthest east or west from a bump column (its record). The grid
carried current east and west only on one pair of M8 straps 0.08 um wide every
5.4 um.

Straps wider than the gap between two rails did not build. With straps 0.3
or 1.2 um wide, at pitches of 1.62, 2.7 and 5.4 um, centred on rails of their
own net or not, and with or without vias from M2 to M8, the grid builder
stopped on rows of the centre region that it could not join (PDN-0179, "Unable
to repair all channels"). Its cause was not found in the time at hand. The
straps therefore stayed 0.08 um wide and halfway between two rails, as the
stacks from the rails need, and came closer together.

Run pd9 put a strap between every pair of rails, VSS and VDD in turn (pitch
0.54 um). The grid and the router were clean, but the stacks from the macros'
M5 straps to M8 over the bank columns took M6 tracks there, and global routing
overflowed.

.. code-block:: text

   M6              612864        183869           30.00%             1 /  0 / 535
   Total          3715920       1000804           26.93%             6 /  2 / 593

Run pd10 put a pair every 1.08 um, five times the straps of pd8. Global
routing overflowed by 83 tracks, 61 of them on M6, all with free tracks, and
detailed routing ended without violations. Power and drop alone, from the
sign-off command on that layout (run ir10), passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 580 s
   "text": "1.1511 % (at most 3), 8.06 mV at clkbuf_leaf_1__011514_ (63.828, 95.31)"
   "text": "2.1936 % (at most 3), 15.4 mV at clkbuf_leaf_0__011499_ (22.356, 146.34)"

For each net the M8 straps went from about 27 to 5.4 ohm a square east and
west (0.401 ohm a square, the sign-off value for M8).

=======================  ==============  ==============  ==============
Figure                   pd8 (so2)       pd9             pd10 (ir10)
=======================  ==============  ==============  ==============
M8 pair pitch            5.4 um          0.54 um         1.08 um
Overflow                 9 tracks        593 tracks      83 tracks
Router violations        0               0               0
Setup, slow (6_final)    +133.5 ps       +145.9 ps       +114.3 ps
Hold, fast (6_final)     +8.6 ps         +8.7 ps         +8.6 ps
Drop, VDD                3.51 %          not run         1.15 %
Drop, VSS                5.23 %          not run         2.19 %
=======================  ==============  ==============  ==============

All of pd8 to pd10 kept the first outline (core 202.4 x 144.5 um), which
the later runs changed.
