Release 1.1
===========

Release 1.1 is commit 0d43afa: release 1.0 with the stride disable, CTRL bit
[2], made as a functional ECO (run eco4) on the routed layout of release 1.0.
It was built from a clean checkout of 0d43afa with ``build/`` empty and
signed off there by the release target, runs so9 to so12. The commits after
0d43afa change only the records, the documents and ``runs/signoff.csv``.

How it was made
---------------

1. A clean checkout of 0d43afa, with ``build/`` an empty folder, ran
   ``make signoff SIGNOFF_ARGS="--release --record"`` with 8 threads. The
   target built release 1.0 (synthesis, the flow to the stream, its timing
   ECO, which changed nothing, and its views), then release 1.1 (the patched
   sources, their synthesis, the stride disable ECO and its views), in
   17 min 45 s. The whole target took 135 min 13 s.
2. The sign-off command refuses ``--record`` beside ``--release`` ("CI and
   releases compare figures with the record; write it in a run of your own"),
   so the target ran each configuration twice, first with ``--record`` and
   then with ``--release``: so9 and so10 on ``signoff/lvp.toml``, so11 and
   so12 on ``signoff/lvp_eco.toml``. The record runs left
   ``runs/signoff.csv`` as committed.
3. After each configuration's runs, the target ran the own checks, the
   abstract check and the clock check of its final layout, and, for release
   1.1, the list of nets whose wiring changed.
4. The layouts of both releases, their netlists and every view but the
   streams are byte for byte those of the project's own build (runs pd65 and
   eco4). The streams differ in the dates of their headers, as in release 1.0.

The last lines of so12:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1636 s
   PASS  clocks       16 of 16 items passed, 1637 s
   PASS  constrained  19 of 19 items passed, 1637 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 1639 s
           note: the design's flow.sdc names constraints/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
           note: the project is over 3 GB, so its copies lack 109 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lvp_eco: 32 passed; not applicable: antenna, levels

so9 ended with SIGNOFF PASS lvp (30 passed, the record not compared), so10
with SIGNOFF PASS lvp (31 passed), so11 with SIGNOFF PASS lvp_eco (31 passed,
the record not compared) and so12 with SIGNOFF PASS lvp_eco (32 passed). The
own checks of both layouts (scan shift, Vt mix, utilisation, latency,
floorplan, four-state), both abstract checks and both clock checks passed, and
the list of rerouted nets gave 44, of which the ECO touched 41.

Targets
-------

Every figure but the new paths' hold comes from the release target's runs
in the clean checkout. The hold of the new paths is the ECO script's own, with
the flow's constraints, in run eco4 (the same layout).

============================================ ===================== ============================== ====================
Target of release 1.1                        Specification         Measured                       Run, commit
============================================ ===================== ============================== ====================
sign-off verdict, release                    SIGNOFF PASS          SIGNOFF PASS, 32 checks        so12, 0d43afa
cells added by the ECO                       15 to 18              15, no hold buffer             so12, 0d43afa
cells of release 1.0 moved                   0                     0                              so12, 0d43afa
nets rerouted                                at most 44            44 (41 touched, 3 moved by     so12, 0d43afa
                                                                   the router)
