Runs gr1 and gr2: the 1.0 GHz grade from the RTL
================================================

Release 2.0 was laid out by ``make grade-layout`` from the RTL of release 1.3
(``build/grade/src``, the patches of releases 1.1 and 1.3 and the grade's bench
patch, which touches the testbench only), with the constraints of
``constraints/grade`` and the settings of ``flow/grade/config.mk``, which are
release 1.0's but for the constraints, the netlist and the spare clusters.
No timing patch was needed, so ``eco/grade_rtl.patch`` does not exist and
``make rtl-proof`` proves the grade's RTL equal to release 1.3's register by
register. Each run used 8 threads on 2026-12-22 in the project's build folder.

Synthesis at 1,000 ps gave 45,450 cells with 10,717 registers and 15,360 um2,
against 45,360 cells and 15,320 um2 for release 1.3's RTL at 1,111 ps. By its
own estimate of the layout the clock was met with 3 ps to spare. It built the
64-bit stride adds for speed and left the 32-bit counters as ripple adders
(``synth_estimate.txt``), since their paths still fit the period.

Placement, judged as the plan asks
----------------------------------

The placed design of gr1, with scan flops, clock gates, 5% OCV and 33 ps of
setup uncertainty, at SS on placement estimates with ideal clocks
(``make grade-paths``), gave these worst paths by class. Every class met the
period by more than the 50 ps that routing asks for, so neither a timing patch
nor a change of the floorplan was called for, and the macros kept their tiles.

============================== =========== =========== =======================================================
Class                          Placed, ps  Routed, ps  Worst path on the routed layout of gr1
============================== =========== =========== =======================================================
whole block                    +102.6      +114.7      ``u_train.train_value[128]`` to ``u_train.queue_meta[172]``
counters' carry chains         +102.6      +148.0      ``u_cvu.result_valid[0]`` to ``g_counter[6].count[25]``
macro access L3 to L4          +575.1      +590.8      bank 7 value macro to ``u_bank7.read_value[9]``
transport L4 to L5, per bank   +571.8      +447.6      bank 4 ``read_value[26]`` to ``u_return.return_west_value[154]``
return cycle after L5          +131.0      +141.6      ``u_return.return_east_stride_class[1]`` to ``predict_value[127]``
CVU compare and clear          +119.5      +141.6      ``u_cvu.store_addr[38]`` to ``u_cvu.result_index[22]``
============================== =========== =========== =======================================================

The routed column reads the flow's own extraction of gr1 in the functional
mode. The transports that pass the keep-out (banks 4 to 7 on the east side)
kept 447.6 ps or more, so the tiles whose returns set the period are none: the
period is set by the training queue, the counters, the return cycle and the
CVU, all within 40 ps of each other.

gr1: a repair buffer moved onto another flop
--------------------------------------------

gr1 went through the tree (+98.8 ps setup at SS, +10.1 ps hold at FF on
placement estimates), the spare clusters and global routing (+86.1 ps and
+15.0 ps, no overflow) to the stream (+92.5 ps and +9.6 ps). The sign-off
command's equivalence of the layout netlist with synthesis then failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 708 s
           fail registers: 3 of 10725 registers' next states differ from the synthesised netlist: u_return.return_west_value[158], u_return.return_west_value[30], u_return.return_west_value[94]

