Denpasar-LVP specification
==========================

Denpasar-LVP is the load value predictor and constant verification unit (CVU)
of one server core. Each of the 64 cores of the processor holds one copy. The
block is one flat level, ``lvp``, built in ASAP7 for a 900 MHz core clock, with
16 SRAM macros and about 50,000 placed cells. Release 2.0 is the same function
laid out anew for a 1.0 GHz core clock, as section "Release 2.0" gives.

Every interface is a valid-qualified pipeline without back-pressure, so the
block does not stall the core. Predictions are advisory. A request that cannot be
served is answered with no prediction or dropped, and the event is counted.

The predictor follows "On Augmenting Trace Cache for High-Bandwidth Value
Prediction" (Lee and Yew). From its section "Proposed Scheme" it takes the
update at writeback and the per-table queues that drop requests when full. From
its section "A Hybrid Value Predictor with Dynamic Classification" it takes the
last, stride and unknown classes, chosen from successive strides, with a
saturating confidence and a threshold. The trace-cache value buffer of that
paper is not part of this block, and neither is its two-level predictor.

The ports, registers and every ordering rule seen at them are given in the
Denpasar-LVP interface specification. This document gives the design behind
them and its sizes.

Units
-----

======================================== =============================================================
Unit                                     Function
======================================== =============================================================
``lvp_lookup``                           dispatch input registers, bank decode, priority among lookups
``lvp_bank`` (eight copies)              request select, training queue with forwarding, macros, read capture
``lvp_return``                           bank select, tag compare, stride add, threshold and stride disable, output registers
``lvp_train``                            writeback input registers, row update, routing to the bank queues
``lvp_cvu``                              CVU entries, load searches, invalidations, frees and inserts
``lvp_apb``                              APB3 slave and registers
``lvp_ctrl_sync``                        request and acknowledge loop between ``pclk`` and ``clk``
``lvp_counters``                         event counters
``lvp_init``                             metadata sweep after a core reset
``lvp_sram_value``, ``lvp_sram_meta``    macro wrappers
``lvp_clock_gate``, ``lvp_sync``,        clock gate and synchroniser wrappers
``lvp_reset_sync``
======================================== =============================================================

The wrappers are the only modules that name kit cells or macros. The parameter
``CVU_ENTRIES`` sets the number of CVU entries. The plan allowed 16 to 48 and
fixed it once, after the first synthesis, at the value that brings the placed
cell count nearest to 50,000. Trial runs of synthesis and placement (taps and
macros not counted) gave the counts below, so it is 28.

======= ================= ==============
Entries Synthesized cells Placed cells
======= ================= ==============
26      44,643            48,979
28      45,315            49,790
30      46,450            51,215
======= ================= ==============

The plan's size estimates below assume 32 entries.

Value table
-----------

The table has 2,048 direct-mapped entries in eight banks of 256 rows. Each bank
holds one ``fakeram_256x64`` for the last value and one ``fakeram7_256x34`` for
the metadata. Both are single-port macros. The PC fields are fixed as follows.

