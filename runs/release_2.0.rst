Release 2.0
===========

Release 2.0 is the 1.0 GHz grade of the block: the RTL of release 1.3 laid out
anew from synthesis for a 1,000 ps core clock, in the die and with the pins of
release 1.3 (layout run gr2). It was built from a clean checkout with
``build/`` empty, together with releases 1.0 to 1.3, and both products were
signed off there by the release target.

How it was made
---------------

1. A clean checkout of commit cd8e7ec, with ``build/`` an empty folder and an
   empty home folder, ran ``make signoff SIGNOFF_ARGS=--release`` on
   2026-12-22. The target built its two chains side by side: ``make
   release-900`` with 8 threads (release 1.0 from its synthesis to its stream
   and its timing ECO, the stride disable ECO of release 1.1, the spare cells
   of release 1.2, the counter freeze of release 1.3 and its views) in
   37 min 30 s, and ``make release-grade`` with 6 threads (release 2.0 from
   its RTL to its stream and views, with the spare clusters placed before
   routing) in 26 min 39 s.
2. The views of releases 1.0 to 1.3 were compared with their release
   records: ``release hashes PASS: 17 views equal to their release records,
   byte for byte``.
3. The target signed off ``lvp_freeze`` (so23) and ran the own checks, the
   abstract check and the clock check of release 1.3, then signed off
   ``lvp_1g`` (so24) and ran the grade's RTL proof, its own checks, the spare
   distance, the utilisation, the supply pin comparison, the abstract check
   and the clock check. The whole target took 168 min 55 s and ended with
   exit 0.
4. The record that so23 compared with is so19's, and so24's is so22's
   (``runs/gr2_grade.rst``), written on layout gr2 in the project's build.
   The clean build of release 2.0 equalled the project's build of gr2 byte
   for byte in its DEF, netlist, spare plan, synthesis and every hand-off
   view but the stream, whose header dates differ, and every committed view
   of ``handoff/release_2.0/`` was equal to the one built (sign-off check
   ``rebuilt``, 10 of 10).

An earlier release run of commit cd8e7ec, in a checkout of 28cd329 whose
constraints were written again after the pull, had passed the sign-off of
``lvp_freeze`` when its machine was shut down during ``lvp_1g``; its results
were lost with the machine and it is not counted.

Sign-off of release 2.0
-----------------------

The last lines of so24, SIGNOFF PASS with ``--release``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2798 s
   PASS  exceptions   3 of 3 items passed, 3926 s
   PASS  clocks       16 of 16 items passed, 3927 s
   PASS  constrained  19 of 19 items passed, 3927 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 3930 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 97 s
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7
     bench_lookup_latency_max=7 synth_cells=45434 die_area_um2=34451 core_area_um2=32844 cell_area_um2=8666.1
     wire_length_um=5.9646e+05 power_mw=38.07 period_ns=1 setup_slack_ns=0.10116 hold_slack_ns=0.009898
     timed_endpoints=45644 exceptions=10 excepted_endpoints=1336 max_delays_ns=1 lookup_latency_spread=0
   SIGNOFF PASS lvp_1g: 32 passed; not applicable: antenna, levels

Among its 32 checks, ``frozen`` kept the outline, ports, pins and pin order of
release 1.3's routed layout (4 of 4), ``rebuilt`` found the committed LEF,
Liberty views at SS, TT and FF, constraints and spare map equal to the ones
built (10 of 10), ``drc`` and ``routing`` passed with no marker that they
judge, ``ir`` passed at the scaled macro power, and ``faults`` caught all 11
planted faults of the grade's own checks. The record check compared the
figures above with so22's record, and each is so22's to the digits printed.

so23, the release run of ``lvp_freeze`` in the same checkout, ended with
``SIGNOFF PASS lvp_freeze: 32 passed; not applicable: antenna, levels``, with
the figures of so19 (setup +105.79 ps, hold +7.17 ps, 35.308 mW), its two
faults caught.

After so24 the target ran, on the release 2.0 layout:

.. code-block:: text

   rtl proof: PASS, 10717 register bits paired by name
   spare map: 1170 cells in 65 clusters, 130 of them flops, 3705 pins reported, each with an access point
   scan chains: 10713 flops on 9 chains (1,292 or 1,293 on each clk chain, 375 on pclk), 130 spare flops on none
   spare distance PASS: 13.598 um, at most 15 um
   scan shift PASS: 10713 scan flops on 9 chains
   Vt mix PASS: SLVT 2.4% of 55134 cells, limit 35%
   lookup latency PASS: every bank and slot 7 cycles
   floorplan check PASS
   four-state check passed on build/grade/src/rtl
   grade utilisation PASS: 52.63% without taps against the 53% that sized the outline, +0.32 points over
     release 1.3 in five classes, every bank channel with room for its hold buffers
   supply pins PASS: 2 pins equal to handoff/release_1.3/lvp.lef
   abstract check (within 2 ps) passed
   clock tree check PASS

