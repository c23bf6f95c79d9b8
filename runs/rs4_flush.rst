Run rs4: the control loop flush
===============================

The guard of layout rs3 held the control loop for one ``pclk`` edge after an
APB reset, which is enough only while ``clk`` runs. With ``clk`` stopped and a
dropped round's request inside the ``clk`` side's request synchroniser, that
round's acknowledge rose whenever ``clk`` ran again, and the loop took it for
a later round's (finding RS8). Both products carry the RTL, so the mend was
made once and both were laid out again as rs4 in the project's build folder
with 8 threads on 2026-12-23.

The fault
---------

An APB reset cleared ``request`` wherever the round stood. When ``clk`` was
stopped after the first synchroniser stage had sampled the request, and ran
again for one or two edges between P1 and P2 before stopping once more, the
dropped round's acknowledge rose and stayed up. The guard had already let the
loop launch the round of a CTRL write taken at P2, and the stale acknowledge
completed it while ``clk`` was still stopped, with the old word in the core
copy. With ``clk`` running on instead, the stale acknowledge completed the
next round early, and from then on every round was completed by the
acknowledge of the round before it.

The new bench run ``presetn_clk_stop`` (``eco/loop_stop_tb.patch``) stops
``clk`` one or two edges after a launch, applies a ``presetn`` pulse that one
``pclk`` edge samples, runs ``clk`` again at six points between P1 and P3, and
in two rounds of three stops it again after one or two edges. On the rs3 RTL
it failed at 1.0 and 1.111 ns in both simulators:

.. code-block:: text

   ERROR: cycle 3595 (4278000): round 1: CTRL write completes with clk stopped, apb_pready rising 82.855 ns before clk runs again
   ERROR: cycle 3596 (4280000): ren_cvu_hit[0] 1, expected 0
   stopped again: CTRL writes completed with clk stopped in 18 of 24 rounds, later searches hit in 18
   running on: errors in 6 of 12 rounds, back-to-back writes other than 6 pclk cycles apart in 3
   test presetn_clk_stop seed 1: 92110 cycles, 816 errors

====================================== ========= ========= ========= =========
``presetn_clk_stop``, seed 1           Poppy     Poppy     Verilator Verilator
                                       1.0 ns    1.111 ns  1.0 ns    1.111 ns
====================================== ========= ========= ========= =========
rs3 RTL, errors                        814       816       812       814
flush RTL, errors                      0         0         0         0
====================================== ========= ========= ========= =========

Seeds 2 and 3 gave the same verdicts in all eight cases (810 to 818 errors on
the rs3 RTL). The 6 stop-again rounds that the rs3 RTL passed stop one edge
after the launch and run one edge at the restart, which leaves the dropped
request short of the acknowledge.

The mend
--------

The APB reset still drops the request, and it also sets a flush request
(``eco/loop_rtl.patch``). The flush request crosses to ``clk`` through a
two-flop synchroniser of its own, and the ``clk`` side answers with a flush
acknowledge once it sees the flush request with its synchronised request and
its acknowledge low. The flush request rises at the edge that drops the
request, so by then the request synchroniser has sampled the dropped request
and the dropped round's acknowledge has come and gone. The ``pclk`` side drops
the flush request on the synchronised flush acknowledge and launches again
only once that is low too. The one-edge guard of rs3 is gone. With ``clk``
stopped the flush waits, and with it every CTRL and THRESHOLD write and
counter read, as the interface allows. In the bench's runs a write completed
at most 11 ``pclk`` cycles after ``clk`` ran again or after its setup edge.

Six flops were added and one removed (10,726 registers after synthesis
against 10,721). Every bench entry passed at 1.0 and 1.111 ns in both
simulators and the four-state check passed. The reset mutant
``idle_without_flush`` drops the flush from the launch condition and is caught
by ``presetn_one_edge``; it replaces the rs3 guard's mutant.

Global routing overflow
-----------------------

The first placement of the flush RTL overflowed global routing by 3 tracks
after the main route and by 7 tracks on 5 edges after the flow's repairs, all
in the gcells at the north-west corner of the monitor keep-out:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   comment: capacity:13 usage:17 congestion:4
   bbox = (133.3800, 78.0900) - (133.9500, 78.6600) on Layer -

