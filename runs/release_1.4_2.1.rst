Releases 1.4 and 2.1
====================

Releases 1.4 (900 MHz) and 2.1 (1.0 GHz) are layout rs2 (``runs/rs2_reset.rst``):
the RTL of release 1.3 with the reset and control loop mends, laid out once for
1,000 ps in the die and with the pins of release 1.3. Both were signed off from
a clean checkout by the release target.

How it was made
---------------

1. A clean checkout with ``build/`` an empty folder, an empty home folder and
   the lock folder beside it was made at commit d0e48b6 and brought by
   ``git pull`` to 91c2faa, where ``make release-layout`` built rs2 from
   synthesis to its stream and both sets of views with 8 threads, and to
   92a4d78, where only the hand-off constraints were written again. Its views
   were committed as 654d7b2.
2. In that checkout at 654d7b2, ``make signoff SIGNOFF_ARGS="--release
   --record"`` ran on 2026-12-23 for 110 min 16 s and ended with exit 0. The
   layout and views were up to date, so the target went straight to the spare
   map and chains, then signed off ``lvp_900`` with ``--record`` (so26) and
   ``--release`` (so27), and ``lvp_1g`` likewise (so28, so29), each ending with
   SIGNOFF PASS. The own checks, the spare distance, the utilisation, the
   supply pins, both abstract checks and the clock check followed and passed.
3. The records that so27 and so29 compared with are those that so26 and so28
   wrote into ``runs/signoff.csv``, committed from that checkout.

Sign-off
--------

The last lines of so27 (``lvp_900``, ``--release``):

.. code-block:: text

           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       16 of 16 items passed, 1788 s
   PASS  sdc          23 of 23 items passed, 1789 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
           note: the project is over 3 GB, so its copies lack 77 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7 bench_lookup_latency_max=7 bench_sustained_from_ns=701 bench_sustained_to_ns=1669.8 bench_reset_write_completion_max_pclk=5 synth_cells=45322 d
   SIGNOFF PASS lvp_900: 32 passed; not applicable: antenna, levels

The last lines of so29 (``lvp_1g``, ``--release``):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1451 s
   PASS  clocks       16 of 16 items passed, 1452 s
   PASS  constrained  19 of 19 items passed, 1452 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          23 of 23 items passed, 1453 s
           note: the design's flow.sdc names constraints/grade/lvp_flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 40 s
           note: the project is over 3 GB, so its copies lack 76 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_predictions_per_cycle=3 bench_cvu_searches_per_cycle=5 bench_lookup_latency_min=7 bench_lookup_latency_max=7 bench_sustained_from_ns=634 bench_sustained_to_ns=1506 bench_reset_write_completion_max_pclk=5 synth_cells=45322 die
   SIGNOFF PASS lvp_1g: 32 passed; not applicable: antenna, levels

Own checks after the sign-off runs:

.. code-block:: text

   reset check PASS on build/grade/src/rtl
   scan-shift         PASS    8 s
   vt-check           PASS    3 s
   latency-check      PASS    3 s
   floorplan-check    PASS   16 s
   four-state-check   PASS    1 s
   reset-check        PASS    2 s
   spare distance PASS: 12.827 um, at most 15 um
   utilisation PASS: 52.6% without taps, within 2 points of 53%
   supply pins PASS: 2 pins equal to handoff/release_1.3/lvp.lef
   abstract check (within 2 ps) passed
   abstract check (within 2 ps) passed
   clock tree check PASS

Views
-----

SHA-256 of the views of release 2.1 (``build/grade/handoff/SHA256SUMS``):

