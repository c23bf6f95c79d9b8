Release 1.2
===========

Release 1.2 is commit 8bc252e: release 1.1 with 65 clusters of spare cells
added to its routed layout (run sp1), for later changes in the metal and via
layers alone. It was built from a clean checkout of 8bc252e with ``build/``
empty and signed off there by the release target, runs so16 and so17. The
commits after 8bc252e change only the records, the documents,
``runs/signoff.csv``, the default netlist of ``make leakage``, and add the
leaf hold report (``make spare-leaf-hold``), which no release step runs.

How it was made
---------------

1. A clean checkout of 8bc252e, with ``build/`` an empty folder and an empty
   home folder, ran ``make signoff SIGNOFF_ARGS="--release --record"`` with
   8 threads. The target built release 1.0 (synthesis, the flow to the
   stream, its timing ECO, which changed nothing), release 1.1 (the patched
   sources, their synthesis and the stride disable ECO), then release 1.2
   (the cluster plan, the spare layout, its views and the spare map), in
   39 min 44 s. The whole target took 141 min 3 s.
2. The sign-off command refuses ``--record`` beside ``--release``, so the
   target ran ``signoff/lvp_spare.toml`` twice: first with ``--record``
   (so16), which wrote the configuration's rows of ``runs/signoff.csv``, then
   with ``--release`` (so17). A first release target, on d91650c, was
   stopped after its recording run so15 failed the faults check alone: the
   three spare map faults looked for the word 'spare', which every run of
   their checks prints. 8bc252e has them look for the checks' own failure
   lines, and changes nothing else.
3. After the sign-off runs, the target ran the own checks (spare map, chain
   report, spare distance, scan shift, Vt mix, utilisation, latency,
   floorplan, four-state), the abstract check and the clock check of the
   release 1.2 layout.
4. The netlists of releases 1.0 and 1.1 built there have the SHA-256 of
   their release records. In the project's own build on the same day, from
   the same scripts, ``make handoff stride-handoff`` gave every view of both
   releases with the SHA-256 of their release records but the streams, whose
   header dates differ, and equal to the committed views.
   The DEF and netlist of release 1.2 were the same, byte for byte, in the
   clean checkouts of d91650c and 8bc252e and in the project's own build,
   and every committed view of release 1.2 and the spare map were equal to
   the ones built (sign-off check ``rebuilt``).

The last lines of so17:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2817 s
   PASS  clocks       16 of 16 items passed, 2819 s
   PASS  constrained  19 of 19 items passed, 2819 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 2821 s
           note: the design's flow.sdc names constraints/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       3 of 3 items passed, 104 s
           note: the project is over 3 GB, so its copies lack 107 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lvp_spare: 32 passed; not applicable: antenna, levels

so16 ended with SIGNOFF PASS lvp_spare (31 passed, the record not compared,
the fault planted only at a release not run). In so17 the ``frozen`` check
kept outline, ports, pins, pin order, placement, clock tree and logic with 0
changes each (130 changes of the clock tree and of the logic allowed by
``spare_*``), and gave 1,170 cells added, 0 removed, 0 moved, 1 resized and
182 nets rerouted, which the goals bound exactly. The three spare map faults
were caught:

.. code-block:: text

   spare_off_map_chains     the command exited with 2 and printed 'on no chain and not in'
   spare_off_map_shift      the command exited with 2 and printed 'is on no chain and not in the map'
   spare_off_map_floorplan  the command exited with 2 and printed 'FAIL  chains'

After so17 the target ran, on the release 1.2 layout:

.. code-block:: text

   spare map: 1170 cells in 65 clusters, 130 of them flops, 3705 pins reported, each with an access point
   spare chains: equal to release 1.1
   spare distance PASS: 12.355 um, at most 15 um
   scan shift PASS: 10709 scan flops on 9 chains
   Vt mix PASS: SLVT 0.9% of 54231 cells, limit 35%
   utilisation PASS: 52.3% without taps, within 2 points of 53%
   lookup latency PASS: every bank and slot 7 cycles
   floorplan check PASS
   four-state check passed on build/stride/src/rtl
   abstract check (within 2 ps) passed
   clock tree check PASS

The target ended with exit 0. The abstract check's largest difference from
flat timing was 1.53 ps, on the hold of the ``wb`` inputs at TT. The clock
check gave:

.. code-block:: text

   clock corner registers    min ps   mean ps    max ps   port regs port off ps
   clk   slow       10468     254.9     280.4     296.2        1074        25.4
   clk   fast       10468     154.7     169.9     184.3        1074        15.2
   pclk  slow         375     167.3     171.9     176.7          34         4.5
   pclk  fast         375      94.7      96.3      99.4          34         1.6