The project's own equivalence check of the same netlist against the RTL
(``make equivalence``) also ended NOT-EQUIVALENT, first at ``ren_value[94]``.
In synthesis, input B1 of the OA222 before ``u_return.return_west_value[30]``
is ``u_bank1.read_value[30]``. After placement it reached that pin through
``rebuffer6642``, still from ``read_value[30]``. In the tree's database the
same buffer hung on ``u_bank1.read_value[3]``. ``flow/post_tree.tcl`` stitches
each chain again in leaf order and then walks back from ``scan_out`` through
buffers to find the one that the last flop drives, and moves its input to the
new last flop. The old last flop of chain 1 was ``read_value[30]``, and its
``scan_out`` buffer hung on ``rebuffer6642``, which also fed the return logic,
so the walk went one buffer too far and moved the logic with it. The walk now
stops at the first net that has a load beside the chain's. In release 1.0 the
walk never met such a buffer, and its flow through the tree with the change
(and with the synthesis script's second constraint folder) came out byte for
byte the same, database and DEF.

gr2
---

gr2 is gr1 with that fix, from the tree on. The chains came out as before,
1,292 or 1,293 flops on each ``clk`` chain and 375 on the ``pclk`` chain, and
the one buffer of an old link was removed. The spare plan on the tree's DEF
gave 65 clusters (57 on the grid, 8 in the bank channels) of 18 cells, 1,170
in all with 130 flops on 49 ungated ``clk`` leaves, where gr1 had 64. The
largest distance from a placed cell to a cluster is 13.6 um. The sign-off
command's equivalence and gate-level runs passed on gr2 (so22 below).

==================================== ================ ================ ================
Figure                               release 1.3      gr1              gr2
==================================== ================ ================ ================
setup at SS, flow, tree              --               +98.8 ps         +91.3 ps
hold at FF, flow, tree               --               +10.1 ps         +10.1 ps
setup at SS, flow, global routes     --               +86.1 ps         +96.7 ps
global routing overflow              --               0                0
setup at SS, flow, routed            --               +92.5 ps         +95.6 ps
hold at FF, flow, routed             --               +9.6 ps          +9.8 ps
setup, ``func``, SS, routed          +105.8 ps        +114.7 ps        +119.7 ps
router markers                       0                0                0
spare cells, clusters                1,120, 65        1,152, 64        1,170, 65
hold buffers                         2,260            2,768            2,790
placed cells                         54,231           55,086           55,134
==================================== ================ ================ ================

The ``func`` row reads ``make grade-paths`` on the flow's own extraction;
release 1.3's is sign-off's (so20) at 1,111 ps. The flow's rows time the
flow's constraints, whose ``scan_en`` is free, so they also hold the shift
paths at the core period.

Hold buffers by the class of their endpoint (``make hold-buffers``), after
the tree's repair and global routing's:

==================================== ================ ================
Class                                release 1.3      gr2
==================================== ================ ================
scan shift input                     486              508
functional register input            167              359
input-port register                  1,600            1,879
macro pin                            6                44
several classes                      1                0
total                                2,260            2,790
==================================== ================ ================

The tree's repair inserted 1,369 and global routing's 1,409. The input-port
registers take the most, as in release 1.0, since the ports' hold budget is 0
ps from the mean arrival. The 192 more functional inputs and 38 more macro pins
come from the faster cells that repair chose for the shorter period, whose
shorter paths need more padding at FF.

Cell area against release 1.3 by cause (``make grade-utilisation``): standard
cells grew by 106.4 um2, 0.32 points of the core, to 52.63% without taps
against the 53% that sized the outline: function logic at synthesis sizes
+75.6 um2, repair's resizing and rebuilt logic -29.3 um2, the ECO cells of
releases 1.1 and 1.3 -10.5 um2, repair buffers +28.1 um2, the clock tree
-11.1 um2, hold buffers +44.8 um2 and spares +8.3 um2. The review of the plan
expected 54.7 to 56.0%; the shorter period cost little area because the
slowest paths of release 1.3 had some 100 ps to spare. Every bank channel
kept room for one hold buffer on each of its 118 macro inputs after the tree,
the least being bank 2 with 157.5 um2 free, room for 2,359 of the smallest.

Left alone
----------

- The counters keep their ripple carry chains. At +146.8 ps they are not
  the worst class, so no timing patch was written, and the RTL proof runs on
  the unchanged RTL.
- The spare plan takes some 13 minutes on the tree's DEF, most of the grade's
  flow time, because it weighs every placed cell against every cluster point.
