Integration notes
=================

Denpasar-LVP is handed to core integration as one hardened block, ``lvp``,
with its GDS, netlist, constraints, LEF and timing views. This note gives what
the core's floorplan, power grid and clocking must know about it. The ports,
registers and ordering rules are in the interface specification.

Outline and pins
----------------

The outline is fixed at RTL freeze. The die, which the LEF gives as the
block's size, is 219.618 x 156.870 um, a 1.4:1 rectangle with its long side
east-west, and the core is 215.298 x 152.550 um, inset by 2.16 um on every
side. The core is sized for 53% utilisation from the routed area of sign-off
run so2. The monitor keep-out is the square from (133.692, 54.435) to
(157.692, 78.435) um in die coordinates. Its centre lies two thirds of the core
width from the west edge of the core and its top edge on the core's
horizontal midline. These figures are printed by the floorplan script in
layout run pd65, the layout of release 1.0.

Pins are placed by edge, facing the units that drive or read them. Every port
is driven by, or drives, a register placed within a few microns of its pin,
and the block expects a ``BUFx4_ASAP7_75t_R`` driver and 5 fF of load at each
port.

======= ============================================== ==========
Edge    Ports                                          Layers
======= ============================================== ==========
north   ``disp_`` in, ``ren_`` out                      M5, M7
south   ``wb_`` and ``lsu_`` in                         M5, M7
west    ``apb_``, ``scan_``, ``clk``, ``pclk``,          M4, M6
        ``rst_n``, ``presetn``
======= ============================================== ==========

No south pin lies within 2 um of the keep-out's columns. Signals use M1 to
M7. The block's power grid ends on M9, and the core's grid
connects to it there. The area over the monitor keep-out holds no cell, wire
or supply shape of the block on any layer.

Macro positions
---------------

Each bank is a tile of a value macro (``fakeram_256x64``, mirrored about
the y axis so that its pins face east) and a metadata macro
(``fakeram7_256x34``, unmirrored, pins west), with a 12 um channel between
them. The table gives the lower left corner of each macro in die coordinates,
as placed by the floorplan script in layout run pd65, the layout of release 1.0.

====== ================================= ==================================
Bank   Value macro, MY (um)              Metadata macro, R0 (um)
====== ================================= ==================================
0      (2.160, 112.608)                  (30.880, 112.608)
1      (2.160, 2.160)                    (30.880, 2.160)
2      (40.284, 105.600)                 (69.004, 105.600)
3      (40.284, 57.552)                  (69.004, 57.552)
4      (40.284, 9.456)                   (69.004, 9.456)
5      (179.766, 105.600)                (208.486, 105.600)
6      (179.766, 57.552)                 (208.486, 57.552)
7      (179.766, 9.456)                  (208.486, 9.456)
====== ================================= ==================================

Banks 0 and 1 stand at the corners of the west outer column, and the window
between them holds the west pins and the APB logic. Banks 2 to 4 form the west
inner column and banks 5 to 7 the east column, 48.048 um apart in y.

Power
-----

The block has one supply, VDD, and one ground, VSS. The core's bumps feed the
block's M9 straps directly, and the LEF gives those straps as the block's
supply pins.

================ ===================================================================
Layer            Grid
================ ===================================================================
M9               straps north to south, 1.8 um wide, one of each net every 10.8 um
                 (VSS centred 3.35 + 10.8k um from the core's west edge, VDD 5.4 um
                 further east), none within 12 um of the keep-out's columns
M8               straps east to west, 0.13 um wide, one in every gap between two
                 rails, VDD and VSS in turn
M2 and M1        standard-cell rails, with one single-cut stack to M9 where a rail
                 meets an M9 strap of its net
M5 (macros)      straps over each macro's M4 supply pins, two a net on a value macro
                 and one on a metadata macro, with a stack to the M8 strap of its
                 net at one crossing in six
================ ===================================================================

Each rail has a bump every 50 um in x and in y. The first VDD bump lies 25 um
from the die's lower left corner in x and in y, and the VSS bumps are offset
from the VDD bumps by 25 um in both directions, so the die sits under 12 bumps
of each rail. The static drop of the block is judged with feed points at those
bumps, each on the nearest M9 strap of its net (``scripts/power_sources.py``
writes them into the sign-off configuration). The VSS bump at (150, 50) um lies
over the keep-out's strap-free band, and its feed point is on the strap at
(145.91, 40.535) um.

Clocks and resets
-----------------

``clk`` is the core clock, 1.111 ns in functional mode and 10 ns in scan shift.
``pclk`` is the 10 ns APB clock, asynchronous to ``clk``. Both are taken at
the west edge by a clock tree inside the block. The core must not assume any
phase between them.

The project's clock check (``make clock_check``) gives each clock's insertion
delay from its port to the registers, on the extracted wires of the release
layout in functional mode. Skew is the latest arrival less the earliest. The
port budgets count from the mean arrival, and the registers that take or
drive ports lie within the port offset of it.

