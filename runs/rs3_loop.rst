Run rs3: the control loop mend
==============================

The reset mends of layout rs2 let an APB reset last a single ``pclk`` edge.
Such a pulse could leave the control loop completing every round with the
acknowledge of the round before it. Both products carry the same RTL, so the
mend was made once and both were laid out again as rs3 in the project's build
folder with 8 threads on 2026-12-23 (``make release-layout`` at commit
e3dc322, 25 min with both sets of views).

The fault
---------

``lvp_ctrl_sync`` launched a round when the request and the synchronised
acknowledge were both low, and completed it when both were high. With the
two-flop reset synchroniser, a ``presetn`` pulse that one ``pclk`` edge
samples resets the APB side at PA+2 alone. When the loop had launched a round
at PA+1, that edge dropped its request while its acknowledge was up. The
acknowledge was still in the first stage of its synchroniser when PA+3
launched the next round, which was then completed one cycle after its launch
by the dropped round's acknowledge. From then on every round was completed by
the acknowledge of the round before it, until another APB reset.

The new bench run ``presetn_one_edge`` (``eco/loop_tb.patch``) sweeps such
pulses over every phase of the round. On the RTL without the mend it failed
at 1.111 and 1.0 ns in both simulators, with 389 or 390 errors:

.. code-block:: text

   ERROR: cycle 1286 (1626000): pulse 0: CVU disable completes while clk is stopped (last clk edge 1.466 ns after its setup edge), apb_pready rising 180.555 ns before clk runs again
   ERROR: cycle 1287 (1628000): ren_cvu_hit[0] 1, expected 0
   CVU disables completed while clk was stopped: 11 of 48, followed by a search hit: 11

=========================================== ============== ============== ==============
Error of ``presetn_one_edge``               without mend,  without mend,  with mend,
                                            1.111 ns       1.0 ns         both periods
=========================================== ============== ============== ==============
CVU disable complete while ``clk`` stopped  11             11             0
search hit after the disable completed      11             11             0
freeze edge past its bound                  24             24             0
counter read above its bound                2              1              0
CVU hit against the model                   342            342            0
=========================================== ============== ============== ==============

The error counts by kind come from a copy of the bench with the printed error
limit raised. 12 of the 48 first pulses broke the loop, those 0 or 6 ``pclk``
edges after a completion. The stopped-clock check caught 11 of them, and the
counter and freeze checks after the second pulse caught the twelfth.

The mend
--------

A flop on ``pclk``, cleared by the APB reset and set at every edge after it,
gates ``round_idle``, and a round launches only from idle
(``eco/loop_rtl.patch``). While ``clk`` runs, the acknowledge of a dropped
round is settled at the reset's edge and shows at the synchroniser's output
one edge later, so the launch sees it. In normal running the acknowledge of
the last round holds the launch for longer, so rounds launch at the same
edges as before. ``round_done`` is unchanged: after a launch from idle the
first acknowledge that it sees is the round's own. The reset mutant
``idle_without_reset_settle`` drops the flop from ``round_idle`` and is caught
by ``presetn_one_edge`` alone, at both periods.

rs3
---

Synthesis at 1,000 ps gave 45,445 cells with 10,721 registers and
15,356.8 um2. The chains hold 10,721 flops, the new one on chain 8, which now
holds 378.

=================================== ================== ================
Figure                              rs2                rs3
=================================== ================== ================
setup at SS, flow, tree             +84.6 ps           +68.4 ps
hold at FF, flow, tree              +10.1 ps           +10.0 ps
setup at SS, flow, global routes    +68.2 ps           +75.7 ps
global routing overflow             0                  1 track, one M3 edge
setup at SS, flow, routed           +83.1 ps           +77.0 ps
hold at FF, flow, routed            +13.0 ps           +9.8 ps
router DRC                          0                  0
placed cells                        55,678             54,308
static drop at 1.0 GHz, VDD / VSS   1.77% / 2.40%      1.54% / 2.21%
spares, largest distance            1,152, 12.8 um     1,152, 13.2 um
=================================== ================== ================

