Runs pd40 to pd49: hold buffers by cause
========================================

The layout of sign-off run so4 holds 4,589 buffers of the hold repair (the
instances named ``hold`` and a number) among its 54,644 placed cells, and
most of the 9% over the 50,000 cells that the plan estimates.
``scripts/hold_buffers.py`` reads a routed DEF with the platform's LEFs,
follows each hold buffer forward through buffers, inverters and gates to the
timing endpoints it serves, and counts the buffers by the class of those
endpoints. An input-port register is one whose D pin has an input port in
its fan-in cone with no register between. A buffer whose endpoints fall in
two classes counts under several classes. The script fails on a cell or pin
that it cannot place in a class, on a hold instance that is no buffer, and on
a layout without hold buffers.

.. code-block:: text

   openroad -python -exit scripts/hold_buffers.py --def 6_final.def \
     --lef asap7_tech_1x_201209.lef --lef asap7sc7p5t_28_L_1x_220121a.lef \
     --lef asap7sc7p5t_28_SL_1x_220121a.lef --lef fakeram_256x64.lef --lef fakeram7_256x34.lef

It was seen to fail on three bad inputs: the DEF of so4 without the macros'
LEFs, the tree's leaf buffers in place of the hold buffers (their endpoints
are clock pins, which have no class), and a name pattern that matches
nothing.

.. code-block:: text

   [WARNING ODB-0092] error: unknown library cell referenced (fakeram7_256x34) for instance (u_bank0.u_sram_meta.u_macro)
   RuntimeError: ODB-0421
   hold buffers FAIL: endpoint u_bank0.u_entry0.value\[36\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) is of no known class
   hold buffers FAIL: no instance matches delay\d+ in .../so4/flow/results/asap7/lvp/base/6_final.def

Causes
------

Input-port registers take most of the buffers. Their inputs have a minimum
delay of 0 ps from the mean clock arrival, and the timer credits no common
clock path between the reference register and the capturing one, so the
derates alone cost about 18 ps at the fast corner. With the hold time, the
8 ps uncertainty and the 10 ps margin, each of about 1,040 such registers
lacked 20 to 40 ps before the repair after the tree, two to four buffers
each. In run pd40 their leaves also lay later than the mean.

Scan shift inputs come next. The chains were stitched by place after the
first global placement, before the tree existed, and 2,984 of the 10,572
links in pd40 joined flops on two leaves. Every link under the margin at the
fast corner (674, timed as above) was such a link, and no link within one
leaf was under it.

Macro write data needs 50 ps of hold. With the macro gates fed one tree level
above the bank registers, the write data of banks 0, 2 and 4 still lacked up
to 9 ps, while setup into every macro had 300 ps or more to spare at the slow
corner (placement estimates of pd41).

Fixes
-----

All three fixes run in ``flow/post_tree.tcl``, after the tree and before the
repair.

Port registers. A leaf whose registers are mostly input-port registers takes
its buffer's input from one or two levels higher in the tree and a buffer
size from the tree's list, whichever brings it earliest at the fast corner
while it stays within 22 ps of the mean at both corners (placement
estimates). The limit leaves 8 ps below the 30 ps that the sign-off clock
check and ``make clock_check`` allow. In pd49 it moved 28 leaves with 962
input-port registers, and the routed layout's port registers lay at most
21.5 ps from the mean at the slow corner. A limit of 25 ps (pd44) put them at
27.5 ps and was not kept.

.. code-block:: text

   [INFO FLW-0985] Leaf clknet_leaf_121_clk of 42 input-port registers fed from clknet_6_16_0_clk by BUFx12f_ASAP7_75t_L, -22.0 ps from the mean at slow, -13.4 at fast.
   clk   slow       10337     266.1     287.6     301.7        1074        21.5
   clk   fast       10337     162.5     176.4     190.8        1074        13.8

