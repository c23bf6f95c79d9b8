Design review
=============

Before design work the plan was read against the requirements alone, with
concrete cases worked through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below comes with a case that
fails on the plan as it then stood. Findings R1 to R13 come from the
first reading, and S1 to S6 from a second reading of the same plan. The
specification carries every fix. The last column gives the state of the covering test or run. Every bench
run passed under ``signoff run --only lock,design,bench`` at commit 129d4d6,
and again in sign-off run so4 on the routed design of the RTL freeze, which
also covers the rows judged by layout and sign-off checks. The plan of the
stride disable of release 1.1 was read in the same way before its design work.
Its findings, and the review of its specification by a reader who has only the
requirements and the specification of the change, are recorded under "Stride
disable (release 1.1)".

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "R1", "A loop looks up banks 0, 3 and 5 every cycle. Lookups always win, so those
   queue heads are never written, the queues fill in four cycles, later training is dropped
   and the block never predicts.", "high", "The queue is a write buffer. A training to a
   queued row overwrites it, and a lookup takes the newest queued row in place of the macro
   data.", "``test=workload``, ``test=queue``", "passes"
   "R2", "The throughput figure counted answered lookups, which are three a cycle
   whatever the design does.", "medium", "The figure counts results with a prediction made,
   after a training phase. The CVU figure counts searches checked against the reference
   model.", "``test=workload``, sign-off goals", "passes"
   "R3", "A load reads A, a store to A clears nothing five cycles later, and the load's
   insert of A is written afterwards. A later load hits on the old value.", "high", "An
   insert belongs to a load search of its own cycle and takes that load's address.", "CVU
   model, ``test=cvu``", "passes"
   "R4", "An entry for an 8-byte load at 0x1000 survives a 4-byte store to 0x1004 under
   an exact address compare.", "high", "Entries hold the aligned 8-byte word. A store
   clears by word, one invalidation per word touched.", "``test=cvu``", "passes"
   "R5", "The CVU is full with the pointer at the entry of A. A load of A and an insert
   of C in one cycle return C's register for A.", "high", "A hit returns the register and
   index that the entry held during the search.", "CVU model,
   ``test=cvu``", "passes"
   "R6", "With a full CVU, an insert of a held address could take the pointer's entry
   and hold the address twice. An insert and a store to the victim's old address in one
   cycle were undefined.", "medium", "The insert's own search decides. A hit is updated in
   place, else the lowest free entry, else the pointer's. The insert wins over a clear of
   the victim.", "CVU model, ``test=cvu``", "passes"
   "R7", "Prediction is enabled, then ``rst_n`` pulses alone. The core copy resets to
   off and stays off while the register reads on. Two quick writes changed the data while
   the request was up.", "high", "A free-running request and acknowledge loop carries the
   newest word and the counter snapshot at every round trip and restarts after either
   reset.", "``test=core_reset``, ``test=apb_reset``, ``test=apb``", "passes"
   "R8", "Insert A, clear the CVU enable through ``presetn``, store to A while disabled,
   enable again. A load of A hits a stale entry.", "high", "A clear CVU enable invalidates
   every entry, misses every search and drops every insert.", "``test=apb_reset``,
   ``test=cvu``", "passes"
   "R9", "A lookup in the first cycle after the reset synchroniser released was lost. An
   APB write just after ``presetn`` completed while the registers were still in
   reset.", "medium", "The first accepting edge of each port is specified (E2, P2), and
   ``apb_pready`` stays low until the APB side is out of reset.", "``test=core_reset``,
   ``test=apb_reset``", "passes"
   "R10", "With ``scan_en`` held at 1 in the flow's constraints, clock gates pass no
   edge and shift hold is never repaired. The miss is about 8 ps at FF.", "medium", "The
   flow's constraints leave ``scan_en`` free. Only the sign-off modes hold it.", "``timing,
   mode shift, FF``", "passes"
   "R11", "The grid was to be sized for the requirements' 19.2 mW of macros, but
   sign-off adds any macro power stated in the limits to the macros' Liberty power of about
   2.5 mW each, about 60 mW in all.", "high", "No macro power is added in the limits. The
   grid is sized for the Liberty power, and idle banks gate their macro
   clocks. On the workload the Liberty power came to 17.9 mW (run so4), below the
   requirements' 19.2 mW, so the drop analysis adds 0.6 mW to each value macro
   and 0.1 mW to each metadata macro through ``power.macro_mw``.", "``power/ir``, release run so7", "passes"
   "R12", "The locked cell ceiling of 100,000 lets synthesis hold far more than the
   50,000 cells required.", "medium", "None. The ceiling is twice the estimate because
   synthesis settings alone move the count by half. ``CVU_ENTRIES`` holds the placed count
   near 50,000, and the count is reported at each run.", "synthesis and placement
   runs", "done"
   "R13", "Tiles stacked at the macros' 42 um height put one macro's M4 VDD stripe
   within 48 nm of the next one's VSS, against a 72 nm rule.", "medium", "Tiles in a column
   are about 6 um apart on the row grid.", "``floorplan check``, ``drc``", "passes"
   "S1", "A 4-byte load at 0x1004 hits the entry of a 4-byte load at 0x1000 in the same
   word and returns the other load's value.", "high", "Loads and entries carry offset, size
   and sign, which must all match. A load that crosses its word never hits and is never
   inserted.", "``test=cvu``, CVU model", "passes"
   "S2", "A store's invalidation at address generation finds nothing, an older load then
   inserts the old value, and the store writes the cache
   afterwards.", "high", "Invalidations are presented when the store writes the cache, and
   the core ignores a hit while an older store to the word waits.", "CVU model,
   ``test=store_at_write``", "passes"
   "S3", "A register named by an entry is freed and reused by another instruction. A
   later hit returns the new contents.", "high", "Free inputs clear entries by register.
   The core frees a register before reuse and waits three cycles.", "CVU model,
   ``test=cvu``", "passes"
   "S4", "Another core writes a flag that this core spins on. The line is taken away,
   but no invalidation reaches the entry, and the loop never ends.", "high", "Each store
   slot has a line flag. The core presents a line invalidation before it acknowledges a
   snoop or on eviction.", "CVU model, ``test=cvu``", "passes"
   "S5", "Software writes the CVU enable 0 and then 1 within one round trip. The core
   sees only 1, and no entry is flushed.", "medium", "A control write completes only after
   the core holds its word, and at once while the core is in reset.", "``test=apb``,
   ``test=core_reset``", "passes"
   "S6", "A core returns 0 as the carried value when no prediction was made. A constant
   load is then classed stride and mispredicted.", "medium", "``ren_value`` is given for
   every granted hit, and the core returns it unchanged with the
   snapshot.", "``test=hit_value``, ``test=classify``", "passes"