Global routing ended one track over the adjusted capacity on one M3 edge at
(86.07, 104.88) um, where free tracks remained (``1 gcell edges exceed the
adjusted capacity by 1 tracks; all have free tracks``), and detailed routing
then left no violation. The specification's target of no overflow is missed
by that track. The flow goes on from global routing by itself, so no run was
stopped there. The drops of
rs3 are those of sign-off run so30, ``lvp_1g`` without flags in the project's
build folder at e3dc322 with the views later committed in e37090f. It passed
all 32 checks, with the bench as it was before ``presetn_one_edge``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lvp_1g: 32 passed; not applicable: antenna, levels

so30 gave setup +82.4 ps, hold +8.1 ps and 37.89 mW. The own checks, the
spare distance (13.204 um), the utilisation (52.6% without taps), the supply
pins, both abstract checks (within 0.80 ps) and the clock check (port
registers 21.6 ps from the ``clk`` mean at SS, 14.9 ps at FF) passed on rs3 in
the same folder.

Release run
-----------

A first release target, in a clean checkout of e37090f, was stopped after its
first sign-off (so31, ``lvp_900`` with ``--record``) failed the design check:
the new run stood as a 13th bench entry, where sign-off allows 12
(``fail bench/runs: 13 runs (at most 12)``). The run joined the entry
``classify+hit_value`` (2ab5380), which passed at both periods in both
simulators and failed on the RTL without the mend.

In a clean checkout of 2ab5380 with ``build/`` empty, an empty home folder and
the lock folder beside it, ``make signoff SIGNOFF_ARGS="--release --record"``
ran for 134 min and ended with exit 0. It built rs3 from nothing with both
sets of views, then signed off ``lvp_900`` with ``--record`` (so32) and
``--release`` (so33), and ``lvp_1g`` likewise (so34, so35), each with SIGNOFF
PASS. The own checks, the spare distance (13.204 um), the utilisation (52.6%
without taps), the supply pins, both abstract checks and the clock check
followed and passed. Its synthesis netlist, DEF, netlist, views and spare map
equal those of rs3 in the project's build folder byte for byte, and the
streams differ in their header dates. The records that so33 and so35 compared
with are those that so32 and so34 wrote into ``runs/signoff.csv``.

======================================== ================ ================
Figure                                   so33 (1.4)       so35 (2.1)
======================================== ================ ================
setup slack, ``func``, SS                +193.4 ps        +82.4 ps
hold slack, ``func`` and ``shift``, FF   +8.1 ps          +8.1 ps
static drop, VDD / VSS                   1.46% / 2.00%    1.54% / 2.21%
power, workload                          35.23 mW         37.89 mW
placed cells                             54,308           54,308
faults caught                            2 of 2           9 of 9
======================================== ================ ================

The last lines of so33 (``lvp_900``, ``--release``):

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 1525 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
           note: the project is over 3 GB, so its copies lack 77 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7 bench_lookup_latency_max=7 bench_sustained_from_ns=701 bench_sustained_to_ns=1669.8 bench_reset_write_completion_max_pclk=5 synth_cells=45429 die_area_um2=34451 core_area_um2=32844 cell_area_um2=8655.3 w
   SIGNOFF PASS lvp_900: 32 passed; not applicable: antenna, levels

The last lines of so35 (``lvp_1g``, ``--release``):

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 1599 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 38 s
           note: the project is over 3 GB, so its copies lack 76 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7 bench_lookup_latency_max=7 bench_sustained_from_ns=634 bench_sustained_to_ns=1506 bench_reset_write_completion_max_pclk=5 synth_cells=45429 die_area_um2=34451 core_area_um2=32844 cell_area_um2=8655.3 wir
   SIGNOFF PASS lvp_1g: 32 passed; not applicable: antenna, levels

SHA-256 of the views of release 2.1 (``build/grade/handoff/SHA256SUMS``):