====== ====== ============ ========= ============= ========= ==================
Clock  Corner Registers    Mean (ps) Range (ps)    Skew (ps) Port offset (ps)
====== ====== ============ ========= ============= ========= ==================
clk    SS     10,337       280.0     254.9 - 295.0 40.1      25.1
clk    FF     10,337       169.7     154.7 - 178.0 23.3      15.0
pclk   SS     373          171.8     167.4 - 175.9 8.5       4.4
pclk   FF     373          96.2      94.7 - 98.9   4.2       1.5
====== ====== ============ ========= ============= ========= ==================

Every macro clock pin leads the earliest register that launches into it, by
10.3 ps or more at FF and 16.5 ps or more at SS.

``rst_n`` and ``presetn`` are asynchronous and pass a two-flop synchroniser
on their own clock for both edges (from release 1.4 and 2.1; earlier releases
asserted them asynchronously). A reset acts only while its clock runs, takes
effect at the second edge after the one that samples it low, and must be held
low for two periods of its clock to be seen for certain. After ``rst_n`` rises, let E0 be the
first ``clk`` edge at which it is sampled high. The block takes its first core
input at E2. Lookups captured at E2 to E256 are answered without a grant,
during the metadata sweep, and the lookup captured at E257 is the first that
can be granted. Trainings captured at E2 to E256 are dropped. After
``presetn`` rises, the APB side takes its first transfer at P2, counted the
same way on ``pclk``, and completes it at P3 at the earliest.

Lookup latency
--------------

Every lookup is answered exactly seven ``clk`` cycles after it is presented,
whatever its bank and slot. The testbench's workload run measures the latency
of every bank and slot.

==================================== ===========
Bank                                 Latency
==================================== ===========
0 to 7, each of slots 0 to 2         7 cycles
==================================== ===========

These figures come from the workload run of the testbench in release run so7,
in which every bank and slot measured exactly 7 cycles (least and most), as
the project's latency check read them from that run's output.

Scan
----

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 7 on
``clk`` and chain 8 on ``pclk``. Shift runs with
``scan_en`` at 1 and both clocks at 10 ns. The chains invert the data of
flops whose scan cell has only an inverting output, so the test program takes
each chain's parity from the chain report.

Chains 0 to 7 hold 1,291 or 1,292 flops each and chain 8 holds 371, in the
release layout as in the layout of the RTL freeze. The four reset synchroniser
flops are not on a chain. Each chain is stitched after the clock tree again,
leaf by leaf, so that most neighbouring flops share a clock leaf, and the
order is written to ``4_1_scan_chains.txt`` among the flow's reports.

Views
-----

``make handoff`` writes every view from the routed layout into
``build/handoff/`` and lists their SHA-256 sums in ``SHA256SUMS`` there. The
LEF, the Liberty views and the constraints are also kept in ``handoff/`` of the
repository. Each of them says on its first line that it is generated and by
what.

============================ =================================================================
File                         Contents
============================ =================================================================
``lvp.gds``                  layout of the block, with the cells and macros merged
``lvp.v``                    routed netlist, scan chains included
``lvp.lef``                  outline, pins and obstructions
``lvp_SS.spef`` (TT, FF)     parasitics of the routed block
``lvp_func_SS.lib`` (TT, FF) timing view of the block at each corner
``lvp_func_SS.sdc`` (TT, FF) constraints of the block in ``func`` at each corner
``lvp_shift_SS.sdc`` (FF)    constraints of the block in ``shift`` at SS and FF
============================ =================================================================

The LEF gives the die as its size and every port as a pin on the layer and at
the place of the layout, on the edges given under "Outline and pins". Every
routing layer from M1 to M9, and the pad layer, is obstructed over the whole
die, so the core routes nothing across the block, and the monitor keep-out is
covered on every layer with it. The supply pins are the M9 straps of VDD and
VSS.

The platform has one set of extraction rules, so the three parasitics files
are the same.

Timing views
~~~~~~~~~~~~

Each Liberty view models the block as one cell, ``lvp``, at one corner. It
holds a setup and a hold arc at every input that reaches a register, a
clock-to-output arc at every output, the insertion delay of each clock tree,
and the capacitance and limits of every pin. The arcs count from the block's
own clock pins, so the insertion delay of ``clk`` and ``pclk`` inside the block
is already part of them, and the top must not add it as latency at the pins.

The views are written with ``scan_en`` held at 0. They also serve scan shift,
because holding ``scan_en`` changes no arc at the ports. ``scan_in`` and
``scan_out`` keep their arcs, and views written with ``scan_en`` at 1 differed
only in the insertion delay of ``clk``, by 0.3 ps. The top therefore times
shift with the same views and a 10 ns ``clk``, at SS for setup and at FF for
hold. ``scan_en`` has no arc.

A view leaves out the following, which the top must supply.

- Paths inside the block. Register to register timing, the macros and the
  crossings between ``clk`` and ``pclk`` were signed off on the flat block.
- The bound of one core period on ``rst_n`` and ``presetn``. The views give
  each reset only a setup arc to its own clock, so the top keeps its own bound.
- Any relation between ``clk`` and ``pclk``. The ``apb_`` arcs and those of
  ``scan_in[8]`` and ``scan_out[8]`` relate to ``pclk``, every other one to
  ``clk``, and the top must treat the two clocks as asynchronous.