=============== ====== ================================================================
Field           Bits   Definition
=============== ====== ================================================================
bank            3      ``pc[2:0] ^ pc[5:3]``
row             8      ``pc[10:3]``
table index     11     ``{bank, row}``
tag             12     ``pc[22:11] ^ pc[34:23] ^ pc[46:35] ^ {11'b0, pc[47]}``
=============== ====== ================================================================

The bank hash spreads both byte-aligned and 4-byte-aligned streams of load PCs
over all eight banks. Bank and row together are a one-to-one function of
``pc[10:0]``, so two PCs share an entry when their low 11 bits are
equal, and the tag tells them apart.

A metadata row holds 34 bits.

========= ============ ==================================================
Bits      Field        Encoding
========= ============ ==================================================
[33]      valid        1 when the row has been written by training
[32:21]   tag          tag of the PC that wrote the row
[20:5]    stride       signed 16-bit stride
[4:2]     confidence   unsigned, 0 to 7, saturating
[1:0]     class        0 unknown, 1 last, 2 stride, 3 reserved
========= ============ ==================================================

Class 3 is never written and is treated as unknown wherever it is read. The
value row holds the last value, 64 bits.

The macros cannot be reset and start with random contents. After a core reset
``lvp_init`` writes every metadata row of all eight banks with zero, which
clears the valid bit, one row per cycle in all banks at once. The value rows
are not cleared, because a row with the valid bit clear is never used.

Lookup
------

A lookup presented in cycle t is registered at edge L1, the end of cycle t. Edge
Ln is the n-th rising edge of ``clk`` counted that way. The result leaves the
block in cycle t+7 for every bank and slot.

====== ======================= ================ ===============================================================
Edge   Register                Place            Work in the following cycle
====== ======================= ================ ===============================================================
L1     dispatch input          north centre     tag hash, bank decode, priority, transport to the banks
L2     bank request            bank channel     choice of lookup or queue head, macro inputs, queue row compare
L3     macro clock             macros           macro access, selection of the queued row for forwarding
L4     read capture (98 bits)  bank channel     transport toward the centre, pre-selection per slot and side
L5     return                  centre           final select, tag compare, 64-bit stride add, threshold and stride disable
L6     prediction              north centre     transport to the edge
L7     output                  north edge       drives the ``ren_`` ports
====== ======================= ================ ===============================================================

Lookups to one bank in one cycle are served in slot order. Slot 0 wins over
slot 1, and slot 1 over slot 2. A lookup is granted when it wins its bank, the
predict enable is set and the sweep is not running, all in the cycle after L1. A
granted lookup holds its bank's macros at L3. A lookup that is not granted is
still answered, with no prediction.

The row a granted lookup sees is the newest entry for that row in the bank's
training queue as the queue stands after edge L3, or else the macro data read at
L3. The lookup hits when the row is valid and its tag equals the lookup's tag.
For a granted hit the value returned is the last value, plus the sign-extended
stride when the class is stride. It is returned for every class, whether or not
a prediction is made, because training derives the stored value from it. The
prediction bit is formed as follows, with the threshold (``thr``) and the
stride disable both taken from the core copy in the cycle after L5.

::

   ren_predict = granted & hit & (conf >= thr) & (class == last | class == stride)
               & ~(stride_disable & (west_stride | east_stride))

Here ``west_stride`` and ``east_stride`` are the slot's L5 return registers
that hold "the class of the row from that side is stride" (class code 2). The
return register of the side that does not serve a slot holds 0, because the
pre-selection ORs only the banks of its side that the slot selected, and a slot
that is not granted selects none. Class 3 is never written and makes no
prediction. The stride disable clears the prediction bit alone, so the value
and the snapshot, and with them training and the table contents, do not depend
on it.

Each result carries a snapshot that the core returns with the training of the
same load.

=========== ====== ==========================================================
Field       Bits   Content
=========== ====== ==========================================================
granted     1      the lookup won its bank while enabled and not sweeping
hit         1      granted and the row was valid with an equal tag
stride      16     the row's stride, for a granted hit, else 0
confidence  3      the row's confidence, for a granted hit, else 0
class       2      the row's class, for a granted hit, else 0
=========== ====== ==========================================================

Training
--------

Three results a cycle arrive from writeback, each with its PC, the loaded value,
the value the load received from the lookup and the snapshot. A training
presented in cycle t is registered at T1 (end of t). The new row and its bank
are registered at T2 (end of t+1), and the row enters its bank's queue at T3
(end of t+2). The new row is computed from the training alone, so the table is
only written and is not read for an update.

A training whose snapshot is not granted carries no information and is ignored.
A granted training without a hit allocates the row. A granted hit updates it.
The classification follows the dynamic classification of the reference with one
value and one stride per row, as in its section "A Hybrid Value Predictor with
Dynamic Classification". A stride that does not repeat lowers the confidence,
in place of moving the load to a two-level predictor.

The update uses the snapshot fields as carried (``wb_conf``, ``wb_class``,
``wb_stride``) and the value carried (``wb_pred_value``).

1. The stored last value is recovered as ``last = wb_pred_value - s``, where
   ``s`` is the sign-extended ``wb_stride`` when ``wb_class`` is stride and 0
   otherwise.
2. The new stride is ``d = wb_value - last``, modulo 2^64. It fits when it lies
   in the signed 16-bit range. The stride is the same when it fits and
   ``d[15:0]`` equals ``wb_stride``.
3. The row is written as in the table below, always with value ``wb_value``,
   valid 1 and the tag of ``wb_pc``.

================ ================================= ======================= ==================================================
Case             Confidence                        Stride                  Class
================ ================================= ======================= ==================================================
new row          0                                 0                       unknown
same stride      ``min(wb_conf + 1, 7)``           ``wb_stride``           last when ``wb_stride`` is 0, else stride
other stride     ``max(wb_conf - 1, 0)``           ``d[15:0]`` if it fits, unknown when the new confidence is 0,
                                                   else 0                  else ``wb_class``
================ ================================= ======================= ==================================================

When each lookup of the load follows the training of its previous result, a
load that always returns one value is therefore classed last at its second
result and reaches confidence 2 at its third. A load with a constant non-zero
stride is classed stride at its third result and reaches confidence 2 at its
fourth. With the default threshold of 2, taken from the reference's section
"Last Value Predictor", their lookups predict from then on. The
difference ``wb_value - wb_pred_value + s`` can be formed as one three-operand
sum, which keeps the update within one cycle.

Each bank has a training queue of four entries. An entry is a complete row: row
address, value and metadata. The queue is a write buffer. A training whose row
is already queued overwrites that entry in place (merged). Otherwise it takes a
free entry (written), and when none is free it is dropped. Up to three trainings
can enter one queue at one edge, in slot order, so the later slot wins on one
row. A row is held by at most one entry.

At every edge a bank's macros do one of four things: a sweep write, a lookup
read, a write of the queue head, or nothing. The head is written only at an edge
before which no lookup holds the bank, so lookups always win. A bank that is
looked up every cycle does not drain. Forwarding from the queue keeps such a bank
predicting from current rows. A loop that uses at most four rows of a busy bank
keeps each of them queued, merged at every training, and drops nothing. A bank's macro clock is gated off at every edge at
which its macros do nothing.

Constant verification unit
--------------------------

The CVU holds loads that the core treats as constant. Each entry names the
physical register that holds the loaded value. A hit tells the core that the
register still holds what memory would return to the load, so the load's value
can be verified without a cache access.

========= ====== ======================================================
Field     Bits   Content
========= ====== ======================================================
valid     1
address   46     physical address bits 48 to 3, the aligned 8-byte word
offset    3      address bits 2 to 0
size      2      0 for 1 byte, 1 for 2, 2 for 4, 3 for 8 bytes
signed    1      1 for a sign-extending load
preg      9      physical register holding the loaded value
index     11     table index of the load
========= ====== ======================================================

The load inputs, store invalidations, frees and the insert are registered at
the south edge at C1, the end of the presenting cycle n. In cycle n+1 every
search is compared with every entry. At C2, the end of n+1, the valid bits, the
written entry and the load results are registered. Output registers at the north
edge (C3, end of n+2) return the load result in cycle n+3.

A load hits an entry whose address, offset, size and signed fields all equal
its own, unless a store invalidation or a free of the same cycle clears that
entry or the CVU is disabled. A load that crosses its word (offset plus size
greater than 8 bytes) never hits. The register and index returned are those the
entry held during the search. A store invalidation clears every entry of its
word, whatever the offset and size, or every entry of its 64-byte line when its
line flag is set. A free clears every entry that names the freed register. A
load presented in the same cycle as a store to its word, or later, therefore
misses.

An insert belongs to one of the three load searches of its cycle and takes that
load's address, offset, size and signed fields. It is dropped when the CVU is
disabled, when the load crosses its word, when a store of the same cycle covers
the new entry, or when a free of the same cycle names its register. Otherwise it
is written to the entry that its load hit, or else to the lowest entry that was
invalid before the cycle's clears, or else to the entry at the round-robin
pointer, which then advances. The write wins over a clear of the old contents of
the same entry. No key is ever held by two entries. While the CVU enable is
clear, every entry is invalidated in each cycle, searches miss and inserts are
dropped. The complete list of cases is given in the interface specification,
section "Constant verification unit".

Control and counters
--------------------

An APB3 slave on ``pclk`` (100 MHz, asynchronous to ``clk``) holds the
registers. Addresses are byte addresses, and bits [1:0] are ignored.

========================= =========== ====== ====================================== ===================
Address                   Register    Access Fields                                 Reset
========================= =========== ====== ====================================== ===================
0x00                      CTRL        RW     [0] predict enable, [1] CVU enable,    0, by ``presetn``
                                             [2] stride disable, [3] counter
                                             freeze, [31:4] reserved
0x04                      THRESHOLD   RW     [2:0] confidence threshold             2, by ``presetn``
0x10 + 4k, k = 0 to 9     COUNTER k   RO     [31:0] event count, wrapping           0, by ``rst_n``
========================= =========== ====== ====================================== ===================

The reserved CTRL bits must be written 0. They are ignored and read 0.

=== ========================= ==========================================================
k   Counter                   Event
=== ========================= ==========================================================
0   lookups                   a valid lookup registered at L1
1   predictions               a result with a prediction made
2   lookups lost              a lookup that lost its bank to a lower-numbered slot while enabled
3   training written          a training that took a free queue entry
4   training merged           a training that overwrote a queued entry
5   training dropped          a training dropped because its queue was full or the sweep ran
6   CVU load searches         a valid load search
7   CVU hits                  a load result with a hit
8   CVU invalidations         a valid store slot
9   CVU inserts               an insert written to an entry
=== ========================= ==========================================================

The counters live in the core domain. The control word crosses to ``clk`` by a
free-running four-phase request and acknowledge loop with two-flop
synchronisers. At each round trip the ``pclk`` side loads a held copy of the
newest word and raises the request. The ``clk`` side, on the synchronised
request, takes the word into its core copy and raises the acknowledge, and at
the next edge takes a snapshot of all ten counters, so that a snapshot holds
the counters as the newly taken word leaves them. The ``pclk`` side then takes
the snapshot
and drops the request, and the ``clk`` side drops the acknowledge. The data is
stable while the request or acknowledge that carries it is up. The held word
has no reset in any of its seven bits. It is loaded at every launch and read by
the core only while the request is up. The core copy takes all seven bits of the
word at one ``clk`` edge.

======= ================ ==================
Bits    Field            Register
======= ================ ==================
[0]     predict enable   CTRL [0]
[1]     CVU enable       CTRL [1]
[4:2]   threshold        THRESHOLD [2:0]
[5]     stride disable   CTRL [2]
[6]     counter freeze   CTRL [3]
======= ================ ==================

Release 1.0 had the five bits [4:0]. The stride disable and then the counter
freeze were appended as the highest bit so that the other bits kept their
places and names. While the core copy's counter freeze is set, no counter
changes and the events of that cycle are dropped. The interface specification,
section "Counter freeze", gives the edges.

A write to CTRL or THRESHOLD completes only after a round trip launched after
the write has delivered the word to the core. Two writes in quick succession
therefore both reach the core, and a short disable of the CVU always flushes it.
A counter read waits for a snapshot from a round trip launched after the read
began. Register reads complete without waiting. The loop restarts by itself
after either reset.

A round is launched only while the request and the synchronised acknowledge
are low. An APB reset drops the request wherever the round stands, and the
dropped round's acknowledge can still rise whenever ``clk`` runs, however long
after the reset. The reset therefore also raises a flush request, which
crosses to ``clk`` through a two-flop synchroniser of its own. The ``clk`` side
answers it with a flush acknowledge once its synchronised request and its
acknowledge are both low, and they stay low until the next launch. The ``pclk``
side drops the flush request when it sees the flush acknowledge, and launches
again only once the synchronised flush acknowledge is low too. No acknowledge
of a round launched before an APB reset can reach the ``pclk`` side after the
flush, so every round is completed by its own acknowledge, whatever ``clk``
does. While ``clk`` is stopped the flush waits, and with it every CTRL and
THRESHOLD write and counter read, as the interface specification allows.

Resets and initialisation
-------------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes
``lvp_reset_sync``, a two-flop synchroniser on its domain's clock, for both its
assertion and its release, so the reset that the domain's flops see changes
only at an edge of that clock and its distribution is timed like any other
path. No flop has an asynchronous reset. Every flop resets synchronously from
the synchronised reset, so that every flop can become an ASAP7 scan flop, which
has no reset pin. A reset sampled low at an edge EA resets every flop of its
domain at EA+2, as the interface specification gives under "Resets".

Let E0 be the first ``clk`` edge at which ``rst_n`` is sampled high. Every core
flop is held in reset up to and including E1, and E2 is the first edge at which
a core input is registered. The ``pclk`` side is numbered P0, P1 and P2 in the
same way. P2 is the first edge at which an APB transfer is taken, and the first
transfer completes at P3 at the earliest.

============ ======= ==========================================================================
Reset        Clock   Effect when asserted alone
============ ======= ==========================================================================
``rst_n``    clk     clears pipelines, queues, CVU, counters and the core copy of the control
                     word (disabled, threshold 2, stride disable 0, counter freeze 0), then
                     runs the sweep. While ``presetn`` is high and no control write is in
                     progress, the loop delivers the APB word again before the sweep ends, so
                     under the same conditions every outcome from E257 on is deterministic,
                     but for the counter values when the freeze is set.
``presetn``  pclk    returns CTRL, the stride disable and freeze included, and THRESHOLD to their reset
                     values. The loop then carries the disabled word, or a word written from
                     P2 on, to the core. The core domain runs on with its old word until
                     then.
============ ======= ==========================================================================

The sweep writes metadata row k at edge E(2+k), so rows 0 to 255 are written at
E2 to E257. Lookups registered at E2 to E256 are not granted, and trainings
registered at E2 to E256 are dropped and counted. The lookup registered at E257
is the first that can be granted. The CVU and APB do not wait for the sweep.

Clocks and modes
----------------

========= ========= =========== =======================================
Clock     Period    Mode        Use
========= ========= =========== =======================================
``clk``   1.111 ns  ``func``    core clock, 900 MHz
``clk``   10 ns     ``shift``   scan shift, 100 MHz
``pclk``  10 ns     both        APB clock, asynchronous to ``clk``
========= ========= =========== =======================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps in every mode. Setup is
signed off at SS (0.63 V, 100 C), and hold at SS and FF, with 5% on-chip
variation on cells and nets, early and late. Crossings between ``clk`` and
``pclk`` have a maximum delay of one core period (1.111 ns) and no hold check.
The data they carry is held stable for at least two edges of the receiving
clock before it is used, so one core period leaves it settled in time.

Timing budgets
--------------

A register-to-register path in ``func`` at SS has the following budget.

=========================================================== ===========
Item                                                        ps
=========================================================== ===========
period                                                      1,111
setup uncertainty                                           -33
setup of the capturing scan flop (SDFHx1, LVT, SS)          about -30
5% of the uncommon clock latency, up to 150 ps each side    -15
left for the launch path, which carries the 5% late derate  1,033
nominal launch path, 1,033 / 1.05                           984
clock to output of the launching flop (SDFHx1, LVT, SS)     about -90
logic and wire per cycle                                    about 894
=========================================================== ===========

The slow Liberty tables give about 35 ps for a loaded gate (LVT, 20 to 40 ps
input slew, 3 to 6 fF). The platform's extraction settings give about 19 ohm
and 0.17 fF per micron on M5 to M7, so a wire repeated every 100 um costs about
45 ps per 100 um. A cycle therefore holds about 25 gate stages. The estimates
below include the clock to output of the launching flop, or the macro access,
and are held against the 984 ps nominal launch path.

======= ============================================================== ======== ==========
Cycle   Work                                                           Wire um  Estimate ps
======= ============================================================== ======== ==========
L1      tag hash, bank decode, slot priority, fan-out to eight banks   215      430
L2      lookup or queue head, queue row compare, macro inputs          15       200
L3      macro access (240), forwarding select of the queued row        15       350
L4      transport from the bank tiles, pre-selection per slot, side    150      300
L5      side select, tag compare, 64-bit stride add, threshold         75       475
L6      transport to the north edge                                    20       100
T1      three-operand 64-bit sum, fit and stride compare, confidence,  30       630
        class, tag hash
T2      transport to the banks, row compare, merge or append           215      540
        in slot order
T3      queue head to the macro inputs, as L2                          15       200
C1      broadcast to every entry, key compares, clears, hits,          60       645
        insert target, valid and clock-gate enables
C2      transport of the results to the north edge                     150      160
======= ============================================================== ======== ==========

The heaviest cycles are C1 (a 52-bit key compare of five searches over every
entry, with a fanout of 32), T1 and L5. Each keeps more than 300 ps of margin
in this estimate. The L2 and T3 paths end at the macro inputs, whose setup
replaces that of a flop.

The macros have only a typical view, so sign-off derates them by 10%. Their
218 ps access is budgeted as 240 ps, and their inputs need 50 ps of setup and
of hold, 55 ps each after the derate. The bank channel therefore keeps room for
hold buffers on the 118 macro inputs of each bank, and the macro clock pins are
balanced to arrive no later than the bank registers, which helps hold at the
macro inputs and the L3 read path.

Port budgets count from the mean clock arrival at the registers. Every input
goes straight into a register and every output comes straight from one.

========= ============ ========= ===================================== ===========
Ports     Delay        Left      Spent on                              Estimate
========= ============ ========= ===================================== ===========
``disp_`` 445 ps in    633 ps    driver, pin wire, setup               50 ps
``wb_``   555 ps in    523 ps    driver, pin wire, setup               50 ps
``lsu_``  600 ps in    478 ps    driver, pin wire, setup               50 ps
``ren_``  500 ps out   578 ps    clock to output, pin wire, 5 fF load  110 ps
``apb_``  5 ns in/out  4,967 ps  one register and its pin wire         110 ps
========= ============ ========= ===================================== ===========

The left column is the period less the delay and the setup uncertainty, for
example 1,111 - 600 - 33 = 478 ps. The APB inputs and outputs each take half of
the ``pclk`` period, so a path from an APB input straight to an APB output
would have no time at all. The APB outputs are therefore driven by ``pclk``
registers. The external driver is a ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF. Port registers are placed within a few microns of their pins,
and their clock arrival is kept close to the mean, which sign-off checks.

In ``shift`` the clocks run at 10 ns. Shift paths are flop to flop with little
logic, so hold is the concern, and it is repaired with ``scan_en`` left free in
the constraints that the flow repairs with. Only the sign-off modes hold
``scan_en`` by case analysis, at 0 in ``func`` and 1 in ``shift``.

Size and floorplan
------------------

The flop count follows from the widths above.

=================================== ==================================================== =======
Group                               Count                                                Flops
=================================== ==================================================== =======
training queues                     8 banks x 4 entries x 106 bits                       3,392
CVU entries                         32 entries x 73 bits                                 2,336
lookup pipeline                     L1, L2, L4 (8 x 98), L5 (3 slots x 2 sides x 98),    2,350
                                    L6, L7 and the tags carried to L5
training pipeline                   T1 (3 x 200), T2 (3 x 109)                           927
CVU pipeline                        C1 (308), C2 and C3 (2 x 66)                         440
counters and control                ten counters, two snapshots, control word, APB       1,060
total                                                                                    10,500
=================================== ==================================================== =======

With about 40,000 other cells, the block holds about 50,500 cells. At
0.3645 um2 for an SDFHx1 scan flop and an assumed average of 0.09 um2 for other
cells, the cells take about 7,400 um2. The macros take 8 x (16.72 x 42 + 8.93 x
42) = 8,620 um2. At 53% utilisation the core holds 30,300 um2, which as a 1.4:1
rectangle is about 205 x 147 um. This is the first estimate. The outline is
fixed from the routed area at RTL freeze. Each CVU entry costs 73 flops and
about 450 other cells for its five compares and its update, so each step of 16
entries moves the count by about 8,000 cells.

======= ============================================ ============== ==============
Edge    Ports                                        Pins           Layers
======= ============================================ ============== ==============
north   ``disp_`` (147 in), ``ren_`` (333 out)        480            M5, M7
south   ``wb_`` (600), ``lsu_`` (308), all in         908            M5, M7
west    clocks and resets (4), scan (19), APB (77)    100            M4, M6
======= ============================================ ============== ==============

On the south edge, 908 pins between the bank columns (about 85 um) need an
average pitch of 0.094 um. Every second track of M5 (0.096 um) and M7
(0.128 um) gives about 1,550 places there.

The monitor keep-out is a 24 x 24 um hard blockage for cells, wires and power.
Its centre lies two thirds of the core width from the west edge and its top
edge on the horizontal midline. Each bank is a tile 38 um wide and 42 um tall.
The value macro (16.72 x 42 um, mirrored MY, pins east) and the metadata macro
(8.93 x 42 um, R0, pins west) face a 12 um channel that holds the bank
registers, the training queue and the hold buffers. Tiles in one column are
about 6 um apart, on the row grid, because macros stacked at their 42 um height
would bring one macro's M4 VDD stripe within 48 nm of the next one's VSS stripe,
against a 72 nm spacing rule. The keep-out leaves room for one column of tiles
east of it, so the tiles are split five to three. Macros are placed R0 or MY
only.

========================== =========================================================== ========================
Place                      Contents                                                    First estimate (x, y um)
========================== =========================================================== ========================
west outer column          bank 0 at the top, bank 1 at the bottom                     0 to 38
window between them        clock, reset, APB and scan pins, APB logic                  0 to 38, 42 to 105
west inner column          banks 2, 3 and 4, top to bottom                             44 to 82
centre, west of keep-out   crossbar, L5 return registers                               82 to 124
keep-out                   process and thermal monitor                                 124.7 to 148.7, 49.5 to 73.5
east column                banks 5, 6 and 7, top to bottom                             167 to 205
north centre               ``disp_`` and ``ren_`` pins, L1, L6, L7 and C3 registers    82 to 167, top edge
south centre               ``wb_`` and ``lsu_`` pins, training, CVU                    82 to 167, bottom edge
========================== =========================================================== ========================

Returns from the east tiles pass north or south of the keep-out. Bank 5 and 6
return north of it and bank 7 south. Signals use M1 to M7, and macros block M1
to M4, so wires cross them on M5 to M7.

The outline fixed at RTL freeze is a die of 219.618 x 156.870 um, exactly
1.4:1 on the row and site grid, with the core of 215.298 x 152.550 um eight
rows inside it. No south pin lies under the keep-out, within 2 um of its
columns. Rows stop 1.08 um short of the keep-out on every side, the two rows
above and below it included, so that wires that turn its corners meet no
pins there. The first whole row above the keep-out starts 0.68 um above its
north edge, so in releases 1.4 and 2.1 a placement blockage 1.08 um deep,
from 1.08 um west to 1.08 um east of the keep-out, keeps the two rows above
it free as well. The rows over a macro's width in the gaps between the tiles
of a column are cut too, since those gaps are the only place where M2 and M4
pass a column. Global routing overflowed at all three places before.

Power grid and IR drop
----------------------

Standard-cell rails are on M1 and M2. The mesh is on M8 and M9, joined to the
rails by single-cut via stacks. Each macro's M4 supply pins are joined by M5
straps inside its outline, stacked to the M8 straps that run over it. The core grid above the block is modelled as feed points on M9
at the bumps given in the integration notes, 50 um apart for each rail. The
IR-drop limit of 3% per rail, 21 mV at the typical 0.7 V that sign-off uses,
is this block's share, measured from those points.

The grid is sized for 35 mW, 50 mA a rail. The requirements assume 1.5 mW for
each value macro and 0.9 mW for each metadata macro at full rate, 19.2 mW in
all. Sign-off takes each macro's power from its Liberty view on the workload,
where a bank's macro clock is gated while the bank is idle. In sign-off run
so4 that gave 17.9 mW for the 16 macros, 0.944 to 1.322 mW for a value macro
and 0.939 to 1.320 mW for a metadata macro. The drop analysis therefore adds
0.6 mW to each value macro and 0.1 mW to each metadata macro
(``power.macro_mw``), the requirements' figure less the least Liberty figure
of that macro, rounded up to 0.1 mW, so that every macro carries at least the
requirements' figure. Each value macro then carries 1.54 to 1.92 mW and each
metadata macro 1.04 to 1.42 mW, 23.5 mW in all.

=====================  =============  ================  ===========  ==========
Load                   Power          Current a rail    Area         Density
=====================  =============  ================  ===========  ==========
standard cells         11.3 mW        16 mA             23,600 um2   0.7 A/mm2
value macro, each      about 1.9 mW   2.7 mA            702 um2      3.9 A/mm2
metadata macro, each   about 1.0 mW   1.5 mA            375 um2      4.0 A/mm2
=====================  =============  ================  ===========  ==========

The 21 mV are shared out as 13 mV in the mesh from the feed points, 3 mV in
the rail stacks and rails, 2 mV in the macros' stacks, straps and pins, and
3 mV of margin. In release run so7, on the layout of run pd65,
the sign-off command's drop analysis read 11.2 mV (1.60%) on VDD and 10.3 mV
(1.48%) on VSS at 35.1 mW, 23.5 mW of it in the macros.

Mesh. Sign-off takes 0.401 ohm a square for M8 and 0.4 for M9. M9 runs
north and south, 1.8 um wide every 10.8 um for each rail, which is 2.4 ohm a
square. Below 1.805 um a strap takes single cuts from below. At this pitch and
offset every macro and every channel between macros lies under a strap of
each rail. M8 runs along the rails, 0.13 um wide in every gap between
two rails, VSS and VDD in turn, which is 1.67 ohm a square east and west. A
strap must not cover a rail, since the grid builder then makes no stack for
that rail, so 0.13 um is the widest that keeps clear of the stacks' M8 pads.
A resistor model of one rail's M8 and M9 straps, fed at its bumps and loaded
as in the table, gives 12.9 mV on VSS at the south-west corner, 50 um in x
and y from the nearest VSS bump, and 7.2 mV on VDD. The earlier grid (M8
0.08 um every 1.08 um, M9 1.2 um every 5.4 um) gives 23.6 mV in the same
model.

Stacks. A rail meets an M9 strap of its net every 10.8 um, and takes one
stack of single cuts (V2 to V8) there, about 80 ohm in the platform's
extraction settings. Each stack carries about 4 uA, 0.3 mV, and the rail
between stacks (M1 and M2, about 28 ohm/um) adds 0.15 mV. No M9 strap runs
through the columns of the monitor keep-out within 12 um of it, where the
stacks took the tracks of the wires that pass it. The rails there have stacks
32 um apart on VDD and 43 um apart on VSS, which adds up to 2.4 mV. The stacks' pads on M3 to M7 are kept to the minimum size.

Macros. Each M5 strap meets an M8 strap of its net every 0.54 um, and one
crossing in six takes a stack, because the wires from the bank channels cross
the macros on M6 alone and the stacks' M6 pads took their tracks. A value
macro has two M5 straps a rail (26 stacks) and a metadata macro one (13
stacks). A single-cut stack from M5 to M8 has about 28 ohm, so the stacks
drop about 3 mV in either macro, and the M4 pins and M5 straps add under
1 mV. This takes 2 mV of the margin. M8 straps of the macros' own, every 2.16 um, would
take fewer M6 tracks over the macros, but they cut the core's M8 at every
macro, and the drop then passed 5% in the channels between the macros.
Each bank's macro clock is gated when neither a lookup nor a write holds the
bank, which lowers the average power but not the figure the grid is sized
for.

Scan
----

Every flop becomes a mux-D scan flop after the floorplan, and the chains are stitched by location after global placement.
There are eight chains on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``) and one
on ``pclk`` (``scan_in[8]``, ``scan_out[8]``). No chain mixes clocks, and none
ends on the first stage of a synchroniser. Every clock gate takes ``scan_en`` on
its test enable, so that all flops shift. The ``clk`` chains hold about 1,270
flops each and the ``pclk`` chain about 370, so a load takes about 12.7 us at
100 MHz.