The ``random`` runs (``test=random`` with seeds 1 and 2) check every
result against the reference model in mixed traffic, which meets the CVU and
queue cases above again in random combinations.

The review found these sound: the seven-cycle lookup path for every bank and
slot, the rule that a store clears before a load of the next cycle searches,
the input and output budgets of 478 ps and 578 ps, the macro timing figures,
the tile width, the core estimate at 53% utilisation, the pin counts per edge,
the chain lengths at 100 MHz, the sweep against random and all-ones macro
contents, and the names in the limits.

Stride disable (release 1.1)
----------------------------

The plan of the stride disable, an ECO on the routed layout of release 1.0, was
read against the requirements and the plan before its design work. It gave E1
to E4, and the specification carries every fix. The covering runs are the ECO
run eco4 and the sign-off run so8 of its layout.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "E1", "The ECO script routes and writes the layout with no timing step. The new
   CTRL bit [2] flop takes ``apb_pwdata[2]`` straight from a port with a 0 ps hold budget,
   where the input registers of release 1.0 were 20 to 40 ps short of the repair margin
   before repair. A new ``clk`` flop spliced into a chain next to a leaf 20 ps later fails
   shift hold by about 15 ps at FF.", "high", "After rerouting, the ECO times both corners
   on the extracted wires, repairs hold and setup with every cell of release 1.0 locked
   and the flow's margins, and fails on any violation left. Each new flop is spliced where
   the chain's order of leaf arrival holds.", "record of ECO run eco4 (hold at FF
   per new path before and after repair), sign-off timing in ``func`` and ``shift`` of
   ``signoff/lvp_eco.toml``", "passed: no new path below the 10 ps margin at FF (worst
   16.0 ps), so no repair was needed; ``slack`` passed in both modes in run so8"
   "E2", "ECO targets taken from three flops and a few gates, about seven cells, fail
   on the first run. The scan flops have no reset or enable, so each new flop brings a
   reset gate or a multiplexer, the stride class of a slot is the OR of two sides, and
   hold buffers come on top.", "medium", "The targets are counted at gate level, hold
   buffers included, before the first ECO run.", "goals ``cells_added``,
   ``cells_moved`` and ``nets_rerouted`` of ``signoff/lvp_eco.toml``, counted before the
   first ECO run as planned in the record of run eco4", "passed in run so8: 15 cells
   added, 0 moved, 44 nets rerouted (3 of them moved by the router, see the record of
   run eco4)"
   "E3", "The ECO configuration cannot include that of ``lvp``, whose files name the
   synthesis and layout of release 1.0, so it drops the crossing entries. A new flop named
   by the script matches no crossing entry. A bit inserted at ``held_word[2]`` shifts the
   threshold bits, so equivalence pairs registers of one name with different next states.
   A design description that still lists the released RTL compares the ECO netlist with
   the RTL of release 1.0.", "medium", "The bit is appended as the highest bit of the
   control word. New flops are named as the synthesis of the patched RTL names them, and
   their output nets after the register, since the numbered names of that synthesis belong
   to other nets of the release 1.0 layout. The configuration lists the patched RTL and repeats the crossing, scan and
   allowance entries of ``lvp``.", "equivalence, ``rtl`` and crossings checks of
   ``signoff/lvp_eco.toml``", "passed in run so8"
   "E4", "APB3 has no write strobes, and release 1.0 ignored CTRL bits above [1]. A
   driver that writes 0xFFFF_FFFF to CTRL to enable both units silently stops stride
   predictions in release 1.1.", "low", "CTRL bits [31:3] are reserved and must be
   written 0. Software that writes 0 to bit [2] sees the behaviour of release
   1.0.", "CTRL table of the interface specification, ``test=stride_compat`` (CTRL
   writes with bit [2] at 0 and at 1)", "passed in run so8"

The patched testbench adds four runs for the change.

============================ ==================================================================
Run                          Checks
============================ ==================================================================
``test=stride_disable``      reset value and read-back of CTRL bit [2]. With the bit set,
                             stride-class hits make no prediction and last-class hits still
                             do, and clearing it restores them. The predictions counter
                             follows ``ren_predict``.