Scan order. Each chain keeps the flops that were stitched into it, so the
plan in ``3_1_scan_chains.txt`` still gives its length, and is stitched
again leaf by leaf, east along the lower half of its band and west along the
upper half, with the scan-out buffer moved beside the new last flop. Within
each 40 um stretch the leaves follow in falling order of their arrival at the
fast corner, so that a link between leaves is launched no earlier than it is
captured. No chain ends on a synchroniser's first stage. The new order is
written to ``4_1_scan_chains.txt``. Links between leaves fell to 870. The
ordering by arrival lengthens the links, to 45.6 mm of placed distance in
pd49 against 34.5 mm in pd40, and global routing's total wire length rose
from 694,829 um to 718,699 um. Its overflow at the end came to 64 tracks
against 31, and the router finished with no violation in both runs. A nearest-neighbour order within each leaf
(pd47, pd48) kept the links at 34.7 mm but left 301 scan buffers at the tree
against 211.

.. code-block:: text

   [INFO FLW-0990] Scan chain 1: 1292 flops in leaf order, 141 changes of leaf.

Macro clock. Each macro clock pin moves from its leaf buffer to the net that
feeds that buffer, one buffer earlier, and the 16 leaf buffers go. Larger
steps were worse: the gate driving both macros directly, sized up to ICGx4,
gave 277 macro buffers at the tree against 151.

The hold uncertainty (8 ps) and the repair margin (``HOLD_SLACK_MARGIN`` =
10) are unchanged.

Results
-------

Runs pd40 and pd49 are the whole flow to GDS on the outline fixed at RTL
freeze, pd40 with the scripts as they stood and pd49 with the three fixes.
The counts come from ``scripts/hold_buffers.py`` on each routed DEF, the
slacks from the flow's final report (extracted wires).

=============================  ==========  ==========  ==========
Hold buffers, routed layout    so4         pd40        pd49
=============================  ==========  ==========  ==========
Scan shift input               1,036       1,262       440
Functional register input      415         291         425
Input-port register            2,697       2,966       2,420
Macro pin (write data)         246         355         161
Output port                    185         1           15
Several classes                10          15          0
Total                          4,589       4,890       3,461
Placed cells                   54,644      55,217      53,740
Over 50,000                    9.3%        10.4%       7.5%
Setup, slow                    +119.7 ps   +102.6 ps   +121.2 ps
Hold, fast                     +8.3 ps     +9.3 ps     +9.6 ps
=============================  ==========  ==========  ==========

Placed cells exclude fill, taps and macros. At the tree alone, before
global routing, pd49 had 2,601 hold buffers (211 scan, 2,170 input-port, 156
macro, 64 functional) against 4,029 in pd40 (870, 2,758, 339, 57).

The repair after global routing adds most of the rest, and its count moves
more than the fixes do: 860 in pd49, and 934 to 1,328 in runs pd44 to pd48,
whose tree stages ranged from 2,392 to 2,696 buffers. In pd45, pd47 and pd49
the worst hold slack reached the margin within seven passes, and the passes
after that resized cells and added another 500 to 700 buffers (pd49 below).

.. code-block:: text

           6 |     218 |     228 |            0 |    +0.1% |  10.758 |   0.000 | u_ctrl_sync.core_snapshot\[300\]$_DFF_P_/SI
       final |     795 |     860 |            0 |    +0.5% |  10.758 |   0.000 | u_ctrl_sync.core_snapshot\[300\]$_DFF_P_/SI

On pd49 the clock check (``make clock_check CLOCK_STAGE=6_final``), the
floorplan check with ``--chains`` and the scan shift simulation passed, with
every macro clocked at least 18.8 ps before its earliest launching register.
The sign-off command's timing group (``--only timing``) passed on pd49 as
well: every check of slack, clocks, electrical limits, constraints and
exceptions.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1919 s
   figures: period_ns=1.111 setup_slack_ns=0.12719 hold_slack_ns=0.009632 timed_endpoints=45616 exceptions=10 excepted_endpoints=1328 max_delays_ns=1.111

Its port skew figure was 21.3 ps.

Not done
--------

The output-port registers were left as built. The repair after global routing
is not changed here. The sign-off command ran only its timing group on pd49,
so routing, DRC, LVS, antennas and drop were not judged on it. Other changes to the floorplan, pins and global routing come later, so
these counts are measured again after them.
