Run eco4: the stride disable on the layout of release 1.0
=========================================================

The stride disable of release 1.1 was made by ``make stride-eco``
(``flow/stride_eco.tcl``) on ``build/eco/lvp.odb``, the routed layout of
release 1.0 after its timing ECO (layout run pd65, release commit 817f14f),
rebuilt in the project's build folder. The script reads the names of the new
registers from the synthesis of the patched RTL, adds the cells, connects
them by query, legalises them into free sites with every other cell locked,
removes the wires of the nets it touched and routes them again, and then
times both corners on the extracted wires. The run used 8 threads on
2026-12-21. The whole target took 32 s, the stream merge 13 s of it.

Plan
----

The targets were counted at gate level before the first ECO run, from the
release 1.0 netlist and the structure of the neighbouring registers that the
new ones copy.

======================================  ======  ==========================================
Part                                    Cells   Built as
======================================  ======  ==========================================
CTRL bit [2], ``pclk``                  3       scan flop, inverter for the hold term,
                                                AO32 as CTRL bit [1] (write enable,
                                                reset, data from the input buffer of
                                                ``apb_pwdata[2]``)
held word bit [5], ``pclk``             3       scan flop, inverter, AO32 as bit [4]
core copy bit, ``clk``                  2       scan flop, OAI22 as threshold bit [2]
read data bit [2]                       1       OA21 on one input of the read
                                                multiplexer's product
prediction gate, each slot              6       AO21 of the two sides' stride class and
                                                the core copy, AND2 with the old
                                                prediction bit
hold buffers                            0 to 3  an allowance for the new data paths
======================================  ======  ==========================================

The new paths copy release 1.0 paths whose hold slack at FF was 13.8 ps
(CTRL bit [1] data), 16.4 to 21.3 ps (scan inputs of the neighbours) and
37.2 to 111.3 ps (held word, core copy, read data and prediction), measured
with OpenROAD on the pd65 DEF and its extracted FF parasitics, against the
flow's margin of 10 ps. So no hold buffer was expected, and an allowance of
three was kept. The change touches 41 nets: 15 new ones and 26 of release
1.0 that gain or lose a pin (4 of the CTRL bit's gate inputs, 2 of the held
word's, 2 of the core copy's, the read multiplexer's input and the CTRL
select, the 3 old prediction bits, the 6 stride class outputs, 3 clock
leaves, one scan enable and the 3 scan links that the new flops join).

The goals of ``signoff/lvp_eco.toml`` were first written as 18 to 21 cells
added, from a sum of 3 flops and 15 gates. The plan above has 12 gates. The
slip was seen in the report of the script's second run, which added the 15
planned cells, and the goal was set to 15 to 18 then, before the
configuration's first sign-off run. The first run had stopped on the script's
own check of moved cells, which counted the filler cells that it places again.
Cells moved 0 and nets rerouted at most 44 (41, and one for each hold buffer)
stood as written.

Result
------

The script added 15 cells and touched 41 nets, as planned. The new hold
paths all met the 10 ps margin at FF, so the repair step, which would run
with every other cell and net held by ``dont_touch``, was not entered, and no
hold buffer was added. The detailed route cleared its 14 markers in five
iterations. No cell of release 1.0 moved, changed or went.

.. code-block:: text

   [INFO FLW-1002] change: 41 nets routed again, 26 of them had wires.
   [INFO FLW-1004] change: new paths' worst setup 391.1 ps, worst hold 16.0 ps.
   [INFO FLW-1005] change slow setup worst    109.4 ps, 0 failing ends
   [INFO FLW-1005] change slow hold  worst     29.8 ps, 0 failing ends
   [INFO FLW-1005] change fast setup worst    360.9 ps, 0 failing ends
   [INFO FLW-1005] change fast hold  worst     11.3 ps, 0 failing ends
   [INFO FLW-1011] Stride disable added 15 cells and routed 41 nets again.

Each new flop joined the clock leaf of the register whose structure it
copies, and went into that leaf's chain behind a flop of the same leaf whose
successor is on it too:

.. code-block:: text

   scan link u_apb.cvu_enable -> u_apb.stride_disable -> u_ctrl_sync.u_ack_sync.q on leaf clknet_leaf_5_pclk
   scan link u_ctrl_sync.u_ack_sync.first_stage -> u_ctrl_sync.held_word[5] -> u_ctrl_sync.held_word[4] on leaf clknet_leaf_6_pclk
   scan link u_ctrl_sync.threshold[2] -> u_ctrl_sync.stride_disable -> u_ctrl_sync.threshold[0] on leaf clknet_leaf_26_clk

Chain 4 (``clk``) grew from 1,292 to 1,293 flops and chain 8 (``pclk``) from
371 to 373. The chain report was rebuilt from the ECO netlist
(``scripts/scan_chains.py``), which gives the flow's own report of release
1.0 exactly when run on that netlist.

The slack of every end that a new cell reaches, from the script's report, at
the flow's constraints on extracted wires. Without a repair these are both
the figures before and after repair.

