Release 1.3
===========

Release 1.3 is commit 9727016: release 1.2 with the counter freeze, CTRL bit
[3], made in the metal and via layers of its routed layout from 50 of its
spare cells (run fz9). It was built from a clean checkout of 9727016 with
``build/`` empty and signed off there by the release target, runs so19 and
so20. The commits after 9727016 change only the records and the documents.

How it was made
---------------

1. A clean checkout of 9727016, with ``build/`` an empty folder and an empty
   home folder, ran ``make signoff SIGNOFF_ARGS="--release --record"`` with
   8 threads. The target built release 1.0 (synthesis, the flow to the
   stream, its timing ECO, which changed nothing), release 1.1 (the patched
   sources, their synthesis and the stride disable ECO), release 1.2 (the
   cluster plan, the spare layout and the spare map), then release 1.3 (the
   counter slack of release 1.2, the plan, which equalled
   ``eco/freeze_plan.txt``, the layout change and its views), in 41 min. The
   whole target took 155 min 11 s.
2. The sign-off command refuses ``--record`` beside ``--release``, so the
   target ran ``signoff/lvp_freeze.toml`` twice: first with ``--record``
   (so19), which wrote the configuration's rows of ``runs/signoff.csv``, then
   with ``--release`` (so20).
3. After the sign-off runs, the target ran the own checks (spare map, chain
   growth, layer comparison, scan shift, Vt mix, utilisation, latency,
   floorplan, four-state), the abstract check and the clock check of the
   release 1.3 layout.
4. The netlists of releases 1.0, 1.1 and 1.2 built there have the SHA-256 of
   their release records, and the DEF of release 1.2 that of the project's
   own build. The DEF and netlist of release 1.3 were the same, byte for byte,
   in the clean checkout and in the project's own build, and so was every view
   of release 1.3 but the stream, whose header dates differ. Every committed
   view of release 1.3 and its spare map were equal to the ones built
   (sign-off check ``rebuilt``).

The last lines of so20:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2671 s
   PASS  constrained  19 of 19 items passed, 2672 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       16 of 16 items passed, 2673 s
   PASS  sdc          23 of 23 items passed, 2678 s
           note: the design's flow.sdc names constraints/lvp_flow.sdc, which the main [[mode]] does not list
   PASS  rtl          6 of 6 items passed, 3051 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 97 s
           note: the project is over 3 GB, so its copies lack 130 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lvp_freeze: 32 passed; not applicable: antenna, levels

so19 ended with SIGNOFF PASS lvp_freeze (31 passed, the record written and
not compared). In so20 the ``frozen`` check kept outline, ports, pins, pin
order, placement, base layers and clock tree, the clock tree with the two
changes that the exception allows, and gave 0 cells added, removed, moved or
resized and 135 nets rerouted, which the goals bound exactly. The two faults
were caught:

.. code-block:: text

   taken_flop_in_map    the command exited with 2 and printed 'a spare flop of build/freeze/spare_map.txt, lies on chain'
   layers_base_changed  the command exited with 2 and printed 'layer compare FAIL'

After so20 the target ran, on the release 1.3 layout:

.. code-block:: text

   spare chains: equal to release 1.1
   spare map: 1120 spares left of 1170, 50 taken, written to build/freeze/spare_map.txt
   chain growth PASS: the chains of build/spare/scan_chains.txt with 14 flops stitched in as planned
   layer compare PASS: 12 layers differ, all metal or via (M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0,
     M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0,
     M6 drawing 60/0, V6 drawing 65/0, M7 drawing 70/0)
   scan shift PASS: 10723 scan flops on 9 chains
   Vt mix PASS: SLVT 0.9% of 54231 cells, limit 35%
   utilisation PASS: 52.3% without taps, within 2 points of 53%
   lookup latency PASS: every bank and slot 7 cycles
   floorplan check PASS
   four-state check passed on build/freeze/src/rtl
   abstract check (within 2 ps) passed
   clock tree check PASS

The target ended with exit 0. The abstract check's largest difference from
flat timing was 1.50 ps, on the hold of the ``wb`` inputs at TT. The clock
check gave the figures of the integration notes, section "Release 1.3".