``test=stride_mid_traffic``  a CTRL write in mid-traffic obeys the rule of the interface
                             specification, section "Control word".
``test=stride_resets``       each reset alone with the bit set, and a lookup and an APB access
                             in the first cycle after each reset ends
``test=stride_compat``       CTRL writes with bit [2] at 0 behave as in release 1.0, and
                             writes with other reserved bits set change only bits [2:0].
============================ ==================================================================

The review found these sound:

- the bit taken with the threshold in the cycle after L5, which keeps the
  mid-traffic rules of release 1.0
- training and table contents unchanged, because the value is returned for
  every granted lookup
- the predictions counter and the seven-cycle latency
- the six bits crossing together through the held word
- each reset alone and the first access after it
- the frozen items (outline, ports, pins and their order, placement), with
  logic, netlist and clock tree rightly left out
- the crossing bounds set by clock, and the ``pclk`` scan links with 4 ps of
  skew at FF
- the synthesis of the patched RTL as the reference for equivalence

Review of the release 1.1 specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification of release 1.1, in the Denpasar-LVP specification and the
interface specification, was reviewed by reading, by a reader who had only the
requirements and the specification of the change, before the RTL patch was
written. The specification was mended for every finding.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "S1", "After ``presetn`` alone, a CTRL write at P2 sets bit [2] again. The first
   round can carry the written word, so the core copy never holds the disabled word that
   the reset rule promised, and a checker that expects it fails.", "medium", "A CTRL or
   THRESHOLD write taken at P2 or later takes the core copy from the old word either to
   the written word or through the disabled word to it, and completes as any write. No
   later lookup sees an older word.", "``test=stride_resets``,
   ``test=stride_mid_traffic``", "passed in run so8"
   "S2", "The reset of the held word was not stated. Were it reset by ``presetn`` just
   after a round raised its request, the core could take a word never written (disabled,
   threshold 2, stride disable 1).", "medium", "The held word has no reset in any of its
   six bits. It is loaded at every launch and read by the core only while the request is
   up. Bit [5] has an enable multiplexer and no reset.", "``test=stride_resets``
   (``presetn`` during a round)", "passed in run so8"
   "S3", "The gate took the OR of the west and east return registers, which is the
   slot's class only if the side that does not serve it holds 0. A gate of two cells
   could test class bit [1] alone and predict on class 3. An RTL patch and an ECO that
   build different functions fail equivalence.", "medium", "The return register of the
   side that does not serve a slot holds 0. The rule is given once as a formula, and the
   RTL patch and the ECO build exactly it. Class 3 makes no prediction.", "equivalence
   and ``rtl`` checks of ``signoff/lvp_eco.toml``, ``test=stride_disable`` (rows on both
   sides, last and stride, alternating)", "passed in run so8"
   "S4", "The targets for cells added, cells moved and nets rerouted had no figures, and
   hold buffers are known only after repair, so the goals could be set from the first
   ECO run.", "medium", "Cells added 15 to 18 (3 flops, 12 gates, up to 3 hold buffers
   allowed from the hold slack at FF of the neighbouring registers, 13.8 to 37.9 ps),
   cells moved 0, nets rerouted at most 44.", "goals ``cells_added``, ``cells_moved``
   and ``nets_rerouted`` of ``signoff/lvp_eco.toml``", "passed in run so8"
   "S5", "Each lookup was said to see the old or the new word in order, yet a lookup of
   cycle t takes the new threshold at t+5 while one of cycle t+2 takes the old enable at
   t+3.", "low", "Fields are ordered by the cycle in which they are used. Every field
   taken after the edge at which the core copy changes comes from the new word, and
   every field taken before it from the old
   one.", "``test=stride_mid_traffic``", "passed in run so8"
   "S6", "The prose rule for a prediction, with a comma between last and stride, parses
   two ways.", "low", "The prose of both documents matches the prediction
   formula.", "``test=stride_disable``", "passed in run so8"
   "S7", "Software that writes 0 to bit [2] was said to see release 1.0, which is false
   while an earlier write that set the bit still holds. A rule that release 1.0 software
   must clear the bit cannot be tested.", "low", "Software whose every CTRL write since
   ``presetn`` has bit [2] at 0 sees exactly release 1.0. Software that wrote bit [2] as
   1 loses stride predictions, the only
   incompatibility.", "``test=stride_compat``", "passed in run so8"
   "S8", "What a release 1.0 database lacks named only the three flops, and stride
   predictions were said to be always made when enabled.", "low", "The list adds their
   gates, the three prediction gates, bit [2] at the read-data multiplexer, any hold
   buffers and the chain places (``clk`` chain one flop shorter, ``pclk`` chain two). A
   stride-class hit predicts under the same rule as a last-class hit.", "release 1.1
   section of the integration notes", "done: section Release 1.1"
   "S9", "After ``rst_n`` alone, outcomes from E257 on were said to be deterministic
   without the conditions that ``presetn`` or a control write breaks.", "low", "Both
   documents state it under the same conditions as the word's delivery (``presetn``
   high, no control write in progress).", "``test=stride_resets``,
   ``test=stride_mid_traffic``", "passed in run so8"
   "S10", "Repeated crossing and scan entries that named the five-bit word and the chain
   lengths of release 1.0 would leave bit [5] unlisted. The patched RTL was synthesised
   only for equivalence, yet its names also name the new flops.", "low", "The held-word
   crossing names the whole word. The chain report is rebuilt from the ECO netlist. The
   new flops and their nets take the names of the synthesis, and the ``rtl`` check
   compares the ECO netlist with the patched RTL.", "crossings, equivalence and ``rtl``
   checks of ``signoff/lvp_eco.toml``, scan shift check on the ECO netlist", "passed: so8, and the own checks of run eco4"