- Clock uncertainty, which the top applies itself.
- On-chip variation of the clock-to-output arcs. The setup and hold arcs carry
  the block's 5% derate (10% on the macros), but the output arcs carry none, so
  the top derates the ``lvp`` instance as it derates any cell.
- Port drivers and loads. The views are written without a driving cell, and
  their arcs are tables of input slew and output load.

Every view is written in a session that loads only its own corner, because a
session with the slow corner loaded gives the fast view the slow corner's
clock-to-output.

The views come from the layout tool's timer, while sign-off times the flat
block with OpenSTA. Where two inputs of a gate share a net, the views time
them one by one, as OpenSTA does, and not as switching together. Through the
views, the worst setup and hold slack of every port group agrees with flat
timing of the block within 1.6 ps at every corner on the layout of run pd65
(``make abstract-check``, which allows 2 ps).

Constraints
~~~~~~~~~~~

The constraints in the hand-off are the block's own timing context, one file
for each mode and corner. They serve to time the routed netlist with its
parasitics alone, and they state the port budgets that the core must meet. The
top times the block through its Liberty view against its own constraints. Each
file stands alone and sources nothing.

Each file holds the clocks at the block's ports, the uncertainties, the
external driver (``BUFx4_ASAP7_75t_R``) and the 5 fF loads, the derates, the
case analysis of its mode, the port budgets and the exceptions with their
reasons. The budgets count from the register nearest the mean clock arrival,
at its late arrival for a ``-max`` delay and its early arrival for a ``-min``
delay, as sign-off counts them. Counted from the mean itself, every port slack
would move by about 21 ps at SS. These arrivals were measured on the routed
layout at the file's corner and are written in as numbers, with the register
and the run that measured them on the first lines.

======== ========================== =========================== ==============================================
Corner   ``clk`` early / late (ps)  ``pclk`` early / late (ps)  Register nearest the ``clk`` mean
======== ========================== =========================== ==============================================
SS       258.99 / 301.13            157.15 / 186.44             ``u_counters.g_counter[8].count[17]``
TT       192.79 / 225.41            113.10 / 133.28             ``u_cvu.g_entry[23].u_entry.key[47]``
FF       156.71 / 182.69            88.67 / 103.84              ``u_cvu.g_entry[12].u_entry.key[31]``
======== ========================== =========================== ==============================================

These figures were measured on the layout of run pd65.

Release 1.1
-----------

Release 1.1 adds the stride disable, CTRL bit [2], which stops the predictions
of stride-class hits while it is set (interface specification, CTRL table).
It was made as a functional ECO on the routed layout of release 1.0, run eco4,
so the outline, the ports, their pins and order, and the place of every cell
of release 1.0 are unchanged, and the LEF differs only in its first line. The
views of release 1.1 are kept in ``handoff/release_1.1/`` beside those of
release 1.0, and ``make stride-handoff`` builds them with the stream, netlist
and parasitics in ``build/stride/handoff``.

The ECO added 15 cells and no hold buffer: three scan flops (CTRL bit [2],
bit [5] of the held control word, and its core copy), their reset gates and
enable multiplexers, one gate at the CTRL read data and two gates at the
prediction bit of each slot. The placed cells grew from 53,046 to 53,061.

============ ======================== =========================================================
Chain        Flops (1.0 / 1.1)        Change
============ ======================== =========================================================
0-3, 5-7     1,291 or 1,292           none
4            1,292 / 1,293            ``u_ctrl_sync.stride_disable`` behind
                                      ``u_ctrl_sync.threshold[2]``
8 (``pclk``) 371 / 373                ``u_apb.stride_disable`` behind ``u_apb.cvu_enable``,
                                      ``u_ctrl_sync.held_word[5]`` ahead of
                                      ``u_ctrl_sync.held_word[4]``
============ ======================== =========================================================

The chain report of release 1.1 is rebuilt from its netlist
(``make stride-chains``, ``build/stride/scan_chains.txt``), and the test
program takes the chains' lengths and parity from it.

The clock check on the extracted wires of the ECO layout (run eco4) gives:

====== ====== ============ ========= ============= ========= ==================
Clock  Corner Registers    Mean (ps) Range (ps)    Skew (ps) Port offset (ps)
====== ====== ============ ========= ============= ========= ==================
clk    SS     10,338       280.0     254.9 - 295.0 40.1      25.1
clk    FF     10,338       169.7     154.7 - 178.0 23.3      15.0
pclk   SS     375          171.8     167.3 - 176.7 9.4       4.5
pclk   FF     375          96.3      94.7 - 99.4   4.7       1.6
====== ====== ============ ========= ============= ========= ==================

The three new flops hang on existing clock leaves, so the tree is that of
release 1.0. Every macro clock pin still leads the earliest register that
launches into it, by 10.3 ps or more at FF and 16.5 ps or more at SS.

Lookup latency is unchanged. The workload run of the patched testbench on the
patched RTL (``make stride-own-checks``, run eco4) measured exactly 7 cycles
for every bank 0 to 7 and every slot 0 to 2, with 3.0 predictions and 5.0 CVU
searches a cycle.

The constraints of release 1.1 count the port budgets from these arrivals,
measured on the ECO layout:

======== ========================== =========================== ==============================================
Corner   ``clk`` early / late (ps)  ``pclk`` early / late (ps)  Register nearest the ``clk`` mean
======== ========================== =========================== ==============================================
SS       259.00 / 301.13            157.16 / 186.52             ``u_counters.g_counter[8].count[17]``
TT       192.79 / 225.41            113.14 / 133.31             ``u_cvu.g_entry[23].u_entry.key[47]``
FF       157.08 / 182.33            88.66 / 103.92              ``u_cvu.g_entry[24].u_entry.key[4]``
======== ========================== =========================== ==============================================

Through the views of release 1.1, the worst setup and hold slack of every port
group agrees with flat timing of the ECO layout within 1.53 ps at every corner
and in both modes (``make stride-abstract-check``).

Spare cells
-----------

Release 1.2 carries clusters of spare cells, so that a later fix can be made
in the metal and via layers alone, with the base layers of release 1.2 kept.
The spares were added to the routed layout of release 1.1 in free sites,
moving no cell and changing the wiring of no other net.

Each cluster holds 16 spares, chosen from the cells that the design itself
uses, and one tie-low and one tie-high cell of its own:

=========================== ============ ======================================================
Cell                        In a cluster Use
=========================== ============ ======================================================
``SDFHx1_ASAP7_75t_L``      2            scan flop, the design's own register cell
``INVx1_ASAP7_75t_L``       2            inverter
``INVx2_ASAP7_75t_L``       1            inverter of twice the drive
``BUFx4_ASAP7_75t_L``       1            buffer that drives a wire across a tile
``NAND2x1_ASAP7_75t_L``     2            two-input NAND
``NOR2x1_ASAP7_75t_L``      1            two-input NOR
``AND2x2_ASAP7_75t_L``      1            two-input AND
``OR2x2_ASAP7_75t_L``       1            two-input OR
``XOR2x2_ASAP7_75t_L``      1            two-input XOR
``AO21x1_ASAP7_75t_L``      1            AND-OR, as in the registers' hold terms
``OA21x2_ASAP7_75t_L``      1            OR-AND
``AO32x1_ASAP7_75t_L``      1            AND-OR of 3 and 2, the registers' enable multiplexer
``OAI22x1_ASAP7_75t_L``     1            OR-AND-invert, the registers' reset and load
``TIELOx1_ASAP7_75t_L``     1            tie-low of the cluster
``TIEHIx1_ASAP7_75t_L``     1            tie-high of the cluster
=========================== ============ ======================================================

The scan flop is on the flow's don't-use list only to keep it out of
synthesis, since the scan step swaps it in; no other don't-use cell is a
spare.

Every spare input is tied through its cluster's tie cells, and every output is
left open. The inputs of NOR2, OR2, OA21 and OAI22 go to the tie-high and all
other inputs to the tie-low. A high input turns off the series p-channel
stack of the first four, and a low input the series n-channel stack of NAND2,
AND2, AO21 and AO32. A spare flop's D, SE and SI are tied low,
and its CLK joins the ``clk`` leaf with the sink nearest its cluster. A flop
with its clock tied to a constant would be an unclocked register, which the
sign-off's constraints check fails. Spare flops are on no scan chain. The
chain report, the scan shift check and the floorplan check read the spare map
and count the spare flops apart from the chains.

Instances are named ``spare_cNN_KIND`` (``spare_c07_nand2_1``), and the tie
nets ``spare_cNN_low`` and ``spare_cNN_high``. The spare map,
``handoff/release_1.2/lvp_spares.txt``, gives one line a cell with its
cluster, instance, master, place, orientation and the number of its pins that
have an access point.

Placement
~~~~~~~~~

The clusters are planned from the routed DEF of release 1.1
(``scripts/spare_plan.py``). A grid of 20 um squares starts one cluster in
every square that holds 20 placed cells or more, and one in each of the eight
bank channels between a tile's two macros, since a wire from a row outside
the tile would have to cross a macro. The clusters then move, add and drop
until every placed cell lies within 14.5 um of one, and within 13.5 um over
the centre around the keep-out (x 100 to 190 um, y 30 to 105 um) and the
control and APB logic on the west (x 0 to 40 um, y 44 to 112 um), where the
changes of release 1.1 landed. The 15 um bar is measured from each cell to
the bounding box of its nearest cluster (``scripts/spare_distance.py``).

Each cluster's cells take the free sites nearest its point, within 4 um. The
layout step then moves a spare that its own first-metal and second-metal
shapes would short to held wiring, or that the router finds no way into, to
the nearest free site within 10 um that has neither fault.

How a change takes a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change disconnects the spare's inputs from the tie nets and
joins them, and its output, to the nets of the change, routing only those nets
with every other net held as special wiring, as release 1.2 was routed. The
tie nets stay as they are, less the pins taken. A spare flop used in the
``pclk`` domain has its CLK moved in metal from its ``clk`` leaf to the
nearest ``pclk`` leaf. A spare flop that must be tested is spliced into a
chain behind a flop of the same clock leaf, as the flops of release 1.1 were,
and the map loses its line. Every spare then used leaves the map, and the
chain report is rebuilt from the new netlist.

Release 1.2
-----------