CVU model check
---------------

The ordering rules of the CVU are checked on a Murphi model that steps the C1
and C2 stages one cycle per rule, with two entries and the round-robin pointer.
Each step applies the memory and register effects of the presenting cycle and
then the search that those inputs make in the next cycle. The model runs outside
continuous integration, by the make target ``model``.

Its world has three 8-byte words in two 64-byte lines, load keys of 4-byte loads
at offsets 0 and 4 of every word and at offset 6 of every word but the last,
where the load crosses into the next word, and three physical registers. In each cycle it chooses the
CVU enable, two store slots (a word store, which writes memory in the cycle of
its invalidation, or a line invalidation), one insert, one free, and one action
of another agent: another core writes a word of a line that this core does not
hold, this core fetches a line, or a freed register is reused after three
cycles. Every key is searched in every cycle.

The model checks that a hit names a live register, that the register holds the
value memory gives the load both before and after the cycle's stores, that the
hit register is the newest insert's for that key, and that no key is valid in
two entries. It takes the core's obligations of the interface specification as
given, so it does not check them. Each counterexample the model found while it
was written is repeated as a directed case of the testbench run ``cvu``.

The model leaves out the output register stage, the table index, loads of other
sizes and the sign field (they only widen the same exact compare), stores that
change part of a word, and more than one free a cycle. The run of ``make
model`` at commit d05ab4d, with four threads, explored 107,904 states and fired
28,319,808 rules in 87 s without an error.

