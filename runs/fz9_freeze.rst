Runs fz1 to fz9: the counter freeze in metal on release 1.2
===========================================================

The counter freeze of release 1.3 was made by ``make freeze-eco`` on
``build/spare/lvp.def``, the routed layout of release 1.2 (run sp1), rebuilt
in the project's build folder, which came out byte for byte as release 1.2's
record gives it after the held-wiring code of ``flow/spare_route.tcl`` moved
into ``flow/held_route.tcl``. ``scripts/freeze_plan.py`` reads that DEF, the
spare map of release 1.2 and the worst setup slack of each counter on that
layout (``flow/counter_slack.tcl``), and writes the plan, committed as
``eco/freeze_plan.txt``. ``flow/freeze_route.tcl`` moves every planned pin from
the net the plan names to its new net in a scratch copy read from the DEF,
holds every other net as special wiring and routes the planned nets.
``scripts/splice_def.py`` puts their wiring into the DEF of release 1.2,
``flow/freeze_finish.tcl`` times both corners on extracted wires and writes the
database, and ``scripts/freeze_check.py`` compares the result with release 1.2,
fillers included. Each run used 8 threads on 2026-12-21 and took about four
minutes from the plan to the stream.

Every run routed its planned nets with no marker and no pin without access,
and every run's check found no cell added, removed, moved or resized and
exactly the planned nets changed. They differ in how the freeze reaches the
22 event gates.

===== ============================================ ====== ===== ========== ========= ==========================
Run   Freeze distribution                          Spares Nets  Setup, SS  Hold, FF  Worst end
===== ============================================ ====== ===== ========== ========= ==========================
fz1   core copy, inverter, five buffers in a chain  39     96    -26.2 ps   -4.8 ps   counter 0; CTRL bit 3 D
fz2   as fz1, near gates from the inverter,         40     97    -27.7 ps   +8.9 ps   counters 6 and 8
      data bit through an inverter pair
fz3   far branches from a trunk buffer, each by     40     96    +28.5 ps   +8.9 ps   counter 0
      its own wire
fz4   a copy of the core copy for each branch of    50     122   +78.8 ps   +8.9 ps   counter 0
      up to four gates, with an inverter
fz5   copies hold the inverse, so their output is   46     121   +91.2 ps   +8.9 ps   counter 4, AO32 as an OR
      the freeze; gates placed before branches
fz6   as fz5, AO32 counted 15 um farther            47     127   +84.9 ps   +8.9 ps   counters 2 and 4, far spares
fz7   gates of the tightest counters choose first   48     131   +92.4 ps   +8.9 ps   counter 2, copy 22 um away
fz8   copies take their flops before the            48     131   +98.7 ps   +8.9 ps   counter 0
      registers of the APB side
fz9   as fz8, with the snapshot take                50     135   +97.8 ps   +8.9 ps   counter 0
===== ============================================ ====== ===== ========== ========= ==========================

The slacks are the layout step's own, over the whole block. Release 1.2 had
+115.1 ps of setup at SS in sign-off (so17), and the record allows 22.2 ps
below it. The counters' longest paths start at their event inputs: an event
enters the first full adder of a 32-bit carry chain that takes some 750 ps at
SS, and release 1.2 left 145.7 to 231.6 ps on the ten counters
(``build/freeze/counter_slack.txt``). In fz1 the freeze came from the core copy
through an inverter and a chain of branch buffers, and reached the gate of
counter 0 at 546 ps, 166 ps after the event, which missed by 26.2 ps. Trunk and
branch buffers (fz3) met timing but left 28.5 ps. A copy of the core copy near
each branch brought the freeze within one gate of its events (fz4), and copies
that hold the inverse dropped that gate too (fz5). The rest was the choice of
spares: an AO32 used as an OR is some 30 ps slower than an OR2, and the
counters with the least slack in release 1.2 now choose their spares first.
In fz8 the worst end is counter 0 at +98.7 ps: its freeze leaves the copy's QN
at 377 ps and its gate at 441 ps, and the extra 66 ps over release 1.2 are the
gate itself and the wire to it.

