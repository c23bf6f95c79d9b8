Run sp1: spare cells on the layout of release 1.1
=================================================

The spare cells of release 1.2 were added by ``make spare-eco`` to
``build/stride/lvp.def``, the routed layout of release 1.1 (ECO run eco4),
rebuilt in the project's build folder. The plan comes from
``scripts/spare_plan.py`` on that DEF. ``flow/spare_route.tcl`` then places
the spares in a scratch copy read from the DEF, ties them, holds every other
net as special wiring of its own shapes, and routes the tie nets, the joined
clock leaves and probe nets on the open outputs. ``scripts/splice_def.py``
puts the spares and the wiring of the planned nets into the DEF of release
1.1, and ``flow/spare_finish.tcl`` refills, times both corners on extracted
wires, swaps the core copy register and writes the database, DEF and
netlist. ``scripts/spare_check.py`` compares the result with the DEF of
release 1.1. The run used 8 threads on 2026-12-21. The plan took 5 min 57 s
and the layout step with the stream 58 s.

The first layout of this run, on commit 75c6f12, failed the sign-off's grid
check in run so13: 904,046 supply pins of filler cells were on no net. The
scratch copy and the finishing step read the layout from a DEF, which
carries no global connection rules, so the supply pins of the spares and of
the fillers placed after them were never joined. Both steps now give the
flow's two rules (every ``VDD`` pin to ``VDD``, every ``VSS`` pin to ``VSS``)
before they connect (commit d91650c). The layout step, run again with that
change in a build from an empty folder, gave the same plan counts and the
same figures in its messages, the committed views and the spare map, which
gives every spare's place, came out byte for byte as committed from the
first layout, and the grid check alone then passed (run so14, 7 of 7 items, 193 s). The figures below are those of the
run on d91650c.

Plan
----

The plan was written from the release 1.1 netlist's cells and its DEF before
the first layout run of this configuration, and the goals of
``signoff/lvp_spare.toml`` were counted from it.

==================================  ==========================================
Part                                Count
==================================  ==========================================
clusters                            65 (57 from the 20 um grid, 8 in bank
                                    channels)
spares                              1,040 (16 a cluster: 2 scan flops, 3
                                    inverters, 1 buffer, 10 gates)
tie cells                           130 (one tie-low and one tie-high a
                                    cluster)
cells added                         1,170, 2.21% of the 53,061 placed cells
tie nets                            130
``clk`` leaves joined               52
nets rerouted                       182
cells resized                       1, the core copy register
==================================  ==========================================

Every placed cell lies within 14.5 um of a cluster's planned point, and
within 13.5 um over the centre (x 100 to 190 um, y 30 to 105 um) and the west
(x 0 to 40 um, y 44 to 112 um). Of the 65 clusters, 14 lie in the centre and
7 in the west. The centre holds 15,995 placed cells on about 6,200 um2 of
rows, so a cluster there serves about 440 um2 of rows and 1,140 cells; the
rest of the block has a cluster for about 340 um2 and 770 cells, because the
strips beside the macros and the channels need clusters of their own. A
plan with 13 um in the dense zones needed 67 clusters, and one with 12.5 um
73, both over the 66 of the plan's bounds. Run twice, the planner wrote the
same plan.

Each cluster's two flops join one ``clk`` leaf, the one with the sink nearest
the cluster's cells. 43 leaves take two spare flops, 7 take four, one takes
six and ``clknet_leaf_174_clk`` takes ten, from five clusters in the
south-west.

One spare flop was first tried with its clock on its cluster's tie-low net,
on a copy of an earlier spare layout (64 clusters), with the sign-off's
``constrained`` check alone. The check passed on that copy, as it did on the
copy with every spare flop joined: the sign-off takes a register clock pin
held by a tie cell as a constant, not as unclocked. The spare flops were
joined to ``clk`` leaves all the same, so that no register is left without a
clock and a later change can use them as they stand.

Placement and pin access
------------------------

The planned sites were free of cells, but the routed wiring of release 1.1
lies over them. The scan flop is the one spare with second-metal shapes of
its own, so 73 spare flops would have met held wiring on M2, and moved to
the nearest free site where they do not. The router then found no way into
34 pins of other spares, and one marker named a tie net beside held wiring;
each of those cells moved aside too. 83 cells in all left their first site,
by 1.9 um on average and 8.7 um at most, all within 10 um, and the routes
closed in 13 rounds.

::

   [INFO FLW-1020] 1170 spares placed, 182 nets to route, 52 of them clock leaves.
   [INFO FLW-1021] 55066 nets held as special wiring, 1375693 shapes.
   [INFO FLW-1025] 73 spares moved off held wiring.
   [INFO FLW-1022] Routing of the spare nets left 0 markers after 13 rounds.
   [INFO FLW-1023] Every pin of 1170 spares has a way in.

The pin access report gives, for each of the 3,705 signal pins of the
spares, the layer and place of the first wire shape over it. Inputs are
reached by the tie nets, clock pins by their leaves, and outputs by the
probe nets that join each cluster's open outputs in the scratch copy. No pin
is without one. The spare map, ``handoff/release_1.2/lvp_spares.txt``, is
written from the DEF and that report (``make spare-map``).

The largest distance from a placed standard cell to the bounding box of its
nearest cluster is 12.36 um, from ``_071327_`` (an ``OA211x2`` at 29.5,
121.1 um) to cluster c55 in bank 0's channel (``make spare-distance``).

Nets and cells
--------------

``scripts/spare_check.py`` compared the final DEF with the DEF of release
1.1, net by net and cell by cell:

::

   cells added: 1170 of 1170 planned
   cells resized: 1
     u_ctrl_sync.stride_disable$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   nets with changed wiring: 182 of 182 planned
   spare check PASS: no cell of the start layout moved or went, every spare is as planned, and only the planned nets changed

The wiring of every other net is the same text in both DEFs. The probe nets
were routed in the scratch copy only and are not in the layout.

Core copy register
------------------

The core copy register drives the three slot gates through a long net. Its
twin of the lower threshold has the same footprint and pins, so it was tried
on the extracted wires of this layout and kept, as it brings the slew within
90% of the limit (288 ps):

================================  ==========  ===================  ===================
Cell                              Slew (ps)   Setup from it, SS    Hold from it, FF
================================  ==========  ===================  ===================
``SDFHx1_ASAP7_75t_L`` (1.1)      316.6       +753.6 ps            +61.7 ps
``SDFHx1_ASAP7_75t_SL`` (1.2)     275.2       +788.7 ps            +52.4 ps
================================  ==========  ===================  ===================

Timing
------

The script's own timing on the extracted wires, against that of run eco4:

=================================  ===========  ===========
Figure                             eco4 (1.1)   sp1 (1.2)
=================================  ===========  ===========
setup, SS                          +109.4 ps    +109.4 ps
hold, SS                           +29.8 ps     +29.4 ps
setup, FF                          +360.9 ps    +360.8 ps
hold, FF                           +11.3 ps     +8.9 ps
slew, capacitance, fanout          0            0
=================================  ===========  ===========

The clock check of the layout (``make spare-clock-check``):

====== ====== ========== ========= ============= =========== ================
Clock  Corner Registers  Mean (ps) Range (ps)    Range in    Port offset (ps)
                                                 1.1 (ps)
====== ====== ========== ========= ============= =========== ================
clk    SS     10,468     280.4     254.9 - 296.2 254.9 - 295 25.4
clk    FF     10,468     169.9     154.7 - 184.3 154.7 - 178 15.2
pclk   SS     375        171.9     167.3 - 176.7 same        4.5
pclk   FF     375        96.3      94.7 - 99.4   same        1.6
====== ====== ========== ========= ============= =========== ================

The spare flops add 130 sinks to ``clk``, and the latest arrival at FF rose
by 6.3 ps; which sink it is was not traced. The port budgets count from the
register nearest the mean, which is now ``u_train.queue_meta[38]`` at SS in
place of ``u_counters.g_counter[8].count[17]``, since the mean and the set of
sinks changed.

Hold at the fast corner
-----------------------

The sign-off's worst hold at FF fell from +9.0 ps in release 1.1 (so12) to
+7.3 ps (so15, on the same layout as so16 and so17), still within the
record's bound for a slack (2% of the period, 22.2 ps) and above 0. The
path is ``lsu_st_addr[57]`` to ``u_cvu.store_addr[57]``, an input register
on ``clknet_leaf_53_clk``, which four spare flops of clusters c09 and c11
join. Their clock pins and wires raise the leaf's load from 19.9 to 29.2 fF,
so the leaf's output comes 2.3 ps later at FF (172.1 to 174.4 ps) and the
capture clock of its 24 registers with it; in flat timing with the views'
parasitics, that path went from 11.21 to 6.93 ps. ``make spare-leaf-hold``
(``flow/leaf_hold.tcl``, ``scripts/leaf_hold.py``, run on the layouts of
eco4 and sp1 after the fact) gives the worst FF hold of each leaf's
registers on both layouts. The first lines of its report, worst first:

::

   leaf                   spare flops before ps after ps  change
   clknet_leaf_53_clk               4     11.21     6.93   -4.28
   clknet_leaf_127_clk              4     15.89    10.89   -5.00
   clknet_leaf_143_clk              4     14.08    10.92   -3.16
   clknet_leaf_52_clk               2     14.49    11.47   -3.02
   clknet_leaf_129_clk              6     18.63    11.71   -6.92
   ...
   joined leaves: 52, worst after 6.93 ps on clknet_leaf_53_clk
   other leaves: 106, change from -0.06 to +1.04 ps

The planner joins each cluster to the leaf with the sink nearest it and
knows no timing, so it cannot see that leaf 53 clocks the thinnest input
registers of the block. A join that weighs each leaf's hold margin in
release 1.1 against the load it adds was not tried. A bar on the margin
alone would not serve: leaf 129 lost 6.9 ps from 18.6 ps with six spare
flops, so the added load and the wire to the cluster count as much as the
margin.

Sign-off
--------

The release target of commit 8bc252e rebuilt this layout byte for byte in a
clean checkout and signed it off (record ``runs/release_1.2.rst``): so16 with
``--record`` (SIGNOFF PASS, 31 passed) and so17 with ``--release``:

::

   PASS  frozen       8 of 8 items passed, 767 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       3 of 3 items passed, 104 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lvp_spare: 32 passed; not applicable: antenna, levels

Before and after, from the sign-off runs of the two releases (so12 and so17)
and this run's own checks:

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 1.2
=====================================  ===================  ===================
placed cells                           53,061               54,231
cell area                              8,422.3 um2          8,559.7 um2
setup slack, SS                        +115.1 ps            +115.1 ps
hold slack, FF                         +9.0 ps              +7.3 ps
static drop, VDD and VSS               1.60%, 1.48%         1.61%, 1.48%
power, workload                        35.06 mW             35.31 mW
port registers from the mean arrival   25.5 ps              25.7 ps
core copy register's slew, SS          316.6 ps             275.2 ps
SLVT share                             0.9%                 0.9%
spare clusters, spare cells            none                 65, 1,170
farthest cell from a cluster           --                   12.36 um
=====================================  ===================  ===================