Against release 1.2
-------------------

The record of each configuration (``runs/signoff.csv``), release 1.2's
from so16 and release 1.3's from so19. The sign-off's bound for its record
is 2% of a figure, and 2% of the period (22.2 ps) for a slack:

============================  ==============  ==============  ==============
Figure                        Release 1.2     Release 1.3     Change
============================  ==============  ==============  ==============
setup slack, SS               +115.15 ps      +105.79 ps      -9.36 ps
hold slack, FF                +7.31 ps        +7.17 ps        -0.14 ps
power, workload               35.307 mW       35.308 mW       +0.00%
cell area                     8,559.7 um2     8,559.7 um2     0
wire length                   598,398 um      599,951 um      +0.26%
core and die area             unchanged       unchanged       0
timed endpoints, exceptions   45,628, 10      45,684, 10      +56, 0
synthesized cells             45,433          45,344          -0.20%
predictions, searches         3.0, 5.0        3.0, 5.0        0
lookup latency                7 to 7          7 to 7          0
============================  ==============  ==============  ==============

The static drop was VDD 1.61% and VSS 1.48% in so20, as in so17. The setup
slack fell on counter 0, whose freeze gate and its wire come on top of the
carry chain (record of runs fz1 to fz9). The timed endpoints grew by 56,
since the spares taken now have signals on their pins. The synthesized cells are those of the patched RTL's synthesis, the
reference for equivalence; the layout's placed cells are unchanged at 54,231.

Hand-off views
--------------

``make freeze-handoff`` wrote these files to ``build/freeze/handoff`` in the
clean checkout. The LEF, the Liberty views, the constraints and the spare map
are committed in ``handoff/release_1.3/``, and the sign-off's ``rebuilt``
check found them equal to the ones built.

.. code-block:: text

   8a055b5325d30aeffd2e9a9eb9facaffb08c0cf676cade21fde824f889a85cfa  lvp.gds
   38c36762740030c877c9b7d267c8eed812661b9df9ba25306ce8fee736e4be08  lvp.v
   dbab0998a991e47a7f5d907c88e24f414f24d8940ca165591dad637fe7fba08b  lvp.lef
   a815399fc6c397454af0a5f4709ecc190ffa5b4a91972ae2ace0acf945f7aba5  lvp_SS.spef
   a815399fc6c397454af0a5f4709ecc190ffa5b4a91972ae2ace0acf945f7aba5  lvp_TT.spef
   a815399fc6c397454af0a5f4709ecc190ffa5b4a91972ae2ace0acf945f7aba5  lvp_FF.spef
   8819b3fdbeadb6566fa403e470594b5c3ee1bb11916a44a8b0ac544a93031b83  lvp_func_SS.lib
   085399c6d55e08343d7f1e6bb0939f5e347dd38d406551df6159f0eb0f5579e8  lvp_func_TT.lib
   436253ff0766b6f7469f1f069e88c2dd57858802f9b943b8dcc7b35e03029275  lvp_func_FF.lib
   2a12a62c4f761c6189b3e27f6d4ab9ffd51125e79fae77e2db14e783c74184f7  constraints/lvp_func_SS.sdc
   b02f4dde3ae6bdfebaca7b1c89858e97b56ae1052fbfc3151104836a047411af  constraints/lvp_func_TT.sdc
   12e2e58d09e70ac33a37cb1f4a7876b078f5a94d6f74d3814701531a99c2088f  constraints/lvp_func_FF.sdc
   bd92e5f6f8935412dc5d1c33aca131dd6c1f15dacb36c9ab7c3502f54325f464  constraints/lvp_shift_SS.sdc
   054e6a7bdb2edfd4d2551cb3e4814e666df35a087ecdfccd7c39ba9a9ac47cfc  constraints/lvp_shift_FF.sdc
   d973d6a50339bfbf6ed4d577e07edda570ca80b484be893590f8ea5ca955cbb7  lvp_spares.txt

The three parasitics files are one extraction, written once for each corner's
name, as in the earlier releases.
