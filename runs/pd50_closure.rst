Runs pd50 to pd65: overflow and hold buffers on the combined layout
===================================================================

Run pd50 took the grid of run pd30 (record pd20) and the clock-tree fixes of
run pd49 (record pd40) through the flow together, on the 1.4:1 die. Global
routing overflowed by 27 tracks, 26 of them on M6, and the repairs left
3,519 hold buffers. Each later run changed one thing, and runs pd56, pd60,
pd63, pd64 and pd65 took the scripts as committed through the whole flow in
the project's own build folder. Every run used 8 threads. Run pd65 is the
layout of release 1.0; pd64 and pd65 changed only the macro stacks' cuts
(record so5).

Overflow over the metadata macros
---------------------------------

The congestion report of pd50 put every M6 overflow at x 70 to 71 and 74
to 75 um over the metadata macros of banks 2 and 3, the columns of their M5
straps. The wires from the bank channels cross these macros eastwards on M6
alone, since the macros block M1 to M4 and M5 runs north and south, and the
stack from each M5 strap to every M8 strap took M6 tracks every 0.54 um
along the strap.

.. code-block:: text

   bbox = (70.1100, 74.1000) - (70.6800, 74.6700)   comment: capacity:4 usage:5 congestion:1
   M6              774157        200331           25.88%             1 /  0 / 26

Run pd51 kept the platform's M6 reduction of 0.25 and lowered it to 0.1
over the macros alone with a region adjustment. The region adjustment only
took more capacity away there, and overflow rose to 2,120 tracks, so that
run was not kept. The grid checks now keep one stack in four of each macro
strap (pd52: 1 track) or one in six (pd53: 2 tracks), and remove the pads and
vias of the others. One stack in six gives each rail of a metadata macro 13
stacks and of a value macro 26.

The keep-out's corners and the gaps between tiles
-------------------------------------------------

The two tracks of pd53 lay at the keep-out's north-west corner, where the
wires that pass the keep-out turn among the pins of the cells placed against
it. The rows now stop 1.08 um short of the keep-out on every side, the two
rows above and below it included (pd54: M6 and the keep-out clear, 2 tracks
on M2 and M4). Those two lay in the gap between banks 2 and 3 over the
metadata macro's width, where M2 and M4 pass the column among the pins of
the cells placed in the gap. The rows over each macro's width in such a gap
are now cut (pd62 to pd65: no overflow).

.. code-block:: text

   pd60  bbox = (75.2400, 101.4600) - (75.8100, 102.0300)   comment: capacity:16 usage:18 congestion:2
   pd65  Total          4441394       1023815           23.05%             0 /  0 /  0

Sign-off's power and drop checks on the layout of pd54 (run ir54) passed with
one stack in six, the macros' power added as the specification asks.

.. code-block:: text

   "drop/VDD": "1.4413 % (at most 3), 10.1 mV at u_bank5.u_sram_meta.u_macro (212.951, 126.768)"
   "drop/VSS": "1.8299 % (at most 3), 12.8 mV at clkbuf_2_0__f_clk (67.284, 66.42)"

Hold repair
-----------

On the layout of pd56 the repairs left 3,996 hold buffers. After global
routing in pd50, the repair found 172 ends under the 10 ps margin, reached a
worst slack of 8.0 ps within five passes and went on for 17 more, adding 907
buffers in all, because the layout tool's hold repair also pads ends that
already meet the margin. Run pd57 repaired only the ends under the margin:
69 buffers after global routing, but hold then read 10.0 ps on the global
routes and 5.0 ps on the extracted wires. The repair after global routing
now aims 5 ps past the margin (pd58: 701 buffers, 10.1 ps at the end). Run
pd59 also freed the low-threshold delay cells ``HB1xp67`` to ``HB4xp67`` for
the repairs, which the platform bars with the other weak cells. Each stands
for two or three buffers on an input-port register's path.

Counts by class come from ``make hold-buffers`` (``scripts/hold_buffers.py``)
on each routed DEF. The slacks are the flow's final report on extracted
wires.

=============================  ========  ========  ========  ========  ========  ========
Figure                         so4       pd56      pd58      pd59      pd63      pd65
=============================  ========  ========  ========  ========  ========  ========
Scan shift input               1,036     384       544       527       544       486
Functional register input      415       360       141       124       295       167
Input-port register            2,697     2,951     2,635     1,406     2,012     1,600
Macro pin (write data)         246       301       104       117       8         6
Output port                    185       0         0         0         0         0
Several classes                10        0         3         2         1         1
Hold buffers                   4,589     3,996     3,427     2,176     2,860     2,260
Placed cells                   54,644    54,189    53,619    52,915    53,267    53,046
Over 50,000                    9.3%      8.4%      7.2%      5.8%      6.5%      6.1%
Overflow, tracks               74        2         2         2         0         0
Setup, slow                    +119.7    +105.9    +87.6     +113.3    +79.6     +109.4
Hold, fast                     +8.3      +10.6     +10.1     +11.2     +10.8     +11.3
=============================  ========  ========  ========  ========  ========  ========

The figures of so4 are those of its layout run pd13. The input-port
registers' count follows how many leaves the clock script can feed earlier
within the port-skew limit (46 leaves in pd50, 24 in pd52), and moved by some
hundreds of buffers between runs that changed nothing near them, such as
pd63 and pd65. What remains of that class is the 0 ps hold budget at the
input ports against the derated clock arrival, which the specification's port
budget sets.

Not done
--------

The ECO found every one of pd56, pd60, pd63 and pd65 closed and changed nothing.
Hold repair on the routed layout, and delay cells in the ECO, were not tried.