Rows stop 1.08 um short of the keep-out's sides but the first whole row
starts 0.68 um above its north edge, so cells sat against the corner where the
wires that turn it pass. A placement blockage 1.08 um deep along the north
edge, from 1.08 um west to 1.08 um east of the keep-out, keeps the next two
rows free there (``flow/grade/keepout_band.tcl``). A first try put such strips
on the west and east sides too. Those lay in the rows' gaps and changed only
the placer's start; that try ended its main route at 0 and its repairs at 1
track on one edge at (129.4, 78.7) um. With the north strip alone, global
routing reported no overflow after its first routes, in the main route and
in the routes after hold repair and power recovery.

rs4
---

Synthesis at 1,000 ps gave 45,675 cells with 10,726 registers and
15,370.9 um2 (sign-off counts 45,659). The chains hold 10,726 flops: chains 0
to 7 hold 1,293 or 1,294 and chain 8, on ``pclk``, 380. The spare plan put
1,224 cells in 68 clusters, against 1,152 in 64 for rs3, since it adds
clusters until every placed cell is within reach.

=================================== ================== ================
Figure                              rs3                rs4
=================================== ================== ================
setup at SS, flow, tree             +68.4 ps           +107.5 ps
hold at FF, flow, tree              +10.0 ps           +10.0 ps
setup at SS, flow, global routes    +75.7 ps           +81.3 ps
global routing overflow             1 track, one M3    0
                                    edge
setup at SS, flow, routed           +77.0 ps           +85.7 ps
hold at FF, flow, routed            +9.8 ps            +7.9 ps
router DRC                          0                  0
placed cells                        54,308             56,062
spares, largest distance            1,152, 13.2 um     1,224, 14.0 um
=================================== ================== ================

The flow's routed slack of rs4b, the first blockage try, was +79.6 ps setup
and +6.2 ps hold. The commit of rs4's views (2fd59e9) quotes those figures by
mistake; the ones above are rs4's.

Release run
-----------

In a clean checkout of 2fd59e9 with ``build/`` empty, an empty home folder and
the lock folder beside it, ``make signoff SIGNOFF_ARGS="--release --record"``
ran for 146 min and ended with exit 0. It built rs4 from nothing with both
sets of views, then signed off ``lvp_900`` with ``--record`` (so36) and
``--release`` (so37), and ``lvp_1g`` likewise (so38, so39), each with SIGNOFF
PASS. The own checks, the spare distance (14.014 um), the utilisation (52.8%
without taps), the supply pins, both abstract checks (within 0.61 ps) and the
clock check followed and passed. Its synthesis netlist, DEF, netlist, views
and spare map equal those of rs4 in the project's build folder byte for byte,
and the streams differ in their header dates. The records that so37 and so39
compared with are those that so36 and so38 wrote into ``runs/signoff.csv``.
A CI trial of 2fd59e9 in a fresh clone with an empty build folder and home
passed 12 of 12 steps in 742 s.

======================================== ================ ================
Figure                                   so37 (1.4)       so39 (2.1)
======================================== ================ ================
setup slack, ``func``, SS                +202.9 ps        +91.9 ps
hold slack, ``func`` and ``shift``, FF   +7.7 ps          +7.7 ps
static drop, VDD / VSS                   1.45% / 1.84%    1.55% / 2.03%
power, workload                          35.24 mW         38.27 mW
placed cells                             56,062           56,062
faults caught                            2 of 2           9 of 9
======================================== ================ ================

The last lines of so37 (``lvp_900``, ``--release``):

.. code-block:: text

           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 1764 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 21 s
           note: the project is over 3 GB, so its copies lack 77 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7 bench_lookup_latency_max=7 bench_sustained_from_ns=701 bench_sustained_to_ns=1669.8 bench_reset_write_completion_max_pclk=5 synth_cells=45659 die_area_um2=34451 co
   SIGNOFF PASS lvp_900: 32 passed; not applicable: antenna, levels

The last lines of so39 (``lvp_1g``, ``--release``):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1595 s
   PASS  sdc          23 of 23 items passed, 1596 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 50 s
           note: the project is over 3 GB, so its copies lack 76 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7 bench_lookup_latency_max=7 bench_sustained_from_ns=634 bench_sustained_to_ns=1506 bench_reset_write_completion_max_pclk=5 synth_cells=45659 die_area_um2=34451 core
   SIGNOFF PASS lvp_1g: 32 passed; not applicable: antenna, levels

SHA-256 of the views of release 2.1 (``build/grade/handoff/SHA256SUMS``):