The data bit of CTRL bit 3 had no input buffer, since release 1.2 did not read
``apb_pwdata[3]``. Straight from the port to its AO32 it missed hold at FF by
4.8 ps (fz1), so from fz2 on it passes an inverter pair in the cluster nearest
the pin.

fz9 adds the snapshot take. The patched testbench's run ``freeze_reset_read``
failed on the RTL of fz8 in 4 of 8 core resets: when the round that first
carries a freeze after a core reset also serves a counter read, the snapshot,
taken at the same edge as the core copy changes, lacked the events counted at
that edge, and the first read came back short of the second. The RTL patch now
takes the snapshot one edge after the capture, by a register of the capture on
the enable of the snapshot's clock gate, and the plan takes a spare flop and
an inverter for it. fz9 is the layout of release 1.3.

Plan of fz9 (``eco/freeze_plan.txt``, ``build/freeze/plan_summary.txt``)::

    spares taken: 50 (14 flops)
    gated nets: 22 (21 inverted, 1 true) for 21 event bits
    freeze branches: 10
    pins connected: 228
    nets changed: 135 (50 new, 22 tie, 4 clock leaves)
    inputs moved between tie nets: 11

The 14 flops are CTRL bit 3 and held word bit 6 on ``pclk`` leaves, the core
copy, the snapshot take and ten copies of the core copy on their own ``clk``
leaves. The two ``pclk`` flops move from ``clknet_leaf_26_clk`` and
``clknet_leaf_24_clk`` to ``clknet_leaf_4_pclk`` and ``clknet_leaf_6_pclk``,
both reached from ``pclk`` through buffers only. Each flop is stitched behind a
flop of its own leaf whose scan output went straight to another flop of the
leaf. The store slot 1 event of counter 8 enters the counter in both
polarities behind an inverter pair that 121 CVU registers share, so it takes
two gates, an OR on the inverted net and an AND on the true one.

Layout step of fz9 (``build/freeze/freeze_route.log``,
``build/freeze/freeze_finish.log``)::

    [INFO FLW-1050] 228 pins connected as planned, 50 nets created.
    [INFO FLW-1051] 55164 nets held as special wiring, 1391429 shapes; 135 nets to route.
    [INFO FLW-1052] The 135 planned nets routed with no marker.
    [INFO FLW-1053] Worst slew at a load of a new net: 189.1 ps.
    [INFO FLW-1054] freeze slow setup worst     97.8 ps, 0 failing ends
    [INFO FLW-1054] freeze fast hold  worst      8.9 ps, 0 failing ends
    cells added: 0, removed: 0, moved: 0, resized: 0
    nets changed: 135 of 135 planned
    freeze check PASS: every cell of the start layout, fillers included, is where it was with the same master, and exactly the planned nets changed

Worst setup slack at SS into each counter, release 1.2 against fz9 (ps):

======= ============ =====
Counter Release 1.2  fz9
======= ============ =====
0       145.7        97.8
1       153.1        118.9
2       164.4        118.7
3       179.3        112.4
4       170.5        100.7
5       202.1        126.3
6       231.6        147.8
7       222.8        169.5
8       207.0        147.0
9       191.7        158.9
======= ============ =====

The stream comparison of releases 1.2 and 1.3 (``make freeze-layers``) finds
M2 to M7 and V1 to V6 changed and every other layer, M1, V0 and the base
layers among them, unchanged.

Sign-off run so18, on the working tree that became 546e2e0 (before the
views were committed), passed 30 checks and failed two: ``rebuilt``, since
``handoff/release_1.3`` did not yet exist, and ``record``, since
``runs/signoff.csv`` had no row of ``lvp_freeze`` yet. Both passed in the
release runs so19 and so20, whose figures equal those of so18: setup
+105.8 ps at SS, hold +7.2 ps at FF, 35.31 mW, drop 1.61% on VDD and 1.48% on
VSS, 0 cells added, removed, moved or resized and 135 nets rerouted.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 607 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 1063 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 90 s
   SIGNOFF FAIL lvp_freeze (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

Not checked in these runs: the freeze overtaking the disabled word after
``presetn`` (design review, finding SF3), which no testbench run writes.