Spare cells (release 1.2)
-------------------------

The plan for the spare cells of release 1.2 (integration notes, "Spare
cells") was reviewed by reading, against the requirements, the release 1.1
scripts and sign-off configuration, and the sign-off command's own notes,
before the first layout run. Five faults were found, and the plan carries a
fix for each.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "SC1", "Spare scan flops with their clock pins tied low are unclocked registers, so
   the sign-off's check that the constraints are complete fails in both modes and at
   both corners.", "high", "Each spare flop's CLK joins the ``clk`` leaf with the sink
   nearest its cluster, and D, SE and SI are tied low. The clock tree is kept with the
   spare flops as its only new sinks, and the joined leaves count in
   ``nets_rerouted``. One spare flop was tried on a copy with its clock on the tie-low
   net before the goals were counted.", "``constrained`` and ``slack`` checks of
   ``signoff/lvp_spare.toml``, ``frozen`` item ``clock_tree``, clock check of the spare
   layout", "passed: so16 and so17 (``constrained``, ``slack``, ``frozen``), clock check of
   the release target. The failing case was tried and not seen: the sign-off took a
   clock pin held by a tie cell as a constant (record of run sp1)"
   "SC2", "The chain report, the scan shift check and the floorplan check take every
   cell with a scan input as a scan flop that must be on a chain, so 130 spare flops off
   every chain fail all three, and the chain report is not written.", "medium", "The
   three scripts read the spare map, leave its flops out of the chains and the count of
   scan flops, and report them as a figure of their own.", "chain report of release 1.2
   equal to release 1.1's (``make spare-chains``), own checks of the spare layout, faults
   ``spare_off_map_chains``, ``spare_off_map_floorplan`` and ``spare_off_map_shift``",
   "passed: chain report equal to release 1.1's and own checks in the release
   target of 8bc252e, the three faults caught in so17"
   "SC3", "A rule that took no spare from the don't-use list would build clusters with
   no flop, since ``SDF*`` is on that list, and a later control bit could not be made in
   metal.", "medium", "The spare flop is ``SDFHx1_ASAP7_75t_L``, the flop that the scan
   step swaps in, which is on the don't-use list only to keep it out of synthesis. No
   other don't-use cell is a spare.", "spare map (two ``SDFHx1_ASAP7_75t_L`` in each
   cluster), cluster table of the integration notes", "done: 130 spare flops in run sp1"
   "SC4", "Only tied inputs were shown to be reachable. A spare whose output pin lies
   under held second-metal wiring passes every check, and the change that needs it can
   neither reach it nor add a cell.", "medium", "Each cluster's open outputs are joined
   on a probe net of the scratch copy, which routes with the tie nets and joined leaves
   against the held wiring. A spare that the router finds no way into, or whose own
   shapes meet held wiring, moves to the nearest free site that has neither fault. The
   pin access report gives the way into every pin, and the map its count.", "pin access
   report of run sp1 (3,705 pins, each with a way in), spare map", "done: run sp1"
   "SC5", "Tiles are 38 um wide with a 12 um channel between the two macros. A 20 um
   grid misses some channels, so logic there lies about 19 um from the nearest row
   outside the tile.", "low", "Every bank channel has a cluster of its own. The largest
   distance from any placed standard cell to the bounding box of its nearest cluster is
   measured from the spare map and the layout (``make spare-distance``) and must be at
   most 15 um.", "``scripts/spare_distance.py`` on the layout of run sp1", "passed:
   12.36 um"

Review of the counter freeze plan (release 1.3)
-----------------------------------------------