Targets
-------

Every figure but the plan's, the pin access and the core copy register's
comes from the release target in the clean checkout; "release target" names
the own checks, the abstract check and the clock check that it ran after
so16 and so17. The plan, pin access and the register's slew are the layout
step's own (run sp1), whose layout the release target rebuilt byte for byte.

============================================ ===================== ============================== ====================
Target of release 1.2                        Specification         Measured                       Run, commit
============================================ ===================== ============================== ====================
sign-off verdict, release                    SIGNOFF PASS          SIGNOFF PASS, 32 checks        so17, 8bc252e
spare clusters                               about 60 to 66        65 (57 on the grid, 8 in       sp1, d91650c
                                                                   bank channels)
spare cells and ties, share of placed cells  about 2%              1,170, 2.2% of 53,061          sp1, d91650c
cells added                                  1,170, as planned     1,170                          so17, 8bc252e
cells of release 1.1 moved or removed        0                     0 and 0                        so17, 8bc252e
cells resized                                1, as planned         1, the core copy register      so17, 8bc252e
nets rerouted                                182, as planned       182                            so17, 8bc252e
outline, ports, pins, order, placement,      unchanged; spare      8 of 8 items kept              so17, 8bc252e
clock tree, logic                            flops the only new
                                             clock sinks
spare pins with an access point              every one             3,705 of 3,705                 sp1, d91650c
farthest placed cell from a cluster          at most 15 um         12.36 um                       release target, 8bc252e
chain report against release 1.1             equal                 equal, 130 spare flops apart   release target, 8bc252e
core copy register's slew at SS              at most 288 ps to     275.2 ps (316.6 before)        sp1, d91650c
                                             swap it
setup slack, ``func``, SS, 5% OCV, 33 ps     at least 0, within    +115.1 ps (1.1: +115.1)        so17, 8bc252e
                                             22.2 ps of 1.1
hold slack, ``func`` and ``shift``, FF       at least 0, within    +7.3 ps (1.1: +9.0)            so17, 8bc252e
                                             22.2 ps of 1.1
power, workload                              within 2% of 1.1      35.31 mW (1.1: 35.06), +0.7%   so17, 8bc252e
static drop per rail, specified macro power  at most 3%, within    VDD 1.61%, VSS 1.48% (1.1:     so17, 8bc252e
                                                                   1.60%, 1.48%)
                                             2% of 1.1
port registers from the mean clock arrival   at most 30 ps         25.7 ps                        so17, 8bc252e
DRC and routing markers                      none                  0 and 0                        so17, 8bc252e
predictions per cycle, workload, bit clear   at least 3.0          3.0                            so17, 8bc252e
CVU searches per cycle, workload             at least 5.0          5.0                            so17, 8bc252e
lookup latency, every bank and slot          exactly 7 cycles      least 7, most 7                so17, 8bc252e
line and branch coverage, patched RTL        at least 90%          100% and 100%                  so17, 8bc252e
mutants caught, patched RTL                  26 of 30, 14 of 20    30 of 30, 20 of 20             so17, 8bc252e
faults planted in the own checks             each caught           3 of 3                         so17, 8bc252e
hand-off views against flat timing           within 2 ps           within 1.53 ps, every group    release target, 8bc252e
SLVT share of cells                          at most 35%           0.9%                           release target, 8bc252e
utilisation of the core                      53%                   52.8%                          so17, 8bc252e
scan chains, shift through each              8 on clk, 1 on pclk   1,291 to 1,293 and 373 flops   release target, 8bc252e
placed cells                                 about 50,000          54,231                         so17, 8bc252e
============================================ ===================== ============================== ====================

Against release 1.1
-------------------

The record of each configuration (``runs/signoff.csv``), release 1.1's
from so11 and release 1.2's from so16. The sign-off's bound for its record
is 2% of a figure, and 2% of the period (22.2 ps) for a slack:

============================  ==============  ==============  ==============
Figure                        Release 1.1     Release 1.2     Change
============================  ==============  ==============  ==============
setup slack, SS               +115.08 ps      +115.15 ps      +0.07 ps
hold slack, FF                +8.99 ps        +7.31 ps        -1.68 ps
power, workload               35.057 mW       35.307 mW       +0.71%
cell area                     8,422.3 um2     8,559.7 um2     +1.63%
wire length                   597,007 um      598,398 um      +0.23%
core and die area             unchanged       unchanged       0
timed endpoints, exceptions   45,628, 10      45,628, 10      0
synthesized cells             45,433          45,433          0
predictions, searches         3.0, 5.0        3.0, 5.0        0
lookup latency                7 to 7          7 to 7          0
============================  ==============  ==============  ==============