The abstract check's largest difference from flat timing was 1.02 ps, on
the setup of the ``lsu`` inputs at SS. The clock check gave ``clk`` a mean
arrival of 290.1 ps at SS (269.7 to 302.4) and 175.2 ps at FF (162.5 to
191.3), with the port registers 20.2 and 12.5 ps from the mean, and ``pclk``
154.7 and 86.3 ps. The RTL proof found no timing patch, so it proved the
grade's RTL, built by its patch list, equal to release 1.3's: the names, the
release reference and the grade reference each EQUIVALENT.

Against release 1.3
-------------------

The record of each configuration (``runs/signoff.csv``), release 1.3's from
so19 and release 2.0's from so22, both reproduced by the release runs so23
and so24:

============================  ==============  ==============  ==============
Figure                        Release 1.3     Release 2.0     Change
============================  ==============  ==============  ==============
period of ``clk``             1,111 ps        1,000 ps        -111 ps
setup slack, SS               +105.79 ps      +101.16 ps      -4.63 ps
hold slack, FF                +7.17 ps        +9.90 ps        +2.73 ps
power, workload               35.308 mW       38.07 mW        +7.8%
cell area                     8,559.7 um2     8,666.1 um2     +1.2%
wire length                   599,951 um      596,460 um      -0.58%
core and die area             34,451 um2      34,451 um2      0
timed endpoints, exceptions   45,684, 10      45,644, 10      -40, 0
synthesized cells             45,344          45,434          +0.20%
predictions, searches         3.0, 5.0        3.0, 5.0        0
lookup latency                7 to 7          7 to 7          0
============================  ==============  ==============  ==============

The power rises with the clock, and the macros' share with it: each value
macro is carried at 1.67 mW or more and each metadata macro at 1.0 mW or
more at 1.0 GHz.
The timed endpoints differ since release 2.0 has none of release 1.3's 50
taken spares, whose pins carry signals there. The synthesized cells are
release 2.0's synthesis at 1,000 ps, against the synthesis of release 1.3's
patched RTL at 1,111 ps.

Hand-off views
--------------

``make grade-handoff`` wrote these files to ``build/grade/handoff`` in the
clean checkout. The LEF, the Liberty views, the constraints and the spare map
are committed in ``handoff/release_2.0/``, and the sign-off's ``rebuilt``
check found them equal to the ones built. Each Liberty view was written in a
session that loaded its corner alone, from constraints without the
``set_driving_cell`` lines.

.. code-block:: text

   d9afc72d3748e817cc8f90d3e673b1369933ee51b99a84343e794452e465efe5  lvp.gds
   3c53ca7fd08e9480585522cee50365fd63f16f11b4f56fd4706c458a48fc6995  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   cb2d78dc193dffcd204c30f5154c6a9f1aa6580cbd6b9ca0f7b1d60c6ba0c415  lvp_SS.spef
   cb2d78dc193dffcd204c30f5154c6a9f1aa6580cbd6b9ca0f7b1d60c6ba0c415  lvp_TT.spef
   cb2d78dc193dffcd204c30f5154c6a9f1aa6580cbd6b9ca0f7b1d60c6ba0c415  lvp_FF.spef
   ba38e4c2d34d0f7852240322687a13e1574844c97f13a1b51302bae6f72024ba  lvp_func_SS.lib
   643c1036e1f88b810921fcb8f281634f4e95f40166059a61d22a84f7ca2c9c16  lvp_func_TT.lib
   45218e38514c4ce2b70e39da07611056d4cf8f9510274c6a46186ba8ccdc53b3  lvp_func_FF.lib
   f8dc54f091cce3d0552b3ac0d4983036edd03c711914f7deb0ddc5b66c3542c8  constraints/lvp_func_SS.sdc
   e594e4ea528700c2cda3818d867f68b73afd56680b33b610e4a668d024371e88  constraints/lvp_func_TT.sdc
   5497602b6d715b12ecfacf5ca648cebc35c0b8cf119d9a4c68f08c18f29d4b06  constraints/lvp_func_FF.sdc
   96d478d94fb421737514eabd411fb814973432131ad1441ddcce0b73582e8013  constraints/lvp_shift_SS.sdc
   06b684f11cac1c022239776c46d9e76252cfb3b6a8ee2e964870895f95bd7af5  constraints/lvp_shift_FF.sdc
   ab4fd90589d46a044620f76035292eaa86f78ced03100c6cd56aac64dc5577da  lvp_spares.txt

The three parasitics files are one extraction, written once for each corner's
name, as in release 1.3. The stream of the project's build differs from this
one only in the dates of its headers.