The plan of the counter freeze of release 1.3 (specification, section
"Release 1.3") was reviewed by reading, against the requirements, the plan's
own control section, the kit's Liberty and the sign-off command's notes,
before the specification was written. Five faults were shown, one of them
against a stale sentence of the control section, and the plan carries a fix
for each.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "FZ1", "The control section said that APB writes complete without wait states. A freeze
   written just after a round trip started would complete at once, the next counter read
   would take the snapshot already under way, and that counter would stop some 40 to 60
   ``clk`` cycles before the other nine, unseen by software.", "high", "A CTRL write
   completes only when the core copy holds the word, as in release 1.0, so every counter
   read whose setup edge follows the completion returns the frozen value, the first
   included. A freeze written in core reset completes without wait and takes hold at the
   first edge after E1 at which the loop carries the word (interface specification,
   ``rst_n`` alone).", "runs ``freeze_reads`` and ``freeze_resets`` of the patched
   testbench, on the patched RTL and in sign-off", "passed: bench of so18 (16 of 16) and so20"
   "FZ2", "Every register is a kit scan flop with only a QN output, so a gated net may
   carry its event inverted. An AND with the inverted freeze on such a net gives 0 on both
   bits while frozen, which the adder takes as an increment of 3.", "medium", "The plan
   reads each gated net's polarity from the release 1.2 netlist and takes the gate form
   that blocks it: 21 nets are inverted and take an OR with the freeze, one is true and
   takes an AND with its inverse.", "``equiv`` of ``signoff/lvp_freeze.toml`` against the
   patched RTL's synthesis, run ``freeze_full_traffic``", "passed: ``equiv`` of so18 and so20, 6 of 6"
   "FZ3", "Synthesis can fold the hit bits into the hit counter's adder, so no two-bit
   increment net exists, and rebuilding a gated increment needs a new 32-bit incrementer.",
   "medium", "Each event is gated where it enters its counter's logic: that net's loads
   inside the counter move to the gated net and its other loads stay. The three hit bits
   enter the hit counter's first full adder directly. 22 gated nets for 21 event bits,
   since the second store slot enters the invalidation counter in both polarities behind
   an inverter that other logic shares.", "the plan's gate list (``eco/freeze_plan.txt``,
   run record fz8), ``equiv``", "done: 22 gates in the plan of fz9, ``equiv`` passed in so18 and so20"
   "FZ4", "The nearest ``pclk`` leaf to a west cluster can be the one behind the counter
   snapshot's clock gate. An APB-side flop joined there loads only when the snapshot is
   taken, so the freeze arrives late or never.", "medium", "The plan takes ``pclk`` and
   ``clk`` leaves only from the nets reached from the clock port through buffers and
   inverters, and lists each taken flop's leaf.", "``crossings`` and ``constrained`` of
   ``signoff/lvp_freeze.toml``, the plan's flop lines, run ``freeze_mid_traffic``",
   "passed: ``crossings`` and ``constrained`` of so18 and so20; the two ``pclk`` flops on ``clknet_leaf_4_pclk`` and ``clknet_leaf_6_pclk``"
   "FZ5", "The ``[frozen]`` exception 'the spare flops taken' names every taken flop, but
   the ``clk`` flops keep their leaves, and the frozen check fails an exception that
   matches no change, while a wildcard would hide an unplanned clock move.", "low", "The
   exception names exactly the two flops moved to ``pclk`` leaves, as the plan gives
   them.", "``frozen`` of ``signoff/lvp_freeze.toml``", "passed: ``frozen`` of so18 and so20, the exception matching its two changes"

Review of the release 1.3 specification
---------------------------------------

The specification of the counter freeze (interface specification, sections
"Counter freeze", "Control word" and "Resets", and the specification's
"Control and counters" and "Release 1.3") was read by a reader who had only
the requirements, the change and these two documents, before the testbench
was final. Ten findings were made, and the text was mended for each.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "SF1", "After a freeze written in core reset, the round that first carries the word can
   also serve a counter read, whose snapshot at Ec lacks the events counted at Ec, so the
   first read after the reset differs from the second. The patched testbench showed it in
   4 of 8 resets (run ``freeze_reset_read``).", "high", "The snapshot is taken one edge
   after the capture, by a register of the capture (``u_ctrl_sync.snapshot_take``) that
   enables the snapshot's clock gate, so every read returns the frozen value, the first
   included. The RTL patch and the layout change take one more spare flop and inverter for
   it.", "runs ``freeze_resets`` and ``freeze_reset_read``, mutant
   ``snapshot_at_capture``", "passed: bench of so18 and so20; the mutant caught (``make freeze-mutants``, 15 of 15)"
   "SF2", "The rules that place Ef between a write's setup edge and its completion do not
   hold for a write completed in core reset.", "medium", "Each such rule names that case
   and points to ``rst_n`` alone.", "run ``freeze_resets``", "passed: bench of so18 and so20"
   "SF3", "A freeze written after ``presetn`` can overtake the disabled word, and the
   outcome for the counters was not given.", "medium", "Both outcomes are given as
   free.", "run ``freeze_after_presetn`` of the release 2.0 bench patch, on the RTL of
   release 1.3 too, and its mutants ``freeze_register_reset_late`` and
   ``launch_at_setup_counted``", "passed on release 1.3's RTL at 1.111 and 1.0 ns; the RTL
   always launches the disabled word first, so only the counted-then-frozen outcome is seen"
   "SF4", "The counter table's edge and the new count edge were two different edges under
   one name.", "medium", "The table names the event edge, the freeze section the count
   edge, and the snapshot rule is given once.", "runs ``freeze_reads`` and
   ``freeze_mid_traffic``", "passed: bench of so18 and so20"
   "SF5", "The reset statements of the specification left out the freeze, and the
   determinism after E257 did not hold for frozen counters.", "medium", "Counter freeze 0
   added to the core copy after ``rst_n``, and the counter values named as the exception.",
   "run ``freeze_resets``", "passed: bench of so18 and so20"
   "SF6", "The bounds on the frozen value were given three ways with different windows for
   Ef.", "low", "One rule for Ef and a table by count edge.", "run
   ``freeze_mid_traffic``", "passed: bench of so18 and so20"
   "SF7", "'The ten values describe the same interval' overstated: a lookup can be counted
   without its prediction.", "low", "The text says which events the values hold.",
   "reading", "done"
   "SF8", "Software that wrote bit [3] as 1 also reads it back as 1, which the
   compatibility statement left out, and the release 1.0 column gave the reserved bits
   wrongly.", "low", "Both mended.", "run ``freeze_compat``", "passed: bench of so18 and so20"
   "SF9", "The counter sentences in the ``presetn`` paragraph broke its argument about
   lookups.", "low", "Moved to a paragraph of their own.", "reading", "done"
   "SF10", "The copies of the core copy register were not said to reset with it, and the
   22 gated nets were not called a change from the plan.", "low", "Both stated in the
   specification's section Release 1.3.", "``equiv`` of ``signoff/lvp_freeze.toml``",
   "passed: ``equiv`` of so18 and so20"