.. code-block:: text

   42b26730d6184462b87fd22b47b384fc1d00f311d5da79bc6b4e9f0d4e78f1ab  lvp.gds
   ce64f8e8349743ccd7f144e165e22430ca4b8d6cb404a2be11b2b5631cb449d6  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   267695bfd935cb3d4fd86d763231d3eab46b1ea028a76e73804c754ee396cec3  lvp_SS.spef
   267695bfd935cb3d4fd86d763231d3eab46b1ea028a76e73804c754ee396cec3  lvp_TT.spef
   267695bfd935cb3d4fd86d763231d3eab46b1ea028a76e73804c754ee396cec3  lvp_FF.spef
   b6da9b16686be8e78c4b7a29bde7a8f4531cbbceee2c8a49a652e472252ca0b4  lvp_func_SS.lib
   0400c9128e86b7ae8226c28d7c707702212389a19d9f74c56daa94bcc8d9b027  lvp_func_TT.lib
   4c7c2ea766abf20f5e0b7ab51a356741a1189d60ea43ce2eb1b9eb35bfd32242  lvp_func_FF.lib
   8d449b92191641446d0e83472e33002246df34f8b6c8dc254f35e6db2b105590  constraints/lvp_func_SS.sdc
   f2aac0993c93b25e46b77bc02a767ef192e7656092ea507d9631b868b25e0de5  constraints/lvp_func_TT.sdc
   9c0c97a8c808c6765cfaaf9c162650aaf99b1ac8cfaa3dba981374cf76e97327  constraints/lvp_func_FF.sdc
   2c3d25be1cd654cff8021e134d699068e089bd6bb71cd0878f7c0d96332216e1  constraints/lvp_shift_SS.sdc
   274b7502aa9db5003b180a6d8245d8cddf81697a0909f0c38909841df5a10db3  constraints/lvp_shift_FF.sdc

SHA-256 of the views of release 1.4 (``build/grade/handoff_900/SHA256SUMS``):

.. code-block:: text

   42b26730d6184462b87fd22b47b384fc1d00f311d5da79bc6b4e9f0d4e78f1ab  lvp.gds
   ce64f8e8349743ccd7f144e165e22430ca4b8d6cb404a2be11b2b5631cb449d6  lvp.v
   5765b7be85f43835f158be5cdd82d50ebf139accae36de12bddcb53ae1399b09  lvp.lef
   267695bfd935cb3d4fd86d763231d3eab46b1ea028a76e73804c754ee396cec3  lvp_SS.spef
   267695bfd935cb3d4fd86d763231d3eab46b1ea028a76e73804c754ee396cec3  lvp_TT.spef
   267695bfd935cb3d4fd86d763231d3eab46b1ea028a76e73804c754ee396cec3  lvp_FF.spef
   186d7f91a872374c6e2e4d9d49899d3dd319bb672259386bdbb96ae600aa1181  lvp_func_SS.lib
   d3ae71ca3c3bc10b11645282bd8ceb5376bc486e6a40bfcc749205dc352cf573  lvp_func_TT.lib
   a7ddee059712a97b0f94745f553bee51ac4df963fcf0bc7cc9f0e68dc5494018  lvp_func_FF.lib
   41cadae8b1623aad35b02063ddda0cac90dcb4e52521a8564305760e36db66ae  constraints/lvp_func_SS.sdc
   5a3d9b74b83e1cf51b50ab5550dd9e76b547ec75dbaf620675cd18d851e62dc7  constraints/lvp_func_TT.sdc
   3603df16581f7c39a048c8d4b7d52ee2c2d80c40caad8808adfa475e81c85ad4  constraints/lvp_func_FF.sdc
   b8a6bee32111047ca7055399393a30b9a50bb5e0844a9d242cf49dff5aa4575c  constraints/lvp_shift_SS.sdc
   d7be92034fe0816facb8f584d6113027ed31a95ada89520e4f5e80e0e4bbad47  constraints/lvp_shift_FF.sdc

The LEF, Liberty views, constraints and spare map of each are kept in
``handoff/release_2.1/`` and ``handoff/release_1.4/``, and sign-off found each
equal to the one built (``rebuilt``, 10 of 10 in every run). The stream,
netlist and parasitics are the same files for both products.