One rule came from the model. A load that is squashed after its register was
freed could still present an insert naming that register, and a later load
would hit a register that another instruction now writes. The interface
specification therefore forbids an insert naming a register freed since it was
allocated. A free of the register in the same cycle drops the insert, and the
model shows that reuse three cycles after a free is safe.

Verification figures
--------------------

The testbench is written from this specification and the interface
specification. Its workload run prints ``FIGURE predictions_per_cycle``, the
results with a prediction made per cycle, measured after a training phase while
each cycle's three PCs map to distinct banks, including a loop that keeps the
same three banks busy. It also prints ``FIGURE cvu_searches_per_cycle``, the
load and store searches per cycle whose outcome was checked against the
reference model,
and ``FIGURE lookup_latency_min`` and ``lookup_latency_max``, the cycles from
lookup to result over every bank and slot. The targets are at least three
predictions and five searches a cycle, and a latency of seven cycles for every bank and slot.

Release 1.1
-----------

Release 1.1 adds the stride disable, CTRL bit [2], to release 1.0 (commit
817f14f, layout run pd65). It lets software stop stride predictions and keep
last-value predictions. The change was made as a functional ECO on the routed
layout of release 1.0. The RTL and scripts of release 1.0 stay as released, so
that make still rebuilds that database, and the RTL and testbench changes are
kept as patches that the build applies to copies of them. The patched RTL is
synthesised as the reference for equivalence, and the new flops and their
output nets take the names that this synthesis gives them.

