Run pd1: first clock tree
=========================

The first clock tree was built on the placed design with BUFx8, BUFx12f and
BUFx16f buffers, a skew bound of 25 ps and clock wires estimated as M5. Setup
and hold were then repaired with a hold margin of 15 ps.

The tree itself met its bound. Hold repair inserted 6,099 buffers. Of the
endpoints under the margin at the fast corner, 1,709 were scan shift inputs,
1,049 input registers, whose external hold budget is 0 ps, and 557 write data
pins of the macros (counted on the same tree built again in a session of its
own).

.. code-block:: text

   [INFO CTS-0901]  Latency 265.6 - 281.6 ps, skew 16.0 ps, largest slew at a register 38.3 ps, wire 30104 um
   [INFO RSZ-0032] Inserted 6099 hold buffers.
   4_1_cts slow  setup worst    149.5 ps  tns        0.0 ps  failing 0
   4_1_cts fast  hold  worst     14.9 ps  tns        0.0 ps  failing 0

The clock check failed. The tree builder balances each bank's macro clock gate
against the registers, so the macros were clocked up to 6.2 ps after the
registers that launch into them, where the plan wants them no later.

.. code-block:: text

   u_bank1.u_sram_meta.u_macro      slow       280.2           187         274.0       -6.2
   clock tree check FAIL: 22 failed

Cause and fix
-------------

The macro clock gates sit on leaf nets of the tree. In run pd2 the hold margin
came down to 10 ps, and the post-tree hook was to feed each macro gate from the
net one level higher in the tree. In run pd2 the hook found no gate to move,
because the tree builder had put a buffer between each gate and its macros.
The hook now follows the gate's output through buffers to the macros (run pd3).

=========================  ==========  ==========  ==========
Figure                     pd1         pd2         pd3
=========================  ==========  ==========  ==========
Hold margin                15 ps       10 ps       10 ps
Hold buffers at the tree   6,099       4,680       3,827
Setup, slow                +149.5 ps   +155.1 ps   +155.4 ps
Hold, fast                 +14.9 ps    +10.0 ps    +10.0 ps
Worst macro lead           -6.2 ps     -6.2 ps     +8.2 ps
Clock check                FAIL        FAIL        PASS
=========================  ==========  ==========  ==========

The figures of pd1 to pd3 rest on placement estimates. The record of run pd8
gives the lead on the routed design.
