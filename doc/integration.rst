Integration notes
=================

Denpasar-LVP is handed to core integration as one hardened block, ``lvp``,
with its GDS, netlist, constraints, LEF and timing views. This note gives what
the core's floorplan, power grid and clocking must know about it. The ports,
registers and ordering rules are in the interface specification.

Outline and pins
----------------

The outline is fixed at RTL freeze. The die is 219.024 x 157.680 um and the
core 214.704 x 153.360 um, inset by 2.16 um on every side, a 1.4:1 rectangle
with its long side east-west. The core is sized for 53% utilisation from the
routed cell area of sign-off run so2 (see the records in ``runs/``). The
monitor keep-out is the square from (133.296, 54.840) to (157.296, 78.840) um in
die coordinates. Its centre lies two thirds of the core width from the west
edge of the core and its top edge on the core's horizontal midline.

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

Signals use M1 to M7. The block's power grid ends on M9, and the core's grid
connects to it there. The area over the monitor keep-out holds no cell, wire
or supply shape of the block on any layer.

Macro positions
---------------

Each bank is a tile of a value macro (``fakeram_256x64``, mirrored about
the y axis so that its pins face east) and a metadata macro
(``fakeram7_256x34``, unmirrored, pins west), with a 12 um channel between
them. The table gives the lower left corner of each macro in die coordinates,
as placed by the floorplan script.

====== ================================= ==================================
Bank   Value macro, MY (um)              Metadata macro, R0 (um)
====== ================================= ==================================
0      (2.160, 113.424)                  (30.880, 113.424)
1      (2.160, 2.160)                    (30.880, 2.160)
2      (40.284, 105.840)                 (69.004, 105.840)
3      (40.284, 57.792)                  (69.004, 57.792)
4      (40.284, 9.744)                   (69.004, 9.744)
5      (179.172, 105.840)                (207.892, 105.840)
6      (179.172, 57.792)                 (207.892, 57.792)
7      (179.172, 9.744)                  (207.892, 9.744)
====== ================================= ==================================

Banks 0 and 1 stand at the corners of the west outer column, and the window
between them holds the west pins and the APB logic. Banks 2 to 4 form the west
inner column and banks 5 to 7 the east column, 48.048 um apart in y.

Power
-----

The block has one supply, VDD, and one ground, VSS, both on an M8 and M9 mesh
inside the block. The core's bumps feed the M9 straps directly. Each rail has
a bump every 50 um in x and in y. The first VDD bump lies 25 um from the die's
lower left corner in x and in y, and the VSS bumps are offset from the VDD
bumps by 25 um in both directions, so the die of the RTL freeze sits under 12
bumps of each rail. The static drop of the block is judged
with feed points at those bumps, on the nearest M9 strap of each net.

Clocks and resets
-----------------

``clk`` is the core clock, 1.111 ns in functional mode and 10 ns in scan shift.
``pclk`` is the 10 ns APB clock, asynchronous to ``clk``. Both are taken at
the west edge by a clock tree inside the block. The core must not assume any
phase between them.

``rst_n`` and ``presetn`` assert asynchronously and are released inside the
block through two-flop synchronisers. After ``rst_n`` rises, let E0 be the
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

These figures come from the workload run of the testbench at commit 77f963f,
in which every bank and slot measured exactly 7 cycles, and the project's
latency check reads them from that run's output.

Scan
----

Nine chains are stitched by location: chains 0 to 7 on ``clk`` and chain 8 on
``pclk``, from ``scan_in[k]`` to ``scan_out[k]``. Shift runs with
``scan_en`` at 1 and both clocks at 10 ns. The chains invert the data of
flops whose scan cell has only an inverting output, so the test program takes
each chain's parity from the chain report.

In the layout of the RTL freeze, chains 0 to 7 hold 1,291 or 1,292 flops each
and chain 8 holds 371. The four reset synchroniser flops are not on a chain.

Hand-off views
--------------

``make handoff`` builds the hand-off views under ``build/handoff/``: the GDS,
the routed netlist, the parasitics of each corner, the constraints of each mode,
the abstract LEF and a Liberty timing view of each corner.