================================ ======== ==========================================================
Added                            Clock    Content
================================ ======== ==========================================================
CTRL bit [2]                     ``pclk`` flop with a reset gate and a write-enable multiplexer
held word bit [5]                ``pclk`` flop with an enable multiplexer and no reset, loaded at each
                                          round launch
core copy bit [5]                ``clk``  flop with a reset gate and a capture multiplexer
CTRL read data                            bit [2] into the read-data multiplexer
prediction gate, each slot                clears the prediction bit of a stride-class hit while
                                          the core copy bit is set
hold buffers                              on the new paths where hold repair needs them
================================ ======== ==========================================================

The kit's scan flops have neither a reset pin nor a load enable, so every new
flop brings its own reset gate or enable multiplexer. The prediction gate of
a slot forms the last term of the formula in section "Lookup" from the OR of
``west_stride`` and ``east_stride``. It sits after the threshold compare and
off the 64-bit add. The RTL patch and the ECO build exactly the function of
that formula. The core copy bit lies beside the threshold's core copy and fans
out to the three slots in the centre as the threshold does.

The ECO script finds its objects by query on the release 1.0 database. It adds
and connects the cells, names each new flop as the synthesis of the patched RTL
names it, and gives each flop's output net the register's name, because the
numbered names that synthesis gives those nets belong to other nets of the
release 1.0 layout. It places them in free sites next to their neighbours without moving any cell of
release 1.0. Each new flop joins a clock-tree leaf of its own clock nearby and
is spliced into a chain of that clock where the chain's order of leaf arrival
still holds. The script then
reroutes only the nets it touched, times both corners on the extracted wires,
repairs hold and setup with every cell of release 1.0 locked and the flow's
margins, and fails on any violation left.