Release 1.2 adds the spare cells above to the routed layout of release 1.1
(run sp1), with the function, RTL and testbench of release 1.1. The outline,
the ports, their pins and order, the place of every cell of release 1.1, and
the wiring of every net but the 130 tie nets and the 52 ``clk`` leaves that
spare flops join, are unchanged. The core copy register
``u_ctrl_sync.stride_disable`` is now its twin of the lower threshold, which
has the same footprint. The LEF holds the same lines as that of release 1.1,
with the two supply pins listed first. The views of release 1.2, and the
spare map, are kept in ``handoff/release_1.2/``, and ``make spare-handoff``
builds them with the stream, netlist and parasitics in
``build/spare/handoff``.

The placed cells grew from 53,061 to 54,231, of which 1,170 are spares and
their tie cells. Utilisation without taps is 52.3%, and the share of the
lower threshold 0.9%.

The chains are those of release 1.1, flop for flop: chains 0 to 7 hold 1,291
to 1,293 flops and chain 8 holds 373. The chain report of release 1.2
(``make spare-chains``) leaves the 130 spare flops out and equals that of
release 1.1 line for line.

The clock check on the extracted wires of the spare layout (run sp1) gives:

====== ====== ============ ========= ============= ========= ==================
Clock  Corner Registers    Mean (ps) Range (ps)    Skew (ps) Port offset (ps)
====== ====== ============ ========= ============= ========= ==================
clk    SS     10,468       280.4     254.9 - 296.2 41.3      25.4
clk    FF     10,468       169.9     154.7 - 184.3 29.6      15.2
pclk   SS     375          171.9     167.3 - 176.7 9.4       4.5
pclk   FF     375          96.3      94.7 - 99.4   4.7       1.6
====== ====== ============ ========= ============= ========= ==================

The 130 spare flops are the ``clk`` tree's only new sinks. Every macro clock
pin still leads the earliest register that launches into it, by 10.3 ps or
more at FF and 16.6 ps or more at SS.

The constraints of release 1.2 count the port budgets from these arrivals,
measured on the spare layout:

======== ========================== =========================== ==============================================
Corner   ``clk`` early / late (ps)  ``pclk`` early / late (ps)  Register nearest the ``clk`` mean
======== ========================== =========================== ==============================================
SS       259.57 / 301.24            157.22 / 186.65             ``u_train.queue_meta[38]``
TT       193.88 / 224.84            113.15 / 133.42             ``u_return.bank_l4[6]``
FF       157.23 / 182.61            88.69 / 103.96              ``u_cvu.g_entry[11].u_entry.key[50]``
======== ========================== =========================== ==============================================

Through the views of release 1.2, the worst setup and hold slack of every port
group agrees with flat timing of the spare layout within 1.53 ps at every
corner and in both modes (``make spare-abstract-check``, in the release target
of commit 8bc252e). The lookup latency on the workload is 7 cycles in every
bank and slot, as in release 1.1. The worst hold at FF is +7.3 ps, on the
``lsu_st_addr`` inputs, against +9.0 ps in release 1.1; the ``lsu`` input group
has 6.93 ps of hold at FF in flat timing, the least of any port group.

Release 1.3
-----------

Release 1.3 adds the counter freeze, CTRL bit [3], to the routed layout of
release 1.2 in metal and vias alone (run fz9). The outline, the ports, their
pins and order, every cell with its master and place, fillers included, and
the ``clk`` tree are those of release 1.2. Two spare flops moved from ``clk``
leaves to ``pclk`` leaves. The views of release 1.3, and its spare map, are
kept in ``handoff/release_1.3/``, and ``make freeze-handoff`` builds them with
the stream, netlist and parasitics in ``build/freeze/handoff``. The spare map
of release 1.3 is that of release 1.2 less the 50 spares taken, 1,120 cells.

The change took these spares, as the plan ``eco/freeze_plan.txt`` gives them:

======= ==================== ======= =========================================================
Cluster Instance             Cell    Function
======= ==================== ======= =========================================================
c19     ``spare_c19_and2``   AND2x2  counter 8 gate, u_cvu.store_valid[1] on net6002
c19     ``spare_c19_flop_1`` SDFHx1  copy of the core copy for freeze branch 9
c19     ``spare_c19_inv_1``  INVx1   freeze inverse of branch 9
c19     ``spare_c19_oa21``   OA21x2  counter 8 gate, u_cvu.store_valid[1] on net2517
c19     ``spare_c19_or2``    OR2x2   counter 8 gate, u_cvu.store_valid[0] on _008181_
c25     ``spare_c25_inv_0``  INVx1   CTRL bit 3 data, first of a pair
c25     ``spare_c25_inv_1``  INVx1   CTRL bit 3 data, second of a pair
c28     ``spare_c28_ao21``   AO21x1  CTRL read of bit 3 blocked
c28     ``spare_c28_ao32``   AO32x1  CTRL bit 3 write and reset
c28     ``spare_c28_flop_0`` SDFHx1  copy of the core copy for freeze branch 2
c28     ``spare_c28_flop_1`` SDFHx1  CTRL bit 3, u_apb.counter_freeze
c28     ``spare_c28_inv_1``  INVx1   CTRL bit 3 value
c28     ``spare_c28_oa21``   OA21x2  counter 9 gate, u_cvu.inserted on _010671_
c28     ``spare_c28_or2``    OR2x2   counter 2 gate, u_lookup.count_lost[0] on _003965_
c29     ``spare_c29_flop_1`` SDFHx1  copy of the core copy for freeze branch 8
c29     ``spare_c29_or2``    OR2x2   counter 7 gate, u_cvu.result_hit[2] on _004230_
c34     ``spare_c34_ao32``   AO32x1  held word bit 6 launch load
c34     ``spare_c34_flop_0`` SDFHx1  copy of the core copy for freeze branch 3
c34     ``spare_c34_oa21``   OA21x2  read data bit 3 product
c34     ``spare_c34_or2``    OR2x2   counter 3 gate, u_train.count_written[0] on _003967_
c36     ``spare_c36_ao21``   AO21x1  counter 1 gate, u_return.count_predictions[0] on _003963_
c36     ``spare_c36_ao32``   AO32x1  counter 2 gate, u_lookup.count_lost[1] on _003966_
c36     ``spare_c36_flop_0`` SDFHx1  held word bit 6, u_ctrl_sync.held_word[6]
c36     ``spare_c36_flop_1`` SDFHx1  copy of the core copy for freeze branch 0
c36     ``spare_c36_inv_1``  INVx1   held word bit 6 value
c36     ``spare_c36_oa21``   OA21x2  counter 0 gate, u_lookup.count_lookups[1] on _003962_
c36     ``spare_c36_or2``    OR2x2   counter 0 gate, u_lookup.count_lookups[0] on _003961_
c38     ``spare_c38_ao21``   AO21x1  counter 6 gate, u_cvu.result_valid[0] on _004183_
c38     ``spare_c38_flop_1`` SDFHx1  copy of the core copy for freeze branch 5
c38     ``spare_c38_oa21``   OA21x2  counter 7 gate, u_cvu.result_hit[1] on _004229_
c38     ``spare_c38_or2``    OR2x2   counter 7 gate, u_cvu.result_hit[0] on _004228_
c40     ``spare_c40_ao21``   AO21x1  hold term of the copies
c40     ``spare_c40_flop_0`` SDFHx1  copy of the core copy for freeze branch 4
c40     ``spare_c40_flop_1`` SDFHx1  snapshot take, u_ctrl_sync.snapshot_take
c40     ``spare_c40_inv_1``  INVx1   snapshot take, enable
c40     ``spare_c40_oa21``   OA21x2  counter 5 gate, u_train.count_dropped[0] on _003971_
c40     ``spare_c40_or2``    OR2x2   counter 3 gate, u_train.count_written[1] on _003968_
c41     ``spare_c41_flop_1`` SDFHx1  copy of the core copy for freeze branch 6
c41     ``spare_c41_or2``    OR2x2   counter 6 gate, u_cvu.result_valid[1] on _004184_
c44     ``spare_c44_ao21``   AO21x1  counter 4 gate, u_train.count_merged[1] on _003970_
c44     ``spare_c44_ao32``   AO32x1  counter 5 gate, u_train.count_dropped[1] on _003972_
c44     ``spare_c44_buf``    BUFx4   capture of the far copies
c44     ``spare_c44_flop_0`` SDFHx1  core copy, u_ctrl_sync.counter_freeze
c44     ``spare_c44_flop_1`` SDFHx1  copy of the core copy for freeze branch 1
c44     ``spare_c44_oa21``   OA21x2  counter 4 gate, u_train.count_merged[0] on _003969_
c44     ``spare_c44_oai22``  OAI22x1 core copy capture and reset
c44     ``spare_c44_or2``    OR2x2   counter 1 gate, u_return.count_predictions[1] on _003964_
c46     ``spare_c46_flop_0`` SDFHx1  copy of the core copy for freeze branch 7
c46     ``spare_c46_or2``    OR2x2   counter 6 gate, u_cvu.result_valid[2] on _004185_
c55     ``spare_c55_oa21``   OA21x2  capture of the copies, the complement of the core copy's
======= ==================== ======= =========================================================

Only metal and via layers differ from the stream of release 1.2: M2 to M7 and
V1 to V6 (``make freeze-layers``). M1, V0, M8, M9 and every base layer are
unchanged.

The chains are those of release 1.2 with 14 flops stitched in, each behind a
flop of its own leaf. Chains 0 to 7 hold 1,291 to 1,297 flops and chain 8,
on ``pclk``, holds 375 (``make freeze-chains``).

The clock check on the extracted wires of the layout of run fz9 gives:

====== ====== ============ ========= ============= ========= ==================
Clock  Corner Registers    Mean (ps) Range (ps)    Skew (ps) Port offset (ps)
====== ====== ============ ========= ============= ========= ==================
clk    SS     10,466       280.4     254.9 - 296.2 41.3      25.4
clk    FF     10,466       169.9     154.7 - 184.3 29.6      15.2
pclk   SS     377          172.0     167.4 - 177.1 9.7       4.6
pclk   FF     377          96.4      94.7 - 99.6   4.9       1.6
====== ====== ============ ========= ============= ========= ==================

The registers count the spare flops that remain on ``clk`` leaves. Every macro
clock pin still leads the earliest register that launches into it, by 10.3 ps
or more at FF and 16.5 ps or more at SS.

