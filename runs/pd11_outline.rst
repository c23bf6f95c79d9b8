Runs pd11 to pd13: the outline fixed at RTL freeze
==================================================

The floorplan script now fixes the outline from the routed area of sign-off
run so2: a core of 214.70 x 153.36 um (it was 202.39 x 144.45 um), with the
keep-out from (133.296, 54.840) to (157.296, 78.840) um. Run pd11 took the
flow of run pd10 through this outline.

Keep-out corners
----------------

The keep-out's top edge now lies on a row boundary. The rails of the rows
that only touch it end at its corners, and the router's checker found two
end-of-line keep-out markers on M2 there.

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: net:VSS obstruction:
   	bbox = (133.2720, 78.8400) - (133.2960, 78.8400) on Layer M2

Run pd12 cuts the rows around the keep-out one site wider on each side.
check_drc then found nothing.

Macro clock feed
----------------

Run pd12 failed the clock check. The registers on port paths lay up to
34.3 ps from the mean, and the macros of banks 5 and 6 were clocked up to
9.1 ps after their earliest launching registers.

.. code-block:: text

   clk   slow       10337     261.4     296.6     324.6        1074        34.3
   fail: u_bank5.u_sram_value.u_macro is clocked 9.1 ps after its earliest launching register at fast

In this tree, two levels above the leaves is the trunk, so all eight macro
clock gates went onto one net, clknet_1_0__f_clk. Its fanout rose from 5 to
13, its load from 35.4 to 96.7 fF and its slew from 40 to 94 ps, and the
buffer after it slowed from 41.5 to 70.2 ps, which made every register behind
it about 35 ps later. These figures come from the tree built again in a
session of its own from the placement of pd12. There the repair after the
tree also sized 18,851 cells and raised the worst setup slack from 84 to
224 ps, and only to 115 ps with the sizes of the tree's cells kept.

Run pd13 feeds each macro gate from one level above its leaf, which put the
eight gates on four nets, and keeps the sizes of the tree's 723 buffers and
gates through the repairs.

.. code-block:: text

   clk   slow       10337     248.0     269.6     282.7        1074        20.9
   clk   fast       10337     148.7     163.8     172.3        1074        15.1
   u_bank5.u_sram_value.u_macro     fast       149.2           311         156.3        7.1
   clock tree check PASS

=================================  ===========  ===========  ===========
Figure (6_final)                   pd11         pd12         pd13
=================================  ===========  ===========  ===========
check_drc markers                  2            0            0
Port registers from the mean       20.0 ps      34.3 ps      20.9 ps
Worst macro lead                   +21.0 ps     -9.1 ps      +7.1 ps
Clock check                        PASS         FAIL         PASS
Overflow                           68 tracks    82 tracks    74 tracks
Hold buffers, tree and route       4,757        not read     4,574
Setup, slow                        +130.1 ps    +117.6 ps    +119.7 ps
Hold, fast                         +8.0 ps      +8.8 ps      +8.3 ps
=================================  ===========  ===========  ===========

The clock figures come from the clock script with wires extracted for timing.