.. code-block:: text

   e6dbd0bbed529071f35adac3d5e34bcac24254e068520d14a31823461bc1faa0  lvp.gds
   f66475c60a3c8ef08d328b8c052352605767c0e0a04a62c7beed472a62fd61a7  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   2db7eb196f18fb238378b9fe3089af0f7370d04c0fec105d26ddbd8fbfe0b0a1  lvp_SS.spef
   2db7eb196f18fb238378b9fe3089af0f7370d04c0fec105d26ddbd8fbfe0b0a1  lvp_TT.spef
   2db7eb196f18fb238378b9fe3089af0f7370d04c0fec105d26ddbd8fbfe0b0a1  lvp_FF.spef
   6d333187c16236698fe76537030567f9dabe04e28b56e2ab5753a26e2168bce0  lvp_func_SS.lib
   b48c394fabf28cd1bb5bc079a105c1a27054a2d8e5af7f7256de11562586e9bd  lvp_func_TT.lib
   a43203298f178c7bae5f68d9bc0fdaa30218561b1c463a0693cb2a743bdbf3cf  lvp_func_FF.lib
   b5775d43fd0506bcc61a53a0e6821c53cabad35c3d626e008fccfb12f8843ef1  constraints/lvp_func_SS.sdc
   bdf51376af859095c58e74da613497db2970f9aa4c68cb11484b9569cf0d9432  constraints/lvp_func_TT.sdc
   c61d842b2c9a2cb27544201db4d7af239bd1f42ab1acdbc91f9ac691110fb9ef  constraints/lvp_func_FF.sdc
   265e7c4edb29ebd76a2cc3ca6048d62c64f0adc3109ec3532af7ac522f9f3ea0  constraints/lvp_shift_SS.sdc
   a937c22b0940fc66e296a4d7fac55c5374c5ad6301ae455883cb7970a404954e  constraints/lvp_shift_FF.sdc

SHA-256 of the views of release 1.4 (``build/grade/handoff_900/SHA256SUMS``):

.. code-block:: text

   e6dbd0bbed529071f35adac3d5e34bcac24254e068520d14a31823461bc1faa0  lvp.gds
   f66475c60a3c8ef08d328b8c052352605767c0e0a04a62c7beed472a62fd61a7  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   2db7eb196f18fb238378b9fe3089af0f7370d04c0fec105d26ddbd8fbfe0b0a1  lvp_SS.spef
   2db7eb196f18fb238378b9fe3089af0f7370d04c0fec105d26ddbd8fbfe0b0a1  lvp_TT.spef
   2db7eb196f18fb238378b9fe3089af0f7370d04c0fec105d26ddbd8fbfe0b0a1  lvp_FF.spef
   9dfdfc2600117f3281c88ec49b79b696239e47f3f51912a3182a70520efc934b  lvp_func_SS.lib
   6eb9bc57fb3ee345baddc7be4e6ee9f89cb6f0cf0631e3b2b3d1699cc1fc84ef  lvp_func_TT.lib
   b959b7eae72730054c21c1c0d6ad690be33c0f7f38c9dd627ddedc4969917973  lvp_func_FF.lib
   9ee41b4ad69fd260040a6b6553cc86ef6c580ca822ad84910275c117dc99eb7c  constraints/lvp_func_SS.sdc
   2f44e6a1f7c3b8419b95ed56c200747ce1d85fa7fdca9d00a9d8c2f2594b5db6  constraints/lvp_func_TT.sdc
   f131eeab73dfd06004971780ec7ebc0d96abeb5b98bb4d1befacb4e78ba740a1  constraints/lvp_func_FF.sdc
   c5daed25d072414b7bb6ad5db10f9d174765be38c6d5ca891a614cc033462a9d  constraints/lvp_shift_SS.sdc
   fd10c94deec83dc51baf5029ed067981cc77300b5fe402ce4de4758c2cbe2562  constraints/lvp_shift_FF.sdc

What was not run
----------------

- No detailed route was judged before it ran: the flow runs every stage in
  one call, and global routing's one track of overflow was seen only after.
- ``presetn_one_edge`` ran with seed 1 and 28 CVU entries only, on the RTL,
  not on the routed netlist; sign-off's gate-level runs do not include it.
- The case of finding RS8, two stops of ``clk`` around one APB reset, has no
  run.
- The RTL proof, the release hashes, the growth report and the ECO chain of
  earlier releases were not run; they need commit 9b9806a.