The static drop was VDD 1.61% and VSS 1.48% in so17, against 1.60% and
1.48% in so12.

The hold slack fell by 1.7 ps on ``lsu_st_addr[57]`` to
``u_cvu.store_addr[57]``, whose capture clock the four spare flops on
``clknet_leaf_53_clk`` delay (record of run sp1, "Hold at the fast
corner"). The cell area grew by the spares' 137.4 um2.

Hand-off views
--------------

``make spare-handoff`` wrote these files to ``build/spare/handoff`` in the
clean checkout. The LEF, the Liberty views, the constraints and the spare map
are committed in ``handoff/release_1.2/``, and the sign-off's ``rebuilt``
check found them equal to the ones built.

.. code-block:: text

   bc65d6f4245dd28d3cb9a55f31dd1dd1fdd3a1e695b9e5a07b669e3b93ba2a3f  lvp.gds
   9abca7fb8592a608d1f234a756f97628d2cf461110ccfc1d75b71cfa97a61c8d  lvp.v
   e604450564ede7451fefd2d3e36c954727684eca04f44a4afddef01399d1fb7e  lvp.lef
   f1203be9eb11c8fd59d4347a9113f364cb0ed942401f77059a7f1701bafaa438  lvp_SS.spef
   f1203be9eb11c8fd59d4347a9113f364cb0ed942401f77059a7f1701bafaa438  lvp_TT.spef
   f1203be9eb11c8fd59d4347a9113f364cb0ed942401f77059a7f1701bafaa438  lvp_FF.spef
   89458ab5041666d36477facab5223b7cc32f941ceeec4e7940fabf4de14a758d  lvp_func_SS.lib
   636da27274acf00a0b6ab6dc67ebcb25717929d02f3664cf730fd74323444da1  lvp_func_TT.lib
   904e2e6d627877d82e4ff7ed0a3f230a1af54e70e10e8944186400b36c8367d6  lvp_func_FF.lib
   494f451a73331a176bd18eef1e99fcdf165fece187581d43a951e7292fe7fb0a  constraints/lvp_func_SS.sdc
   a9b257ef564a2f95dc6e03170cca77aaedcb09993d0ca13f90a2864df9ac74f0  constraints/lvp_func_TT.sdc
   a1a9d3bf6618d1993e09066cfed5ca10ee180500c67c7105a5df6ccb096df849  constraints/lvp_func_FF.sdc
   f8d854b4f9a47da20661225aedb9353a24b95edcedf4248587425828136a7f92  constraints/lvp_shift_SS.sdc
   666994d085f9e8bf38aa97210c0f0bd88362456f9b77200dff9e2a485c58f5c9  constraints/lvp_shift_FF.sdc
   661db63ed877315298d73eef17f1f15c7a469b0dbb91314ee627db46c7a7d8a0  lvp_spares.txt

The DEF and netlist were the same in the first release target's clean
checkout of d91650c and in the project's own build. The streams of those
builds were not compared.

Known weaknesses
----------------

- Hold at FF is +7.3 ps, 1.7 ps below release 1.1, within the record's bound
  for a slack (22.2 ps). The four spare flops on ``clknet_leaf_53_clk`` delay
  the clock of its input registers by 2.3 ps at FF; the planner joins each
  cluster to the leaf with the nearest sink and knows no timing (record of
  run sp1, ``make spare-leaf-hold``).
- The clusters are no denser for their area in the centre than elsewhere
  (about 440 um2 of rows a cluster against 340): the 15 um reach over the
  strips beside the macros and the channels takes most of the 65 clusters.
- The failing case of finding SC1 was not seen: the sign-off takes a clock
  pin held by a tie cell as a constant. The spare flops were joined to
  ``clk`` leaves all the same.
- Outputs are shown reachable by probe nets routed in the scratch copy only;
  that wiring is not kept.
- The LEF lists the two supply pins first; it holds the same lines as that of
  release 1.1.
- The bounds against release 1.1's timing, drop and power are read from the
  two runs' figures in this record, and are not goals of
  ``signoff/lvp_spare.toml``.
- The first spare layout left the fillers' supply pins on no net, which only
  the sign-off's grid check found (so13); the layout step's own checks do not
  look at supply connections.