outline, ports, pins and their order         unchanged             0 changes each                 so12, 0d43afa
equivalence with the patched RTL's netlist   proved                proved, 6 items                so12, 0d43afa
setup slack, ``func``, SS, 5% OCV, 33 ps     at least 0            +115.1 ps                      so12, 0d43afa
hold slack, ``func`` and ``shift``, FF       at least 0            +9.0 ps                        so12, 0d43afa
worst new path hold at FF, flow margin       at least 10 ps        16.0 ps                        eco4, b0d98a2
port registers from the mean clock arrival   at most 30 ps         25.5 ps                        so12, 0d43afa
static drop per rail, specified macro power  at most 3%            VDD 1.60%, VSS 1.48%           so12, 0d43afa
DRC and routing markers                      none                  0 and 0                        so12, 0d43afa
predictions per cycle, workload, bit clear   at least 3.0          3.0                            so12, 0d43afa
CVU searches per cycle, workload             at least 5.0          5.0                            so12, 0d43afa
lookup latency, every bank and slot          exactly 7 cycles      least 7, most 7                so12, 0d43afa
line and branch coverage, patched RTL        at least 90%          100% and 100%                  so12, 0d43afa
mutants caught, patched RTL                  26 of 30, 14 of 20    30 of 30, 20 of 20             so12, 0d43afa
mutants of the change                        each caught           14 of 14                       CI, 0d43afa
hand-off views against flat timing           within 2 ps           within 1.53 ps, every group    so9-so12, 0d43afa
scan chains, shift through each              8 on clk, 1 on pclk   1,291 to 1,293 and 373 flops   so9-so12, 0d43afa
placed cells                                 about 50,000          53,061                         so12, 0d43afa
============================================ ===================== ============================== ====================

Hand-off views
--------------

``make stride-handoff`` wrote these files to ``build/stride/handoff`` in the
clean checkout. The LEF, the Liberty views and the constraints are committed
in ``handoff/release_1.1/``, and sign-off's ``rebuilt`` check found them equal
to the ones built.

.. code-block:: text

   ffb6be2dfc037b6e1cb4d5c6b9d0dd4f385fc4e8294170d5c2ef613d71f9f989  lvp.gds
   4f14f35f71cc1127787042a57c70e62e122985395b031c6f66311a6e8e8b2c36  lvp.v
   57cf4357ea46fe5ae2dbd1fc1c7801acf38cc9271dadb0b2299b472ec5a16207  lvp.lef
   193c8057923aca4739f88b12372c4736f756b10a7a904b6b8135643960dfce43  lvp_SS.spef
   193c8057923aca4739f88b12372c4736f756b10a7a904b6b8135643960dfce43  lvp_TT.spef
   193c8057923aca4739f88b12372c4736f756b10a7a904b6b8135643960dfce43  lvp_FF.spef
   a715f9ba660830153c5bfe62be829d13e0f8f75c5d23a8f63419fef5424f21c4  lvp_func_SS.lib
   7375452096643a297963022f66696745cbfd7d9a9fc565b87fa2e5b2b7e9a8b2  lvp_func_TT.lib
   2a46d13d5029060147d4d2995cdf472f68ceb5c952d25d0119ca9228012a09b0  lvp_func_FF.lib
   575e70215d7291758c1c6fdbf7028006475f2843b1151ca6d386d8307fedfa7c  constraints/lvp_func_SS.sdc
   602944de4fdba2b7a0096530a472a8aa39efcc9f5953b056b28a569f20296295  constraints/lvp_func_TT.sdc
   a9d276e83d84f048eb68e4bcee0042492152d938d1e4ae14d917f65357d9383a  constraints/lvp_func_FF.sdc
   f3d4362d02ec947ac0f3e136c875c7920e95fe9eef1a3f18eac7567e5cbf381b  constraints/lvp_shift_SS.sdc
   a604bbbe85ee7d987390417d59090efacba6e606978e07d1f920c3ce698c2431  constraints/lvp_shift_FF.sdc

Known weaknesses
----------------

- The detailed router moved short pieces of three nets that the ECO left
  alone, so the ECO does not reroute only the nets it touched (record of run
  eco4). The goal of 44 nets rerouted holds through the unused allowance for
  hold buffers.
- The core copy register is an ``SDFHx1`` whose net to the three slots has a
  slew of 318.8 ps at SS against the 320 ps limit. An ``SDFHx4`` gave 128.6 ps
  on a copy of the run and is left for the next change (record of run eco4).
- The worst hold at FF is +9.0 ps, 0.36 ps less than in release 1.0, on a
  path that the ECO did not touch.
- The output nets of the new registers carry the registers' names, not the
  numbered names of the patched RTL's synthesis, which belong to other nets
  of the release 1.0 layout.
- The ECO's repair step did not run, since no new path needed it.