The ECO has its own sign-off configuration. It lists the patched RTL, includes
the limits of ``lvp``, and repeats the crossing, scan and allowance entries of
``lvp``, because the configuration of ``lvp`` names the files of release 1.0
and cannot be included. The crossing entry of the held word names the whole
word, so it covers bit [5]. The chain report and the scan shift check are
rebuilt from the ECO netlist, and the ``rtl`` check compares the ECO netlist
with the patched RTL. The configuration adds a ``[frozen]`` table against the
release 1.0 database (outline, ports, pins and their order, and no cell of
release 1.0 moved) and the following targets.

=============== ============ ==================================================
Target          Value        Count
=============== ============ ==================================================
cells added     15 to 18     3 flops, 12 gates and up to 3 hold buffers
cells moved     0
nets rerouted   at most 44   41 nets that the change touches, one more for each
                             hold buffer
=============== ============ ==================================================

The allowance of three hold buffers was fixed before the first ECO run from
the hold slack at FF of the neighbouring release 1.0 registers whose structure
the new ones copy, 13.8 to 37.9 ps against the 10 ps margin. The hand-off views
of release 1.1 come from the ECO layout.

A database of release 1.0 lacks the three flops and their gates, the three
prediction gates, bit [2] at the read-data multiplexer and any hold buffers of
the ECO. It also lacks the new flops' places in one ``clk`` chain and in the
``pclk`` chain, so that ``clk`` chain is one flop shorter and the ``pclk``
chain two flops shorter. It does not store CTRL bit [2], so writes of it are
ignored, reads return 0, and a stride-class hit predicts under the same rule as
a last-class hit. The interface specification, section "Earlier releases", lists
the differences seen at the ports.

Release 1.3
-----------

Release 1.3 adds the counter freeze, CTRL bit [3], to release 1.2 (commit
8bc252e, spare run sp1). Software reads the ten counters one access at a time,
each from a snapshot of its own, so a set of counters read while the block runs
never describes one interval. With the freeze set, every counter stops at one
``clk`` edge, software reads them all and clears the bit. The interface
specification, section "Counter freeze", gives the edges.

The change is made on the routed layout of release 1.2 in metal and vias
alone. No cell is added, removed, moved or resized: the new logic is made from
the spare cells of release 1.2, and only the wiring of planned nets changes.
The RTL and testbench changes are patches applied after those of release 1.1,
and the patched RTL is synthesised only as the reference for equivalence.

================================ ======== ==========================================================
Logic                            Clock    Made from
================================ ======== ==========================================================
CTRL bit [3]                     ``pclk`` spare flop with an inverter and an AO32 for its reset and
                                          write enable, as bit [2]
held word bit [6]                ``pclk`` spare flop with an inverter and an AO32 for its load at
                                          each launch
core copy bit [6]                ``clk``  spare flop with an OAI22 for its reset and capture
copies of the core copy bit      ``clk``  one spare flop each, holding the inverse, loaded at the
                                          core copy's edge by a shared OA21 and OR2
snapshot take                    ``clk``  spare flop of the capture with an inverter to the enable of
                                          the counter snapshot's clock gate, which now loads one edge
                                          after the capture
CTRL read data bit [3]                    an OR2 and an OA21 in the read-data multiplexer
event gates                               one OR-type spare a gated net, an AND for the one net of
                                          true polarity
================================ ======== ==========================================================

The kit's scan flops have only an inverted output, so the event nets of the
counters mostly carry their events inverted. A planning step reads every
counter's fan-in in the release 1.2 netlist, finds the net on which each event
enters the counter's own logic, reads its polarity and takes the gate form that
blocks it: an OR with the freeze for an inverted event, an AND with the
freeze's inverse for a true one. The loads of that net inside the counter move
to the gated net and its other loads, such as the scan chain, stay. The six
registered increments give 12 gated nets and the CVU events nine more. The
invalidation counter's second store slot enters it in both polarities behind
an inverter that other CVU logic shares, so it is gated on two nets, 22 in
all, one more than the plan's bound of 21.

The events enter each counter at the start of its longest carry chain. Taken
from the core copy through one fan-out tree, the freeze reached the gates some
100 ps after the events, and the worst setup slack fell from 115.1 ps to
28.5 ps at SS. The freeze therefore comes from copies of the core copy
register, one for each branch of up to four nearby gates. Each copy holds the
inverse of the core copy, so that its output is the freeze itself and reaches
its gates with no inverter. The copies load at the same ``clk`` edge as the core
copy, from the complement of its capture function with the core copy's own
value in the hold term, and take the reset at the same edges as the core copy,
so the seven bits still change at one edge.

A planning step reads the layout of release 1.2 and writes every gate of the
change on a named spare, every pin to move with the net it is on, and every
net that changes. The layout change moves exactly those pins, routes exactly
those nets with every other net held as it is, and fails on any other change.
Its targets were counted from the plan before the first sign-off run.

======================================= ============== =====================================================
Target                                  Value          Count
======================================= ============== =====================================================
cells added, removed, moved or resized  0              the change takes spares of release 1.2 only
nets rerouted                           exactly 135    50 new nets, 22 tie nets that lose pins, 4 clock
                                                       leaves and 59 other nets whose pins change
clock tree                              kept           but the two flops moved to ``pclk`` leaves
layers that differ from release 1.2     metal and via  compared layer by layer in the streams
setup and hold slack                    within 22.2 ps the sign-off record's tolerance, 2% of the period
                                        of release 1.2
drop and power                          within 2% of   the sign-off record's tolerance
                                        release 1.2
======================================= ============== =====================================================

A database of release 1.2 lacks CTRL bit [3], the held word and core copy bits
and the counters' gates, so writes of bit [3] are ignored, it reads 0 and the
counters never stop. It takes the counter snapshot at the edge at which the
core copy changes. The interface specification, section "Earlier releases",
lists the differences seen at the ports.

Release 2.0
-----------

Release 2.0 is a second speed grade of the block, for a core clock of 1.0 GHz
(1,000 ps). Its function is that of release 1.3: the same RTL, the same
behaviour in every cycle, a lookup latency of seven cycles in every bank and
slot, and three predictions and five CVU searches a cycle. It is implemented
anew from the RTL, through synthesis, floorplan, placement, clock tree,
routing and repair as release 1.0 was, so it has base masks of its own. It
keeps the die, pins, supply pins and monitor keep-out of release 1.3 and fits
the same slot of the core's floorplan. Both products ship. Releases 1.0 to 1.3
stay as released at 900 MHz, and their scripts and settings do not change.

Release 1.3 closes with +105.8 ps of setup slack at SS at 1,111 ps, so its
netlist would miss by about 5 ps at 1,000 ps. Its paths are therefore
synthesised, placed and repaired again for the shorter period.

================================ ==========================================================
Kept from release 1.3            Release 2.0
================================ ==========================================================
RTL                              that of release 1.3, or changed by timing patches proved
                                 equivalent to it (see "Timing patches" below)
behaviour at the ports           that of release 1.3, cycle by cycle, under every rule of
                                 the interface specification