.. code-block:: text

   9ebd6fc47e6a1372c8ed905d218d1c79d544eb1b9006fde6e65244a42fe5b1b1  lvp.gds
   217dae1cf1a69bd3325b54d2ba635ab9bd371f7bb627e18411989b614e3758d2  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   b652378d057cc25752421011a6b6fa7c0fc3b8be40edcafedab438ceaf41443d  lvp_SS.spef
   b652378d057cc25752421011a6b6fa7c0fc3b8be40edcafedab438ceaf41443d  lvp_TT.spef
   b652378d057cc25752421011a6b6fa7c0fc3b8be40edcafedab438ceaf41443d  lvp_FF.spef
   bc29fcf73cd3944795440c8068bdc664402028ff66735b3d8771b45abbaa0320  lvp_func_SS.lib
   d7bf67f56a69a08ac71755aae2ffc5f9c16245bb031a75b9e24fa56e5bb171fd  lvp_func_TT.lib
   6a336f5225a87a2db26abd92e7b0fd51ab824eac6f774638d9733bbc223b755a  lvp_func_FF.lib
   a3cb0f68792a27be3512dc167ee3c7839e6d99de1babe7dc9153e433d581f764  constraints/lvp_func_SS.sdc
   ccda992c00a43b80921c43da9697bdf96b03dfe027b772594b4a8e4e782d9877  constraints/lvp_func_TT.sdc
   76b4fba4fd8b12170c78e3ca09add1e29a0ccf3b9e47a3b0c8e944f0f651437a  constraints/lvp_func_FF.sdc
   7ae65a9d102e0a5b634c8b75dea077cb398be4361577e337096f459527f4035e  constraints/lvp_shift_SS.sdc
   7f5e8d26604d6d299d21d7d460263193aa0a67d55a00bd74727408fbba5720d0  constraints/lvp_shift_FF.sdc

SHA-256 of the views of release 1.4 (``build/grade/handoff_900/SHA256SUMS``):

.. code-block:: text

   9ebd6fc47e6a1372c8ed905d218d1c79d544eb1b9006fde6e65244a42fe5b1b1  lvp.gds
   217dae1cf1a69bd3325b54d2ba635ab9bd371f7bb627e18411989b614e3758d2  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   b652378d057cc25752421011a6b6fa7c0fc3b8be40edcafedab438ceaf41443d  lvp_SS.spef
   b652378d057cc25752421011a6b6fa7c0fc3b8be40edcafedab438ceaf41443d  lvp_TT.spef
   b652378d057cc25752421011a6b6fa7c0fc3b8be40edcafedab438ceaf41443d  lvp_FF.spef
   4c9a1a2f092e3a3d1a5e26a3dd7ceed0ebba932c11653dd36d1ce500e87118b2  lvp_func_SS.lib
   e2d6a041e79cdf71c4ee0c11145e1d21200ef294d6a9336e14fcfb87a3423a9d  lvp_func_TT.lib
   2e6ef454986bd27ff9872d56e05b09fe3f5912109c6a7f9943e8b23ba1208974  lvp_func_FF.lib
   a6a26305fbc23a006f4fa904d83310ac13a89768ee0c02875c0825da8f0a6463  constraints/lvp_func_SS.sdc
   e9c6594c310210840cf7a7e323c67408e3519c29dce7117dfdfce05a3fc9d33b  constraints/lvp_func_TT.sdc
   bcf7cce484ebb3131b8179e2b51d12319fed4af950b73e357a8e2b65955834b7  constraints/lvp_func_FF.sdc
   2481f18f3126108d9fb71e3718fcfa3e197eebd13d22d151d99c2731cbebf9a9  constraints/lvp_shift_SS.sdc
   0d111bfbf858ba03afca9190cf8b0dd8880a82fa43a5d0362757919527f78d49  constraints/lvp_shift_FF.sdc

What was not run
----------------

- ``presetn_clk_stop`` ran with seeds 1 to 3 and 28 CVU entries on the RTL.
  On the synthesized and final netlists it ran only within sign-off's
  gate-level runs of its bench entry (``gatesim`` 24 of 24 in so37 and so39).
  Its restart points were chosen with the rs3 RTL at hand,
  and it does not catch the mutant ``idle_without_flush``, which
  ``presetn_one_edge`` catches.
- The two cases of finding RS8 were not replayed at the times at which they
  were first found; the run sweeps the stop and restart points instead.
- No mutant of the flush handshake but ``idle_without_flush`` was tried.
- The RTL proof, the release hashes, the growth report and the ECO chain of
  earlier releases were not run; they need commit 9b9806a.