================================================  ==========  ========  ==========  ========
End                                               Setup SS    Hold SS   Setup FF    Hold FF
================================================  ==========  ========  ==========  ========
``u_apb.stride_disable/D``                        4600.1      44.2      4773.3      16.0
``u_apb.stride_disable/SI``                       9869.1      46.8      9915.9      19.1
``u_ctrl_sync.u_ack_sync.q/SI``                   9860.8      53.4      9912.7      22.3
``u_ctrl_sync.held_word[5]/D``                    9724.7      85.5      9833.9      38.4
``u_ctrl_sync.held_word[5]/SI``                   9876.8      43.0      9919.1      16.5
``u_ctrl_sync.held_word[4]/SI``                   9859.2      53.4      9911.3      22.0
``u_ctrl_sync.stride_disable/D``                  391.1       103.3     701.5       47.3
``u_ctrl_sync.stride_disable/SI``                 948.9       67.3      1013.4      28.8
``u_ctrl_sync.threshold[0]/SI``                   848.1       129.6     974.4       61.9
``u_return.predict_made[0]/D``                    597.4       120.5     826.0       56.0
``u_return.predict_made[1]/D``                    505.1       115.9     754.9       52.3
``u_return.predict_made[2]/D``                    597.3       128.3     791.9       62.3
================================================  ==========  ========  ==========  ========

The new CTRL bit takes ``apb_pwdata[2]`` behind its input buffer, as CTRL
bit [1] takes bit 1, so its hold path is that of the register beside it
(13.8 ps at FF in release 1.0, 16.0 ps here).

Routing
-------

The sign-off command counts 44 nets rerouted, three more than the script
touched. ``make stride-rerouted`` compares the wiring of every net in the
start and final DEF:

.. code-block:: text

   nets with changed wiring: 44, of which the ECO touched 41
   moved by the router, not touched by the ECO: _003030_
   moved by the router, not touched by the ECO: _038376_
   moved by the router, not touched by the ECO: net7683

The router loads the existing wires and may move them to clear its markers.
Each of the three moved a few segments near the new cells: ``_003030_`` and
``net7683`` beside the CTRL and held word bits, ``_038376_`` beside the gate
of slot 1. Two trials did not stop it: ``dont_touch`` on every net that the
script left alone gave the same layout byte for byte, and one site of
padding on each new cell moved five nets. The figure stays within the goal
of 44 only through the unused hold buffer allowance, so the script does not
meet "reroutes only the nets it touched" in full. Holding the other wires
as special nets in a scratch session was not tried.

A second run of the script into another folder gave the same DEF byte for
byte.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/lvp_eco.toml -j 8 --record`` on this layout (run so8,
commit c3b184e, 26 min) ended with SIGNOFF PASS and wrote the configuration's
record. The frozen items and the ECO's goals:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         outline 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, placement 0 changes
   PASS  goals        10 of 10 items passed, 0 s
         cells_added 15 (at least 15, at most 18), cells_moved 0 (at most 0), nets_rerouted 44 (at most 44)
   SIGNOFF PASS lvp_eco: 31 passed; not applicable: antenna, levels, record

``equiv`` proved the ECO netlist equal to the synthesis of the patched RTL,
``rtl`` matched it with the patched RTL, and ``crossings`` took the new held
word bit under the held word's entry, each at its first run.

====================================  =================  =================
Figure                                Release 1.0, so7   Release 1.1, so8
====================================  =================  =================
placed cells                          53,046             53,061
cells added, moved                    --                 15, 0
nets rerouted                         --                 44
setup slack, ``func``, SS             +115.1 ps          +115.1 ps
hold slack, ``func`` and ``shift``,   +9.3 ps            +9.0 ps
FF
routing markers, DRC markers          0, 0               0, 0
static drop, VDD and VSS              1.60%, 1.48%       1.60%, 1.48%
power                                 35.1 mW            35.1 mW
====================================  =================  =================

The worst hold end is the same in both, ``scan_in[6]`` to the scan input of
``u_return.count_predictions[1]``, a path of release 1.0 that the ECO did not
touch. It lost 0.36 ps. Its flop stands at (30.6, 95.9) um, 10 to 20 um from
the new CTRL, held word and core copy cells, so new wires nearby may have
changed its coupling, but the cause was not traced.

Left open: the core copy's slew
-------------------------------

The core copy register is an ``SDFHx1`` like the neighbour it copies, and its
output drives the gates of the three slots about 80 um away, where the
threshold's core copy has two ``INVx2`` on its way. Sign-off's electrical
check passed, but its worst slew is now that net's, 318.8 ps at SS at
``stride_eco_11/B`` against the limit of 320 ps, where release 1.0's worst was
227.9 ps. Two copies of the run with the register one or two sizes up, timed
in OpenROAD on the script's own extraction, gave at SS:

================  ============  ==============  =====================================
Core copy cell    Slew at SS    Nets rerouted   Note
================  ============  ==============  =====================================
``SDFHx1``        317.0 ps      44              this run
``SDFHx2``        193.2 ps      45              the router also moved a clock net
``SDFHx4``        128.6 ps      44              same cells and nets as this run
================  ============  ==============  =====================================

The ``SDFHx4`` register would meet every target of the plan with margin on the
slew. It was found after the release run of this layout had started and is
not in release 1.1; it stands as the first change for the next ECO.

Not checked here
----------------

The run's own timing is the flow's, with the flow's constraints. The ECO's
hold repair step was written but not entered, since no new path needed it, so
it has run only in this script's reading and not on a layout.