lookup latency                   7 cycles in every bank and slot
throughput                       3 predictions and 5 CVU searches a cycle
registers                        those of release 1.3, with their names and next-state
                                 functions
die                              219.618 x 156.870 um, core 215.298 x 152.550 um
pins                             names, layers, shapes, places and order of release 1.3
supply pins                      the M9 straps of VDD and VSS of release 1.3
monitor keep-out                 (133.692, 54.435) to (157.692, 78.435) um in die
                                 coordinates
layers                           signals on M1 to M7, the grid on M8 and M9
Vt mix                           SLVT at most 35% of cells
scan                             eight chains on ``clk`` and one on ``pclk``
spares                           the cluster kinds and reach of release 1.2
================================ ==========================================================

================================ ==========================================================
New in release 2.0               Release 2.0
================================ ==========================================================
``clk`` period in ``func``       1,000 ps
base masks                       new
cell placement and sizes         from synthesis and repair at 1,000 ps
clock tree                       built again to the plan of release 1.0
spare places                     placed again to the plan of release 1.2
utilisation                      an outcome, reported against the 53% that sized the
                                 outline, with the growth counted by cause
================================ ==========================================================

The macros keep the tiles and orientations of release 1.3. A tile moves only
where the worst paths of a placed run show that the floorplan, not the logic,
sets them, and the record of that run then gives the paths. The pins never
move.

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

========= ========= =========== =======================================
Clock     Period    Mode        Use
========= ========= =========== =======================================
``clk``   1.000 ns  ``func``    core clock, 1.0 GHz
``clk``   10 ns     ``shift``   scan shift, 100 MHz
``pclk``  10 ns     both        APB clock, asynchronous to ``clk``
========= ========= =========== =======================================

Only the period of ``clk`` in ``func`` changes. Setup uncertainty stays 33 ps
and hold uncertainty 8 ps in every mode. Setup is signed off at SS (0.63 V,
100 C), and hold at SS and FF, with 5% on-chip variation. Every bound of one
core period becomes 1.000 ns in both modes. These are the maximum delay of the
crossings between ``clk`` and ``pclk``, and that of ``rst_n`` and ``presetn``
to their synchronisers. The data of a crossing is held stable for at least two edges of
the receiving clock, so 1.000 ns still leaves it settled.

Timing budgets at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path in ``func`` at SS has the following budget, derived
as in section "Timing budgets".

=========================================================== =========== ===========
Item                                                        900 MHz, ps 1.0 GHz, ps
=========================================================== =========== ===========
period                                                      1,111       1,000
setup uncertainty                                           -33         -33
setup of the capturing scan flop (SDFHx1, LVT, SS)          about -30   about -30
5% of the uncommon clock latency, up to 150 ps each side    -15         -15
left for the launch path, which carries the 5% late derate  1,033       922
nominal launch path, divided by 1.05                        984         878
clock to output of the launching flop (SDFHx1, LVT, SS)     about -90   about -90
logic and wire per cycle                                    about 894   about 788
=========================================================== =========== ===========

A cycle now holds about 22 gate stages of 35 ps, three fewer than at 900 MHz.
Against the 878 ps nominal launch path, the cycle estimates of section "Timing
budgets" leave 233 ps in C1, 248 ps in T1 and 403 ps in L5. They leave out the
counters, whose carry chains are among the worst paths of release 1.3. The
paths expected to set the period are the counters' 32-bit carry chains (some 750 ps at SS in
release 1.3, built as ripple adders because nothing asked for more), the macro
access from L3 to L4 (240 ps with the derate) and the L5 return after it, the
returns that pass the keep-out, and the C1 compare and clear.

The first layout runs on the unchanged RTL with the 1,000 ps clock from
synthesis on, and is judged at placement with the scan flops, clock gates,
on-chip variation and uncertainty in, as release 1.0 was. Routing starts only
when the worst setup slack at placement, at SS with on-chip variation and
uncertainty, is -50 ps (5% of the period) or better and global routing has no
overflow. A path that synthesis and repair cannot close is changed in the RTL,
as "Timing patches" below gives.

The port budgets stay in picoseconds as the requirements give them, so the
share of every port path inside the block shrinks by the whole 111 ps. The
budgets given as half a period follow their clock, so those of the ``clk``
scan ports shrink by 56 ps. The left columns are the period less the delay and
the setup uncertainty, for example 1,000 - 600 - 33 = 367 ps.

==================================== ============ ========= ========= ===================================== ===========
Ports                                Delay        Left,     Left,     Spent on                              Estimate
                                                  900 MHz   1.0 GHz
==================================== ============ ========= ========= ===================================== ===========
``disp_``                            445 ps in    633 ps    522 ps    driver, pin wire, setup               50 ps
``wb_``                              555 ps in    523 ps    412 ps    driver, pin wire, setup               50 ps
``lsu_``                             600 ps in    478 ps    367 ps    driver, pin wire, setup               50 ps
``ren_``                             500 ps out   578 ps    467 ps    clock to output, pin wire, 5 fF load  110 ps
``scan_in[7:0]``                     half the     522 ps    467 ps    driver, pin wire, setup               50 ps
                                     period in
``scan_out[7:0]``                    half the     522 ps    467 ps    clock to output, pin wire, 5 fF load  110 ps
                                     period out
``apb_``, ``scan_in[8]``,            5 ns in/out  4,967 ps  4,967 ps  one register and its pin wire         110 ps
``scan_out[8]``
every port in ``shift``              5 ns in/out  4,967 ps  4,967 ps  one register and its pin wire         110 ps
==================================== ============ ========= ========= ===================================== ===========

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in ``shift``,
so it carries no timed path in sign-off. Every minimum input and output delay
stays 0, so the hold budget at the input registers is that of release 1.0.

Power and IR drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the macro power at full rate for 900 MHz, 1.5 mW for each
value macro and 0.9 mW for each metadata macro. Power at full rate grows with
the clock, so at 1.0 GHz the drop analysis carries at least 1.67 mW on each
value macro and 1.0 mW on each metadata macro, 21.4 mW for the 16, and the grid
is judged at that load. As in release 1.0, sign-off takes each macro's power
from its Liberty view on the workload, and the analysis adds one amount to
every macro of a kind (``power.macro_mw``). That amount is the figure above
less the least Liberty figure of that kind on the grade's own workload,
rounded up to 0.1 mW, and none where the least figure already reaches it. The
amounts of release 1.0 are not taken over, because its least value macro
(0.944 mW in sign-off run so4) draws about 1.05 mW at 1.0 GHz and would carry
about 1.65 mW with 0.6 mW added, short of 1.67 mW. The record of the grade's first
sign-off run gives the least figure of each kind and the amount added.

The grid of release 1.0 is kept, and the 3% per rail (21 mV) remains this
block's share. A change of the grid stays inside the supply pins of release
1.3, so the M9 straps that the LEF gives as supply pins do not move. Scaled to
1.0 GHz, the 11.2 mV on VDD of release run so7 at 35.1 mW comes to about
12.4 mV at about 39 mW, an estimate that leaves room within the 21 mV for the
grade's larger cells.

Size and utilisation
~~~~~~~~~~~~~~~~~~~~

