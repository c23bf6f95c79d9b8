Run so5: whole sign-off of run pd63, from a clean checkout
==========================================================

A clean checkout of commit 33cb84a, with ``build/`` empty, ran
``make signoff`` with 8 jobs. Synthesis, the flow, the ECO and the hand-off
views took 14 min 49 s, and the ECO found the layout closed. Its final DEF,
netlist and views were equal to those that the project's own build folder
held from run pd63, and its GDS differed only in the dates of its library and
structure headers. The own checks, the abstract check and the clock check
passed. The sign-off command, called with ``--release --record``, stopped at
once, since a release compares its figures with a record that an earlier run
wrote.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run signoff/lvp.toml -j 8 --record`` on the same layout then took
33 minutes. Every check but one passed, the die-area goal and the ten planted
faults of the own checks among them. The kit's DRC deck found 18 markers of
one rule in the stacks over the metadata macros of bank 3.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1251 s
           fail rule/V7.M7.EN.1: 18 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (70.99, 96.80) in lvp, (70.99, 93.56) in lvp, (75.02, 93.28) in lvp and 15 more; stock blocks have none
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 64 s
   SIGNOFF FAIL lvp (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, record

Cause and fix
-------------

The markers stand 3.24 um apart on the M5 straps of the metadata macro, at
the stacks that the grid checks keep (one in six). The grid script put the
cuts of these stacks on the M6 and M7 tracks, with minimum pads on M6 and M7,
since run pd27, whose stream no sign-off had read. A stack's cuts then stood
apart: at (70.99, 96.80) um the M6 to M7 cut lay at y = 96.784 um and the M7
to M8 cut at 96.795 um, and the M7 pad from 96.749 to 96.819 um enclosed the
M8 cut by 30 nm below and 8 nm above.

Run pd64 kept full M7 pads, but the grid builder still drew the same pad to
the minimum area, and a sign-off run of the DRC check alone (dr64) found the
same 18 markers. Run pd65 drops the track placement, so each stack's cuts are
concentric, and the M7 pad (96.760 to 96.830 um) encloses the M8 cut by
19 nm above and below. Global routing still ended with no overflow.

.. code-block:: text

   pd64   NEW M7 32 + SHAPE DRCFILL ( 70992 96749 ) ( 70992 96819 )
          NEW M7 0 + SHAPE STRIPE ( 70992 96795 ) via7_8_120_130_1_1_78_78
          NEW M6 0 + SHAPE STRIPE ( 70992 96784 ) via6_7_120_32_1_1_66_66
   pd65   NEW M7 32 + SHAPE DRCFILL ( 71004 96760 ) ( 71004 96830 )
          NEW M7 0 + SHAPE STRIPE ( 71004 96795 ) via7_8_32_130_1_1_78_78
          NEW M6 0 + SHAPE STRIPE ( 71004 96795 ) via6_7_32_32_1_1_66_66

==================================  ==============  ==============
Figure                              so5 (pd63)      so4 (pd13)
==================================  ==============  ==============
Setup, ``func``, SS                 +84.5 ps        +125.8 ps
Hold, FF                            +10.5 ps        +8.0 ps
Setup, ``shift``, SS                +828.0 ps       +862.7 ps
Port registers from the mean        22.6 ps         18.4 ps
Clock skew                          42.5 ps         30.5 ps
Power (macros)                      34.9 (23.5) mW  29.2 (17.9) mW
Drop, VDD                           1.51 %          1.48 %
Drop, VSS                           1.58 %          1.88 %
Placed cells                        53,267          54,644
Die area                            34,451 um2      34,536 um2
DRC markers                         18              0
==================================  ==============  ==============

The drop of so5 carries the macro power that the specification assumes; that
of so4 the macros' Liberty power alone.