Review of the speed grade plan (release 2.0)
--------------------------------------------

The plan of release 2.0, the block laid out anew for a 1.0 GHz core clock with
the function and footprint of release 1.3 (specification, section "Release
2.0"), and its locked limits were reviewed by reading, against the
requirements, the plan, the locked testbench and counters, and the sign-off
command's own notes. Five faults were shown, and the plan and limits carry a
fix for each. The status gives the run that covered each on the grade.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "G1", "A timing patch rewrites a counter's ripple carry as carry-select and loses
   the carry into bit 24. At no more than three events a cycle, bit 24 is first reached
   after about 5.6 million cycles, beyond every bench run. Mutants are drawn over the whole
   design, and equivalence compares the netlist with the same faulty RTL, so the grade
   signs off with counters that differ from those of release 1.3.", "high", "A timing
   patch adds, removes and moves no register, and each change is recorded with the path
   that called for it. The grade's RTL is proved equivalent to that of release 1.3 with
   registers matched by name, in CI and in ``make signoff``. A path that needs a register
   moved goes back to the plan.", "RTL proof (``make rtl-proof``), seen to fail on the
   planted patch ``tests/grade_proof/upper_carry.patch`` (``make
   rtl-proof-fault``)", "passed: no timing patch, 10,717 register bits paired by name, CI
   of 65e486f; the planted carry caught there and as a fault of so22"
   "G2", "``make signoff`` built only the grade. A setting of the grade put into a script
   that release 1.0 shares (the period, a tile, spare insertion in the main flow) moves the
   database of release 1.0, so the frozen check of release 1.1 and the spare map of release
   1.3 no longer match, and nothing that ``make signoff`` runs shows it.", "high", "``make
   signoff`` builds releases 1.0 to 1.3 and the grade from one clean checkout, the two
   chains side by side, and signs off both ``lvp_freeze`` and ``lvp_1g``. The grade's
   settings stay in files and variables of its own. CI runs lock, design and bench for
   both products, and the grade's flow through placement with early sign-off.", "release
   run of ``make signoff`` with the byte-for-byte checks of releases 1.0 to 1.3; the
   grade's own files (``flow/grade/``, ``constraints/grade/``); CI's steps for both
   products", "CI passed (14 of 14, 65e486f); release run of both products: see the
   release record of release 2.0"
   "G3", "The plan compared stream, netlist and parasitics by ``[[rebuilt]]``, which
   needs them committed, though they are kept out of the repository, and fails on their
   write dates at every rebuild.", "medium", "``[[rebuilt]]`` compares the committed text
   views (LEF, Liberty at SS, TT and FF, constraints, spare map). The stream, netlist and
   parasitics are built by make, judged by the sign-off's own checks and recorded by
   SHA-256 in the release record.", "``rebuilt`` check of ``lvp_1g``; SHA-256 sums in the
   release record", "passed: ``rebuilt`` 10 of 10 in so22"
   "G4", "The die stays that of release 1.3 while the cell area grows by 5 to 10%
   (upsizing for a period 10% shorter, hold buffers, some 1,120 spares from the first
   layout), so utilisation comes to about 54.7 to 56.0%, and a check that holds 53% again
   either fails or is loosened.", "medium", "53% sized the outline at RTL freeze and is
   not applied again. The grade's utilisation is reported against it, with the growth of
   cell area over release 1.3 counted by cause, and every bank channel keeps free room
   after the clock tree.", "utilisation and floorplan checks of the grade; its run record
   with the growth by cause", "passed: 52.63% without taps, +0.32 points over release
   1.3 by class (gr2); every channel with room; floorplan check of gr2"
   "G5", "Only the die area was locked. A die of 220.4 x 156.3 um (34,449 um2) with its
   pins moved passes every locked limit, the planned LEF comparison repeats what the frozen
   check does, and the risk table let the grid change, which could move the supply
   pins.", "medium", "Die width and height are locked goals (219.618 x 156.870 um).
   ``lvp_1g`` keeps outline, ports, pins and pin order frozen against the routed layout of
   release 1.3. The LEF comparison is dropped, and a change of the grid stays inside the
   supply pins of release 1.3.", "goals ``die_width_um`` and ``die_height_um``; ``frozen``
   check of ``lvp_1g`` against ``build/freeze/lvp.def``", "passed: goals and
   ``frozen`` (4 of 4) in so22"

The review found these sound:

- the miss of the unchanged netlist at 1,000 ps, about 5 ps
- the share of the port paths inside the block, 367 ps in and 467 ps out
- the macro power of 1.67 and 1.0 mW for the drop analysis
- the die area within its locked goal
- the clocks of the locked testbench, which follow the period of the design
  description

The locked ceiling of 100,000 cells, twice the estimate as for every level, was
noted and not counted.

Review of the release 2.0 specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification of the grade (specification, section "Release 2.0", and the
interface specification, section "Release 2.0") was read with only the
requirements and the plan's section on the grade beside it. The findings below
were made. Where the fix is a statement, the specification carries it, and the
status names the run that covered each finding. GS10 came from the sign-off of
the grade's first layout, not from the reading.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "GS1", "The port budgets give no figure for ``scan_in[7:0]`` and ``scan_out[7:0]``
   in ``func``, which the constraints hold to half the core period, nor for ``rst_n`` and
   ``presetn``, bounded to one core period. Told only that scan keeps its values, a reader
   of the grade's text takes 5 ns, or 556 ps from release 1.3, against the grade's 500 ps,
   and cannot tell whether the resets' bound follows the core period.", "medium", "The grade's
   port table gives 500 ps for the ``clk`` scan ports in ``func``, and both documents give
   the resets' bound of 1,000 ps. The interface specification lists the delays that the
   block assumes at every port group. Mended in both documents.", "sign-off timing and
   constraints checks of ``lvp_1g`` in ``func``", "passed: slack, constrained and sdc of
   so22"
   "GS2", "The drop analysis was to carry at least 1.67 mW on each value macro, but the
   amount added was not said to be derived again. Release 1.0 adds 0.6 mW to every
   value macro, the least of which drew 0.944 mW in sign-off run so4. That macro draws
   about 1.05 mW at 1.0 GHz, so the same amount in ``lvp_1g`` leaves it at about 1.65 mW,
   and no check compares a macro's load with 1.67 mW.", "medium", "The amount for each kind is the figure less
   the least Liberty figure of that kind on the grade's own workload, rounded up to 0.1 mW,
   and the record of the grade's first sign-off run gives both. Mended in the
   specification.", "drop analysis of ``lvp_1g``; the power report in that run's
   record", "passed: so22, least Liberty power 1.001 mW for a value macro and 0.994 mW for
   a metadata macro, so 0.7 and 0.1 mW are added (1.70 and 1.09 mW at least)"
   "GS3", "Routing was to start when placed timing is 'within 5% of the period', which
   reads as a worst slack of at least -50 ps or of at least +50 ps, at a corner and with
   derates not named.", "low", "Worst setup slack at placement, at SS with on-chip
   variation and uncertainty, of -50 ps or better, and no overflow in global routing.
   Mended in the specification.", "placement timing in the records of the grade's layout
   runs", "passed: +102.6 ps placed (gr1)"
   "GS4", "Every bank channel was to keep 'free rows' after the clock tree, with no
   measure, so no check can fail it. A channel with one free site passes, and the hold
   repair of its 118 macro inputs then has no room.", "medium", "After the clock tree,
   each channel keeps free sites for one hold buffer on each of its bank's 118 macro
   inputs, and the free area of each channel is reported. Mended in the
   specification.", "utilisation report of the grade (``make grade-utilisation``), seen to fail on a
   channel filled in a copy of the tree's DEF (``make grade-utilisation-faults``)",
   "passed: least room 157.5 um2 in bank 2 (gr2)"
   "GS5", "The growth over release 1.3 was to be counted by cause (upsizing, buffers,
   hold buffers, spares), from no stated baseline. Release 1.3 holds 1,170 spare cells, 50
   of them taken as the freeze's logic, which the grade synthesises. Counted by instance
   name, the spares seem not to grow and the function seems to grow by the freeze, and a
   cell of no cause is silently left out.", "medium", "Five classes, each read from the
   routed layouts of both releases: function logic (the 50 taken spares of release 1.3
   included), repair buffers, clock tree, hold buffers, spares not taken. The growth is
   given in um2 and in points, the classes add up to the whole difference, and a cell in
   no class fails the report. Mended in the specification.", "utilisation check of the
   grade; its run record", "passed: classes add up, no cell in no class (gr2); a planted
   cell of no class caught (so22's faults)"
   "GS6", "The plan keeps the placed cells 'near the size of release 1.2 (about 54,000
   with spares)', while its review projects a cell area 5 to 10% larger. A count of 58,000
   passes the one and fails the other, and 'near' has no bound.", "low", "The count has no
   target beyond the locked ceiling of 100,000 cells and is reported with the growth by
   class. Mended in the specification.", "cell count in the sign-off report of
   ``lvp_1g``", "reported: 55,134 placed cells (gr2)"
   "GS7", "The supply pins were to be those of release 1.3, and the LEF was to differ
   from that of release 1.3 in obstructions at most, yet no check is named for either.
   The frozen check's ``pins`` item compares the shapes of the ports, and the sign-off's
   notes do not say that it takes in the supply pins. A change of the grid that moves one
   M9 VDD strap could pass every check.", "medium", "Move one M9 VDD strap on a copy of
   the grade's layout and run the frozen check of ``lvp_1g``. If it does not fail, the
   grade's hand-off check compares the supply pins of its LEF with those of release 1.3
   and fails on any difference. The trial was not made, since the project does not test
   the sign-off command's own checks; the comparison was written instead.",
   "``make grade-supply-pins``, seen to fail on one VDD strap moved in a copy of the LEF
   (fault of ``lvp_1g``)", "passed: VDD and VSS equal to release 1.3's, 22 and 23 shapes
   (gr2)"
   "GS8", "Synthesised from the RTL of release 1.3, the freeze may again reach the start
   of the counters' carry chains from one core copy register, the case that cost release
   1.3 86.6 ps of slack until it made ten copies of that register. A timing patch that
   writes such copies into the RTL adds registers, against the rule, and the proof finds
   registers that match no name.", "low", "A copy of a register for its load or distance
   is made by the flow, which equivalence takes as a cloned register, and never by a
   timing patch. Mended in the specification.", "RTL proof; equivalence of the grade's
   netlist with its RTL", "no timing patch was written; equivalence passed in so22"
   "GS9", "Each change of a timing patch was to come 'with the path that called for it',
   in no stated form, so a change whose path never failed cannot be told from one that
   was needed.", "low", "The record gives for each change the start and end points of its
   path and the path's setup slack at placement before and after the change. Mended in
   the specification.", "reading of the grade's timing record", "no timing patch was written"
   "GS10", "The scan chains are stitched again after the tree, and the walk back from
   ``scan_out`` to the buffer that the last flop drives may pass a repair buffer that also
   feeds logic, moving that logic to the new last flop. The grade's first layout (gr1) had
   three registers of ``u_return.return_west_value`` wired to ``u_bank1.read_value[3]`` in
   place of ``read_value[30]``.", "high", "The walk stops at the first net with a load
   beside the chain's (``flow/post_tree.tcl``). Release 1.0's flow through the tree
   rebuilds byte for byte with it.", "``equiv`` and ``gatesim`` of sign-off, and ``make
   equivalence``, which found it in so21", "passed: gr2, ``equiv`` 6 of 6 and ``gatesim``
   24 of 24 in so22"