The outline was sized at RTL freeze for 53% utilisation and is not sized again.
Repair upsizes cells for the shorter period, and the hold buffers and spares
are placed anew, so the grade's utilisation is an outcome. It is reported
against 53%, with the growth of cell area over release 1.3 split into the
classes below, each read from the routed layouts of both releases. The growth
of each class is given in um2 and in points of utilisation. The classes add up
to the whole difference, and a cell that falls in no class fails the report.
Fillers are not counted.

=================== ===============================================================
Class               Cells
=================== ===============================================================
function logic      cells of the synthesised netlist at their final sizes, so that
                    upsizing shows here. The 50 spares that release 1.3 took for the
                    counter freeze count here.
repair buffers      buffers and inverters that repair adds for setup, slew,
                    capacitance and fanout
clock tree          buffers and inverters of the ``clk`` and ``pclk`` trees
hold buffers        buffers of the hold repair, by the classes of their endpoints
spares              spare cells not taken, ties included
=================== ===============================================================

After the clock tree, each bank channel keeps free sites for one hold buffer
on each of its bank's 118 macro inputs, the room that section "Timing budgets"
reserves there. The free area of each channel is reported per bank.

The placed cell count has no target of its own beyond the locked ceiling of
100,000 cells. It is reported with the growth by class.

Spares, scan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries spare cells from its first routed layout, placed to the plan
of release 1.2. Each cluster holds the same cells (two scan flops, three
inverters, a buffer, ten gates, a tie-low and a tie-high cell), every bank
channel has a cluster of its own, and no placed standard cell lies farther than
15 um from the bounding box of its nearest cluster. Every spare input is tied
and every output open. Each spare flop's clock joins a ``clk`` leaf driven from
the clock port through buffers and inverters only, never one behind a clock
gate, and no spare is on a chain. No spare is taken, so the grade's spare map,
part of its hand-off, lists whole clusters.

Scan keeps eight chains on ``clk`` and one on ``pclk``, with no chain mixing
clocks and none ending on the first stage of a synchroniser. The clock tree
follows the plan of release 1.0. The macro clock pins arrive no later than the
bank registers, and the port registers lie within 30 ps of the mean clock
arrival.

Timing patches
~~~~~~~~~~~~~~

A path that synthesis and repair cannot close at 1,000 ps is changed in the
RTL, by one patch applied after those of release 1.3. A timing patch
restructures logic between registers only. It adds, removes and moves no
register, so every register of release 1.3 keeps its name and its next-state
function, and the seven-cycle latency stands. A copy of a register for its load
or its distance, such as the copies of the core copy register that release 1.3
made for the freeze, is made by the flow, and equivalence takes it as a cloned
register. It is never made by the patch. A path that needs a register moved
goes back to the plan with its figures.

Each change of the patch is recorded with the path that called for it: the
path's start and end points, and its setup slack at placement before and after
the change.

The grade's RTL is proved equivalent to that of release 1.3, with registers
matched by name, in continuous integration and in the release build. An
undecided point fails the proof. The proof carries the function where the bench
cannot reach, such as a counter's upper carry bits, and the bench carries the
behaviour.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 1.3 (that of release 1.0 with the patches of releases
1.1 and 1.3) is locked as released. The grade's bench runs every run of it on
the grade's RTL, with ``clk`` at the grade's period, and the gate-level runs on
the grade's netlist. A new run can come only as a further patch that adds to
the locked bench and removes or weakens nothing. Coverage, mutants, the
four-state check and the scan shift check run on the grade as on release 1.3.

The grade's sign-off configuration is ``lvp_1g``. It includes its own locked
limits, which are those of ``lvp`` with the ``func`` period and the crossings'
bound at 1.000 ns and goals on the die's width and height. The level stays
``lvp``, the modes ``func`` and ``shift``, the clocks ``clk`` and ``pclk``, and
the port prefixes those of release 1.0. Its ``[frozen]`` table keeps outline,
ports, pins and pin order against the routed layout of release 1.3, and the
rest is new, since the grade is laid out from the RTL. Its own checks are those
of release 1.3 (scan shift, four-state, latency, Vt mix, utilisation,
floorplan, clock, abstract and spare map) and the RTL proof.

The LEF, the Liberty views at SS, TT and FF, the constraints at 1.0 GHz and the
spare map of the grade are committed, apart from those of release 1.3, and the
sign-off compares them with the views built from the layout. The stream,
netlist and parasitics are built by make, judged by the sign-off's own checks,
and recorded by SHA-256 in the release record.

The release build makes releases 1.0 to 1.3 and the grade from one clean
checkout, the two chains side by side, and signs off both release 1.3 and the
grade. The project is signed off only when both pass. The grade's settings stay
in files and variables of its own, so that the builds of the older releases,
byte for byte where their records say so, do not move. Continuous integration
runs lock, design and bench for both products, and the grade's flow through
placement with early sign-off.

================================================ ========================================= ==================================
Target of release 2.0                            Value                                     Judged by
================================================ ========================================= ==================================
sign-off verdict, release, ``func`` and          SIGNOFF PASS                              sign-off of ``lvp_1g``,
``shift``                                                                                  ``--release``
setup slack, ``func``, SS, 0.63 V, 100 C, 5%     at least 0                                sign-off timing
OCV, 33 ps, at 1,000 ps
hold slack, ``func`` and ``shift``, FF, 8 ps     at least 0                                sign-off timing
port budgets                                     as in "Timing budgets at 1.0 GHz"         sign-off timing
port registers from the mean clock arrival       at most 30 ps                             clock check
lookup latency, every bank and slot              exactly 7 cycles                          workload run, goals
predictions per cycle, workload                  at least 3.0                              workload run, goals
CVU searches per cycle, workload                 at least 5.0                              workload run, goals
die, width by height                             219.618 x 156.870 um                      goals on width and height
outline, ports, pins, pin order                  those of release 1.3's routed layout      ``[frozen]`` table
supply pins                                      those of release 1.3                      ``[frozen]`` pins, seen to fail on
                                                                                           a moved M9 strap
static drop per rail                             at most 3%, each value macro at least     sign-off drop analysis
                                                 1.67 mW and metadata macro 1.0 mW
SLVT share of cells                              at most 35%                               Vt mix check
routing layers                                   signals M1 to M7, grid M8 and M9          sign-off, floorplan check
DRC, routing markers, global routing overflow    none                                      sign-off, global routing
RTL                                              release 1.3's, or proved equivalent to    RTL proof
                                                 it with registers matched by name
netlist against the grade's RTL                  equivalent                                sign-off equivalence
line and branch coverage, grade's RTL            at least 90%                              sign-off coverage
mutants caught, grade's RTL                      at least 85% and 70%                      sign-off mutants
scan chains, shift through each                  8 on ``clk``, 1 on ``pclk``, no spare on  scan shift check, chain report
                                                 a chain
spare clusters                                   release 1.2's kinds, inputs tied, flops   spare map check
                                                 on ungated ``clk`` leaves
farthest placed cell from a cluster              at most 15 um                             spare distance
spare map                                        in the hand-off                           hand-off comparison
utilisation of the core                          reported against 53%, growth by class     utilisation check
free sites in each bank channel after the tree   one hold buffer for each of 118 macro     floorplan check
                                                 inputs
placed cells                                     reported, at most 100,000                 sign-off
hand-off views against flat timing               within 2 ps, every port group             abstract check
committed hand-off views                         equal to those built from the layout      hand-off comparison
stream, netlist, parasitics                      SHA-256 in the release record             release record
================================================ ========================================= ==================================