The constraints of release 1.3 count the port budgets from these arrivals,
measured on the layout of run fz9:

======== ========================== =========================== ==============================================
Corner   ``clk`` early / late (ps)  ``pclk`` early / late (ps)  Register nearest the ``clk`` mean
======== ========================== =========================== ==============================================
SS       259.20 / 301.66            157.38 / 186.78             ``u_train.queue_value[155]``
TT       193.25 / 225.51            113.28 / 133.50             ``u_cvu.g_entry[15].u_entry.key[27]``
FF       157.02 / 182.85            88.78 / 104.05              ``u_cvu.g_entry[17].u_entry.key[14]``
======== ========================== =========================== ==============================================

Through the views of release 1.3, the worst setup and hold slack of every port
group agrees with flat timing of the layout of run fz9 within 1.50 ps at every
corner and in both modes (``make freeze-abstract-check``, in the release target of commit 9727016). The
lookup latency on the workload is 7 cycles in every bank and slot, as in
release 1.2.

Software that reads the counters as one set writes CTRL with bit [3] set,
waits for the write to complete, reads the ten counters, and writes CTRL with
bit [3] clear. Events whose count edges fall while the counters are frozen are
not counted later, so a set of counters read this way lacks the events of the
frozen interval.

Release 2.0
-----------

Release 2.0 is the block for the 1.0 GHz grade of the core, laid out anew
from the RTL of release 1.3 (run gr2). It drops into the slot of the 900 MHz
block unchanged: the LEF of release 2.0 holds the same lines as that of
release 1.3, pins and supply pins included, so only the views differ. The
views of release 2.0, and its spare map, are kept in ``handoff/release_2.0/``,
and ``make grade-handoff`` builds them with the stream, netlist and
parasitics in ``build/grade/handoff``. The top is timed with the views of the
grade and the constraints of ``handoff/release_2.0/constraints``, whose
``clk`` period is 1,000 ps in ``func``. The crossings between ``clk`` and
``pclk`` and the reset bounds are one core period, 1.000 ns.

Port timing at 1.0 GHz, worst slack of each port group in flat timing of the
layout of run gr2 with the grade's constraints (``build/grade/handoff/flat``):

======== ============ ============== ============== ==============
Group    Budget       Setup SS (ps)  Hold SS (ps)   Hold FF (ps)
======== ============ ============== ============== ==============
``disp`` 445 ps in    +295.1         +48.9          +17.5
``wb``   555 ps in    +186.5         +41.7          +13.8
``lsu``  600 ps in    +136.4         +45.1          +15.3
``ren``  500 ps out   +285.2         +100.3         +47.1
``apb``  5 ns in      +4,263.1       +43.4          +12.4
``apb``  5 ns out     +4,779.6       +107.6         +53.7
``scan`` 500 ps in    +223.8         +34.5          +9.6
``scan`` 500 ps out   +299.4         +88.9          +42.6
======== ============ ============== ============== ==============

The clock check on the extracted wires of the layout of run gr2 gives:

====== ====== ============ ========= ============= ========= ==================
Clock  Corner Registers    Mean (ps) Range (ps)    Skew (ps) Port offset (ps)
====== ====== ============ ========= ============= ========= ==================
clk    SS     10,470       290.1     269.7 - 302.4 32.7      20.2
clk    FF     10,470       175.2     162.5 - 191.3 28.8      12.5
pclk   SS     377          154.7     150.2 - 158.7 8.5       3.5
pclk   FF     377          86.3      84.7 - 90.9   6.2       4.0
====== ====== ============ ========= ============= ========= ==================

The registers count the 130 spare flops, which sit on ungated ``clk`` leaves.
Every macro clock pin leads the earliest register that launches into it, by
6.7 ps or more at FF and 30.1 ps or more at SS. The constraints of release 2.0
count the port budgets from these arrivals:

======== ========================== =========================== ==============================================
Corner   ``clk`` early / late (ps)  ``pclk`` early / late (ps)  Register nearest the ``clk`` mean
======== ========================== =========================== ==============================================
SS       266.94 / 313.06            141.06 / 168.35             ``u_bank7.u_entry3.meta[26]``
TT       199.06 / 232.25            101.28 / 120.13             ``u_bank1.u_entry2.value[36]``
FF       162.51 / 187.75            79.23 / 93.43               ``u_bank5.request_row[4]``
======== ========================== =========================== ==============================================

Through the views of release 2.0, the worst setup and hold slack of every port
group agrees with flat timing of the layout of run gr2 within 1.02 ps at every
corner and in both modes (``make grade-abstract-check``).

On the testbench's workload at 1.0 GHz, sign-off run so22 gives 38.07 mW
for the block, 25.35 mW of it in the 16 macros (their Liberty power with
0.7 mW added to each value macro and 0.1 mW to each metadata macro, so that
each carries at least the 1.67 and 1.0 mW of the specification), 3.41 mW in
the clock network and 2.16 mW of leakage. The static drop from the bump feed
points of the integration notes is 1.56% on VDD and 2.55% on VSS, against the
3% limit; release 1.3 had 1.61% and 1.48% at its lower load. The grid is
that of release 1.3, unchanged.