Reset and control loop faults (releases 1.4 and 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of release 1.3 were found against the interface specification
and the timing budgets, and mended in the RTL and constraints of both
products. RS4 to RS6 were found while writing the tests of the mends. RS7
lay in the reset mend itself, and RS8 in the first mend of RS7. Both are
mended in layout rs4.

.. csv-table::
   :header-rows: 1
   :widths: 5, 38, 8, 30, 14, 5

   "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Status"
   "RS1", "``rst_n`` falls about 50 ps before a ``clk`` edge in mid-traffic. Both
   synchroniser flops clear at once, and the synchronised reset reaches the synchronous
   reset gates of the core flops through an untimed net, so at that edge some output
   registers load 0 and others their functional value: a CVU hit can name a half cleared
   register for one cycle. ``presetn`` does the same to the APB outputs.", "high", "Both
   edges of each reset pass two plain flops on its own clock, so the distributed reset
   changes only at a clock edge and is timed. The interface gives EA+2 and PA+2 and the
   shortest pulse.", "reset check (``tests/reset``), bench runs of both resets, crossings
   and slack in sign-off", "mended (rs2)"
   "RS2", "A CTRL write of 0x1 whose setup edge falls at the launch of a round just before
   E1 is answered as in reset, while the round carries 0x3 past E1. Inserts are written
   and searches hit for 20 to 70 ``clk`` cycles after the write completes.", "medium", "No
   round launches while the APB side sees the core in reset, a write answered as in reset
   waits until no round is in flight, and the core copy takes only rounds launched after
   E1. The rule is stated from the write's completion.", "bench runs
   ``reset_write_race`` and ``reset_read_race``, reset mutants", "mended (rs2)"
   "RS3", "The memories' delay derate leaves their timing checks alone, so a flop into a
   macro input is held to 50 ps of setup and hold, not the 55 ps of the timing budgets.",
   "medium", "``set_timing_derate -cell_check`` of 1.10, early and late, on both memory
   cells in every mode.", "slack in sign-off of both products", "mended (rs2)"
   "RS4", "A core reset shorter than about one ``pclk`` period may be seen by no ``pclk``
   edge. The APB side then answers nothing as in reset, and a write's round may pass the
   reset unarmed.", "low", "None needed: the round still completes, and the core copy takes
   the next round, launched after E1, within the bound on Ec. The interface's window in
   which the APB side sees the reset is then empty.", "``reset_read_race`` with pulses of
   2 to 4 ``clk`` periods", "accepted"
   "RS5", "The sentence on a counter read answered without error across a core reset also
   covers reads set up well before EA, whose snapshot can hold the count before the
   reset.", "low", "The bench judges only reads whose setup edge lies less than one
   ``pclk`` period and one ``clk`` period before EA. The sentence stays as written.",
   "``reset_read_race``", "open"
   "RS6", "The bench's model takes the CVU enable of a search or insert in cycle n+1,
   where the RTL and the interface take it in cycle n. No run tells the two apart.",
   "low", "Left as a weakness of the bench; the bench passes either way.", "none", "open"
   "RS7", "A ``presetn`` pulse that one ``pclk`` edge samples resets the APB side at that
   edge alone. When the loop launched a round at the edge before, the reset drops its
   request while its acknowledge is up, and the next launch takes that acknowledge for its
   own. From then on each round is completed by the acknowledge of the round before it: a
   CVU disable completes while ``clk`` is stopped and searches hit after it, and snapshots
   and freeze edges fall after their bounds.", "medium", "An APB reset raises a flush
   request, which the ``clk`` side answers once its synchronised request and acknowledge
   are low, and the loop launches again only after the flush handshake.", "bench run
   ``presetn_one_edge``, reset mutant ``idle_without_flush``", "mended (rs4)"
   "RS8", "``clk`` stops after the request of a round has entered the ``clk`` side's
   synchroniser but before its acknowledge rises, and an APB reset drops that round. When
   ``clk`` runs again, before or after the next launch, the dropped round's acknowledge
   completes that launch early: a CTRL write completes while ``clk`` is stopped again
   before its word reaches the core copy, or, with ``clk`` running on, every later round is
   completed by the acknowledge of the round before it.", "medium", "The flush of RS7: no
   round launches until the ``clk`` side has answered the flush request, which it does only
   after it has seen the dropped request low, so the dropped round's acknowledge has come
   and gone by then.", "bench run ``presetn_clk_stop``, which fails on the RTL of rs3;
   reset mutant ``idle_without_flush``, caught by ``presetn_one_edge`` alone", "mended
   (rs4)"
