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
added, from a sum of 3 flops and 15 gates. The plan above has 12 gates, and
the goal was set to 15 to 18 before the configuration's first sign-off run.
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

Not checked here
----------------

The run's timing is the flow's, with the flow's constraints. Sign-off's
timing, equivalence, frozen and layout checks of the ECO layout are in the
records of the sign-off runs.