The chains are stitched anew: chains 0 to 7 hold 1,292 or 1,293 flops and
chain 8, on ``pclk``, holds 375 (``make grade-chains``). The 1,170 spare cells
stand in 65 clusters of the kinds of release 1.2, 57 on a grid over the logic
and one in each bank channel, with their inputs tied and their flops on 49
ungated ``clk`` leaves, on no chain; no placed cell is farther than 13.6 um
from a cluster (``make grade-distance``). Their map, with the access point of
every pin, is ``handoff/release_2.0/lvp_spares.txt``. The spares of release 2.0
are placed before routing and are not those of release 1.3, so a change of
release 1.3 in metal is planned again for release 2.0 from its own map.

Releases 1.4 and 2.1
--------------------

Releases 1.4 (900 MHz) and 2.1 (1.0 GHz) are one layout, run rs4, laid out
for a 1,000 ps core clock from the RTL of release 1.3 with the reset and
control loop mends. Both drop into the slot of release 1.3 unchanged: their
LEF holds the pins and supply pins of release 1.3, and the two LEFs are the
same file. Each product has its own timing views and constraints, in
``handoff/release_1.4/`` (``clk`` at 1,111 ps, ``make grade-handoff-900``)
and ``handoff/release_2.1/`` (1,000 ps, ``make grade-handoff``), with the
same spare map. The crossings between ``clk`` and ``pclk`` and the reset
bounds are one core period of each product.

The resets change for the core. Each reset must be held low for at least two
periods of its own clock, with that clock running, to be seen for certain.
The block then resets every flop of the domain at the second edge after the
one that samples the reset low (EA+2 for ``rst_n``, PA+2 for ``presetn``), and
its outputs are 0 from that edge; the two edges before it still take requests
and give results. A CTRL or THRESHOLD write while the APB side sees the core
in reset completes within eight ``pclk`` cycles, where release 1.3 completed
it without wait states. After an APB reset the control loop launches again
only once the core side has answered a flush, which needs ``clk`` to run, so
CTRL and THRESHOLD writes and counter reads taken after the reset wait for
``clk`` as they do while it is stopped. The release of each reset is timed as
before.

Port timing, worst slack of each port group in flat timing of layout rs4
with each product's constraints (``build/grade/handoff_900/flat`` and
``build/grade/handoff/flat``):

======== ============ ======================== ============== ==============
Group    Budget       Setup SS, 1.4 / 2.1 (ps) Hold SS (ps)   Hold FF (ps)
======== ============ ======================== ============== ==============
``disp`` 445 ps in    +404.5 / +293.5          +55.6          +19.4
``wb``   555 ps in    +279.0 / +168.0          +52.0          +18.4
``lsu``  600 ps in    +239.6 / +128.6          +51.2          +19.3
``ren``  500 ps out   +380.6 / +269.6          +101.3         +48.6
``apb``  5 ns in      +4,174.2 / +4,174.2      +54.4          +18.2
``apb``  5 ns out     +4,806.5 / +4,806.5      +88.1          +43.6
``scan`` half period  +295.6 / +240.1          +33.0          +8.4
         in
``scan`` half period  +335.4 / +279.9          +76.7          +37.4
         out
======== ============ ======================== ============== ==============

The clock check on the extracted wires of layout rs4 gives (``make
grade-clock-check``, in the release target):

====== ====== ============ ========= ============= ========= ==================
Clock  Corner Registers    Mean (ps) Range (ps)    Skew (ps) Port offset (ps)
====== ====== ============ ========= ============= ========= ==================
clk    SS     10,482       292.2     277.9 - 305.0 27.1      14.0
clk    FF     10,482       175.8     166.2 - 184.8 18.6      7.8
pclk   SS     380          149.0     129.2 - 161.8 32.6      18.8
pclk   FF     380          83.1      73.2 - 92.6   19.4      8.9
====== ====== ============ ========= ============= ========= ==================

Every macro clock pin leads the earliest register that launches into it, by
15.7 ps or more at FF and 36.8 ps or more at SS. Through the views of either
product, the worst setup and hold slack of every port group agrees with flat
timing of rs4 within 0.61 ps at every corner and in both modes.

On the testbench's workload, release runs so37 and so39 give 35.24 mW at
900 MHz and 38.27 mW at 1.0 GHz, with the macro power of each product's
specification added as for releases 1.3 and 2.0. The static drop from the
bump feed points is VDD 1.45% and VSS 1.84% at 900 MHz, and VDD 1.55% and
VSS 2.03% at 1.0 GHz, against the 3% limit. The grid is that of release 1.3.

The chains hold all 10,726 flops, the four reset synchroniser flops among
them: chains 0 to 7 hold 1,293 or 1,294 flops and chain 8, on ``pclk``, holds
380 (``make grade-chains``). The 1,224 spare cells stand in 68 clusters of the
kinds of release 1.2, with their inputs tied and their flops on no chain; no
placed cell is farther than 14.0 um from a cluster. Their map is
``lvp_spares.txt`` of each release folder. No cell stands in the 20 rows south
of the monitor keep-out, whose rows have no M9 strap over them, nor in the two
rows above it.
