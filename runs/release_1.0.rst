Release 1.0
===========

Release 1.0 is commit 817f14f. Its layout is that of run pd65, built from a
clean checkout of commit d2b40c8 with ``build/`` empty, and signed off there
by release run so7. The commits between d2b40c8 and 817f14f change only the
committed hand-off views, the records, the documents and ``runs/signoff.csv``.

How it was made
---------------

1. A clean checkout of d2b40c8, with ``build/`` an empty folder, ran
   ``make eco handoff`` with 8 threads: synthesis, the flow to the stream, the
   ECO, which found the layout closed and changed nothing, and the hand-off
   views with their check. Wall time 12 min 12 s.
2. The project's own build of the same commit, run pd65, gave the same final
   DEF (SHA-256 ``e6c8a77d...``), netlist and views, byte for byte. The two
   streams differ only in the dates that KLayout writes into the 167 library
   and structure headers, and are equal record by record without them.
3. ``signoff run signoff/lvp.toml -j 8 --record`` on the project's build
   (run so6) wrote ``runs/signoff.csv``. It took 35 min 42 s and ended with
   SIGNOFF PASS, 30 checks passed. A release compares its figures with a record
   written by an earlier run, so the record could not come from the release
   run itself.
4. The clean checkout took the commits up to 817f14f and ran
   ``make signoff SIGNOFF_ARGS=--release`` (run so7). Every stage was up to
   date, so the target ran the sign-off command with ``--release``, the own
   checks, the abstract check and the clock check. Wall time 36 min 18 s.

The last lines of so7:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2032 s
   PASS  clocks       16 of 16 items passed, 2033 s
   PASS  constrained  19 of 19 items passed, 2033 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 2034 s
           note: the design's flow.sdc names constraints/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 53 s
           note: the project is over 3 GB, so its copies lack 67 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lvp: 31 passed; not applicable: frozen, antenna, levels

Targets
-------

Every figure but the overflow is release run so7's or its own checks'; the
overflow is that of the flow's global routing in pd65.

============================================ ===================== ============================== ====================
Target                                       Specification         Measured                       Run, commit
============================================ ===================== ============================== ====================
sign-off verdict, release                    SIGNOFF PASS          SIGNOFF PASS, 31 checks        so7, 817f14f
setup slack, ``func``, SS, 5% OCV, 33 ps     at least 0            +115.1 ps                      so7, 817f14f
hold slack, ``func`` and ``shift``, FF       at least 0            +9.3 ps                        so7, 817f14f
port registers from the mean clock arrival   at most 30 ps         25.5 ps                        so7, 817f14f
static drop per rail, specified macro power  at most 3%            VDD 1.60%, VSS 1.48%           so7, 817f14f
DRC and routing markers                      none                  0 and 0                        so7, 817f14f
predictions per cycle, workload              at least 3.0          3.0                            so7, 817f14f
CVU searches per cycle, workload             at least 5.0          5.0                            so7, 817f14f
lookup latency, every bank and slot          exactly 7 cycles      least 7, most 7                so7, 817f14f
line and branch coverage                     at least 90%          100% and 100%                  so7, 817f14f
mutants caught                               26 of 30, 14 of 20    30 of 30, 20 of 20             so7, 817f14f
die, width over height                       1.4                   1.400 (219.618 x 156.870 um)   so7, 817f14f
die area                                     34,300 to 34,600 um2  34,451 um2                     so7, 817f14f
utilisation of the core                      53%                   52.4%                          so7, 817f14f
faults planted in the own checks             each caught           10 of 10                       so7, 817f14f
hand-off views against flat timing           within 2 ps           within 1.6 ps, every group     so7, 817f14f
SLVT share of cells                          at most 35%           0.9%                           so7, 817f14f
scan chains, shift through each              8 on clk, 1 on pclk   1,291 to 1,292 and 371 flops   so7, 817f14f
global routing overflow                      none                  0 tracks                       pd65, d2b40c8
placed cells                                 about 50,000          53,046 (45,299 synthesized)    so7, 817f14f
============================================ ===================== ============================== ====================


Views
-----

``make handoff`` wrote these into ``build/handoff/`` of the clean checkout.
The LEF, the Liberty views and the constraints are also committed under
``handoff/``, and sign-off's ``rebuilt`` check found them equal to the ones
just built. The three parasitics files are equal because the platform has
one set of extraction rules.

.. code-block:: text

   b09a427195ae34faef84097797261e26d2fe56029e98a2daac847ffe04102916  lvp.gds
   3e782e5f86ecba688fba1efade8a68269f00d15086c0914c19396e08f8cc684d  lvp.v
   349be630bd753b8d0269f8e5921573cfbe93c872076dfea9379b809ebcc49ae4  lvp.lef
   0270a79eeef80d6b9e30c88b241521d66d5f21f88900398a900d05b4e07758eb  lvp_SS.spef
   0270a79eeef80d6b9e30c88b241521d66d5f21f88900398a900d05b4e07758eb  lvp_TT.spef
   0270a79eeef80d6b9e30c88b241521d66d5f21f88900398a900d05b4e07758eb  lvp_FF.spef
   411bcce1e4276fd01ad8c2d234a3f9a71c698a90aebc47be5e9c1c8b27ebf569  lvp_func_SS.lib
   a60f531cbc5b093260fd567d466a4ea3ff6e33166cbf42780d7f157cb5aa1119  lvp_func_TT.lib
   3fc4ada531a1a594aa6345dd52a7cb07f8a8b062a069e22f0c208d1c93b462af  lvp_func_FF.lib
   2fb29aae03ed67db7ababb766a62b22a1b92c5a258918ebadad54a8332b7d628  constraints/lvp_func_SS.sdc
   91c08ce8bd7b48c835df74c217084f290fe195fbfb1c242a050d3d0b4fa2b6dd  constraints/lvp_func_TT.sdc
   914f0208e9bed34916a2813dd31caa44dae41cc53c241caba41c00e516995ec4  constraints/lvp_func_FF.sdc
   2cb1274e96e163508231c2c1073c4043fbcbf560944b5576f288f2c71c267616  constraints/lvp_shift_SS.sdc
   bc224aa6b4405a2cbbcf686f80e396d3ff2c3a815ba1ce36a8297dd4781f47db  constraints/lvp_shift_FF.sdc

Open items
----------

None. ``signoff/pending`` is empty. Known weaknesses, none of them a miss:
hold slack at FF is +9.3 ps in sign-off; the timing views leave the
crossing bounds, the reset bounds and clock uncertainty to the top; the
memories have only a typical view, so power and drop are estimates.
