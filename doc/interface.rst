Denpasar-LVP interface
======================

This document gives what the core and the APB master see at the ports of
``lvp``: every port, every register, the cycle in which each result appears, and
the outcome wherever requests meet on one bank, row, entry or register. The
fields, encodings and update rules it refers to are defined in the Denpasar-LVP
specification. It describes release 1.3. The earlier releases differ only in
CTRL bits [2] and [3], as the section "Earlier releases" gives, and release
2.0, the 1.0 GHz grade, only in the period of ``clk``, as the section "Release
2.0" gives.

Conventions
-----------

Vectors are flattened per slot. Slot i of a W-bit field sits at ``[W*i +: W]``.
Every interface is qualified by its valid bits and has no back-pressure. A
request presented in cycle t is registered at the rising ``clk`` edge that ends
cycle t. Every input goes straight into a register and every output, the APB
outputs included, comes straight from one. Every ``ren_`` field of slot i other
than ``ren_valid[i]`` is 0 while ``ren_valid[i]`` is 0, and every ``ren_cvu_``
field of slot i other than ``ren_cvu_valid[i]`` is 0 while ``ren_cvu_valid[i]``
is 0.

The core copy of the control word is the predict enable, CVU enable, threshold,
stride disable and counter freeze as the core domain holds them. It follows the CTRL and
THRESHOLD registers as described under "Control word".

Clock, reset and scan ports
---------------------------

============= ===== ====== ====== ==================================================================
Port          Dir   Width  Edge   Description
============= ===== ====== ====== ==================================================================
``clk``       in    1      west   core clock, 1.111 ns in functional mode, 10 ns in shift
``pclk``      in    1      west   APB clock, 10 ns, asynchronous to ``clk``
``rst_n``     in    1      west   core reset, active low, asynchronous, synchronised to ``clk``
``presetn``   in    1      west   APB reset, active low, asynchronous, synchronised to ``pclk``
``scan_en``   in    1      west   scan shift enable, also the test enable of every clock gate
``scan_in``   in    9      west   chain inputs, [7:0] on ``clk``, [8] on ``pclk``
``scan_out``  out   9      west   chain outputs, [7:0] on ``clk``, [8] on ``pclk``
============= ===== ====== ====== ==================================================================

Lookup
------

=============== ===== ======== ====== ===========================================================
Port            Dir   Width    Edge   Description
=============== ===== ======== ====== ===========================================================
``disp_valid``  in    3        north  lookup valid per slot
``disp_pc``     in    3 x 48   north  load PC
``ren_valid``   out   3        north  result of the lookup presented seven cycles earlier
``ren_predict`` out   3        north  a prediction is made
``ren_value``   out   3 x 64   north  value of a granted hit, else 0
``ren_class``   out   3 x 2    north  snapshot class
``ren_conf``    out   3 x 3    north  snapshot confidence
``ren_granted`` out   3        north  snapshot granted
``ren_hit``     out   3        north  snapshot tag hit
``ren_stride``  out   3 x 16   north  snapshot stride
=============== ===== ======== ====== ===========================================================

A valid lookup presented in cycle t is answered in cycle t+7 with
``ren_valid`` set, for every bank and slot. An invalid slot gives
``ren_valid`` 0 seven cycles later. The lookup is granted when it wins its bank
among the valid lookups of its cycle, the predict enable of the core copy is set
in cycle t+1 and the sweep has ended. It hits when it is granted and the row it
observes is valid with the tag of its PC.

For a granted hit, ``ren_value`` is the row's last value, plus the
sign-extended stride when the class is stride, and ``ren_stride``,
``ren_conf`` and ``ren_class`` are the row's fields. These are given whether or
not a prediction is made. ``ren_predict`` is set for a granted hit of class
last or stride whose confidence is at least the threshold, unless its class is
stride and the stride disable is set. The threshold and the stride disable are
those of the core copy in cycle t+5. The specification's section "Lookup"
gives the rule as a formula. The stride disable acts on ``ren_predict`` alone.
Every other field of the result is the same whether it is set or clear, so
training and the table contents do not depend on it. In every other case
``ren_granted``, ``ren_hit``, ``ren_predict``, ``ren_value``, ``ren_stride``,
``ren_conf`` and ``ren_class`` are 0.

The row that a granted lookup presented in cycle u observes is the row written
by the newest training to that row that was presented in a cycle up to u and
not dropped. Newest means the latest cycle, and within one cycle the highest
slot. If no such training follows the last core reset, the row is invalid. A
training presented in cycle u+1 or later is not observed by it.

=================================================== ==============================================================
Requests that meet                                  Outcome
=================================================== ==============================================================
valid lookups to different banks in one cycle       each is granted
two or three valid lookups to one bank in one cycle the lowest slot is granted. Each other is answered with
                                                    granted 0 and counted as lost.
two slots with one PC in one cycle                  as above, since they share a bank
lookup while the predict enable is clear            not granted and not counted as lost
lookup registered at E2 to E256 after a core reset  not granted and not counted as lost
lookup and queued training on one bank              the lookup reads the bank. The queue head waits.
lookup and trainings of one row                     the row observed is as stated above
=================================================== ==============================================================

Training
--------

================= ===== ======== ====== ============================================
Port              Dir   Width    Edge   Description
================= ===== ======== ====== ============================================
``wb_valid``      in    3        south  training valid
``wb_pc``         in    3 x 48   south  load PC
``wb_value``      in    3 x 64   south  value the load returned from memory
``wb_pred_value`` in    3 x 64   south  ``ren_value`` of the load's lookup
``wb_granted``    in    3        south  snapshot granted, as received
``wb_hit``        in    3        south  snapshot hit, as received
``wb_stride``     in    3 x 16   south  snapshot stride, as received
``wb_conf``       in    3 x 3    south  snapshot confidence, as received
``wb_class``      in    3 x 2    south  snapshot class, as received
================= ===== ======== ====== ============================================

A valid training presented in cycle t with ``wb_granted`` set computes its row
as the specification's section "Training" gives, and enters its bank's queue at
the end of cycle t+2. A training with ``wb_granted`` clear is ignored and not
counted, except in the sweep.

The head of a bank's queue is written to the macros at every edge at which the
queue held an entry before the edge, the sweep has ended, and no granted lookup
to that bank has its L3 at that edge (L3 is the end of cycle u+2 for a lookup
presented in cycle u). The head leaves the queue at that edge. Trainings that
enter a queue at an edge are taken in slot order 0, 1, 2. Each is compared with
the queue as it stands without the departing head and with the entries placed
by earlier slots at the same edge.

=================================================== ==============================================================
Case                                                Outcome
=================================================== ==============================================================
training whose row is queued                        overwrites that entry in place, counted as merged
training whose row is not queued, an entry free     takes a new entry, counted as written
training whose row is not queued, four entries      dropped, counted as dropped
held
two or three trainings to one row at one edge       the first is taken as if alone and each later one merges
                                                    into its entry, so the highest slot's row remains. If the
                                                    first is dropped, so are the others.
trainings to one bank at one edge, too few free     earlier slots take the free entries, later ones are dropped,
entries                                             except those that merge
training to the row of the departing head           takes a new entry, since the head has left
valid training registered at E2 to E256 after a     dropped and counted as dropped, whether granted or not
core reset
=================================================== ==============================================================

Constant verification unit
--------------------------

=================== ===== ======== ====== ==============================================================
Port                Dir   Width    Edge   Description
=================== ===== ======== ====== ==============================================================
``lsu_ld_valid``    in    3        south  load search valid
``lsu_ld_addr``     in    3 x 46   south  physical address bits 48 to 3
``lsu_ld_offset``   in    3 x 3    south  address bits 2 to 0
``lsu_ld_size``     in    3 x 2    south  0 for 1 byte, 1 for 2, 2 for 4, 3 for 8 bytes
``lsu_ld_signed``   in    3        south  1 for a sign-extending load, 0 for zero-extending
``lsu_st_valid``    in    2        south  store invalidation valid
``lsu_st_addr``     in    2 x 46   south  physical address bits 48 to 3
``lsu_st_line``     in    2        south  1 to invalidate the whole 64-byte line (bits 48 to 6 compared)
``lsu_ins_valid``   in    1        south  insert valid
``lsu_ins_slot``    in    2        south  load slot the insert belongs to, 0 to 2 (3 is ignored)
``lsu_ins_preg``    in    9        south  physical register of the load's value
``lsu_ins_index``   in    11       south  table index of the load (bank and row of its PC)
``lsu_free_valid``  in    3        south  register free valid
``lsu_free_preg``   in    3 x 9    south  physical register being freed
``ren_cvu_valid``   out   3        north  result of the load search presented three cycles earlier
``ren_cvu_hit``     out   3        north  the load hit
``ren_cvu_preg``    out   3 x 9    north  hit entry's register, else 0
``ren_cvu_index``   out   3 x 11   north  hit entry's table index, else 0
=================== ===== ======== ====== ==============================================================

A load search presented in cycle n is answered in cycle n+3, and an invalid
load slot gives ``ren_cvu_valid`` 0 in that cycle. Every search,
invalidation, free and insert presented in cycle n acts on the entries as they
stand at the start of cycle n+1, and all their effects are in place for the
searches presented in cycle n+1. The key of a load is its address, offset, size
and signed bit. A load crosses its word when offset plus size in bytes exceeds
8.

A load hits when an entry holds its key, no store slot or free of the same cycle
clears that entry, the load does not cross its word, and the CVU enable of the
core copy is set in cycle n. The register and index returned are those the
entry held before any insert of the same cycle. A store slot clears every valid
entry of its word, or of its line when ``lsu_st_line`` is set. A free clears
every valid entry that names its register.

An insert is taken only when ``lsu_ins_slot`` is 0 to 2 and that slot's
``lsu_ld_valid`` is set in the same cycle. It uses that load's key. It is
dropped when the CVU enable is clear, when the load crosses its word, when a
store slot of the same cycle covers its word (directly or by line), or when a
free of the same cycle names ``lsu_ins_preg``. Otherwise it is written, and its
entry is chosen in this order: the entry its load hit, the lowest entry that was
invalid before the cycle's clears, the entry at the round-robin pointer. The
pointer advances by one, modulo ``CVU_ENTRIES``, only when an insert is placed
by the pointer. The pointer resets to 0 and every entry to invalid. A disable
keeps the pointer.

================================================================ ===========================================================
Requests that meet (one cycle unless stated)                     Outcome
================================================================ ===========================================================
store presented in cycle n, load of that word in cycle n+1       the load misses
or later
store and load of one word                                       the load misses
two store slots clearing one entry                               the entry is cleared once
store to a word and load of another word in its line, line flag  the load misses
set
store to a word, load of another word of the line, line flag     the load's outcome is unchanged
clear
loads of one word with different offset, size or sign            separate keys. Each hits only its own entry. A store to
                                                                 the word clears all of them.
two loads with one key                                           both get the same result
load that crosses its word                                       misses, and its insert is dropped
insert whose load hit entry e                                    e takes the new register and index in place
insert whose load missed, an entry invalid before the clears     the lowest such entry is written
insert whose load missed, every entry valid before the clears    the pointer's entry is written and the pointer advances
insert replacing an entry that another load hits                 that load returns the old register and index
insert whose load hits, in place                                 the load returns the old register and index
insert and a load of its key in another slot, key not held       the other load misses
insert replacing an entry that a store or free clears            the insert is written
insert and a store covering its word or line                     the insert is dropped
insert and a free naming its register                            the insert is dropped
insert whose load matches an entry that a free clears            the load misses, the insert is placed as for a miss, and
                                                                 the old entry is cleared
insert in cycle n, load of its key in cycle n+1                  the load hits
insert in cycle n, store of its word in cycle n+1                the entry is cleared, loads from cycle n+1 on miss
free presented in cycle n, load of an entry naming it            misses when presented in cycle n or later. Loads presented
                                                                 up to cycle n-1 may still hit, answered up to cycle n+2.
CVU enable clear in the presenting cycle n                       every entry is invalidated, searches miss, inserts drop
insert with ``lsu_ins_slot`` 3 or its load slot not valid        ignored and not counted
================================================================ ===========================================================

Core obligations
----------------

The CVU relies on the core for the following rules. The block does not check
them.

1. A load's search, and its insert if any, are presented no later than the
   cycle in which the load reads the data cache.
2. A store's invalidation is presented in the cycle in which the store writes
   the data cache, not at address generation. A store that covers two words is
   presented as two invalidations in that cycle, one in each store slot. A
   store that covers more words is presented as a line invalidation of each
   line it touches.
3. The core ignores a CVU hit for a load while an older store to the same word
   waits in its store queue.
4. A hit vouches for the contents of the named register, not for the table row.
   Before a physical register can be reallocated, the core presents a free for
   it. After presenting the free in cycle n it does not reallocate the register
   before cycle n+3, and it ignores any hit naming that register in cycles up
   to n+2.
5. An insert names the load's destination register, which must not have been
   freed since it was allocated. A free of that register in the same cycle is
   allowed and drops the insert.
6. Whenever the core loses a cache line, by a snoop or an eviction, it presents
   a line invalidation for it before it acknowledges the snoop.
7. The core returns ``ren_value`` unchanged as ``wb_pred_value``, with the
   snapshot fields, for every granted lookup, whether or not a prediction was
   made.

APB
---

================ ===== ====== ====== =============================================
Port             Dir   Width  Edge   Description
================ ===== ====== ====== =============================================
``apb_psel``     in    1      west   APB3 select
``apb_penable``  in    1      west   APB3 enable
``apb_pwrite``   in    1      west   APB3 write
``apb_paddr``    in    8      west   byte address, bits [1:0] ignored
``apb_pwdata``   in    32     west   write data
``apb_prdata``   out   32     west   read data, 0 unless a read completes in this cycle
``apb_pready``   out   1      west   1 only in the access cycle that completes
``apb_pslverr``  out   1      west   0 unless a transfer completes with an error
================ ===== ====== ====== =============================================

A transfer is taken at its setup edge, the first ``pclk`` edge at which
``apb_psel`` is 1 for it. The outputs come from ``pclk`` registers, because the
APB input and output budgets each take half the period. A transfer without wait
states therefore completes at the end of its first access cycle. A transfer with
wait states completes within 16 ``pclk`` cycles of its setup edge while ``clk``
runs. While ``clk`` is stopped, register reads and error answers complete as
usual, and CTRL and THRESHOLD writes and counter reads wait and complete within
16 ``pclk`` cycles after ``clk`` runs again. An access phase whose setup edge
fell in the APB reset is taken at its first edge after the reset, which then
serves as its setup edge, so it completes one cycle later at the earliest.

============================ ========================================= ==========================================
Address                      Read                                      Write
============================ ========================================= ==========================================
0x00 CTRL                    no wait. Fields as in the CTRL table.     waits until the core copy holds the word,
                                                                       in core reset until no round is in
                                                                       flight. Bits [31:4] are ignored.
0x04 THRESHOLD               no wait. [2:0] threshold, other bits 0    as CTRL. Bits above [2] are ignored.
0x10 + 4k, k = 0 to 9        waits for a fresh snapshot and returns    no wait, no effect, ``apb_pslverr`` 1
COUNTER k                    it. In core reset no wait, ``apb_prdata``
                             0, ``apb_pslverr`` 1.
any other address            no wait, ``apb_prdata`` 0,                no wait, no effect, ``apb_pslverr`` 1
                             ``apb_pslverr`` 1
============================ ========================================= ==========================================

========= ================= ====== ===== =================================================
CTRL bits Field             Access Reset Description
========= ================= ====== ===== =================================================
[0]       predict enable    RW     0     lookups can be granted while set
[1]       CVU enable        RW     0     searches can hit and inserts be written while set
[2]       stride disable    RW     0     a hit of class stride makes no prediction while
                                         set
[3]       counter freeze    RW     0     no counter changes while set, as given under
                                         "Counter freeze"
[31:4]    reserved          RO     0     must be written 0. Writes are ignored, reads
                                         return 0.
========= ================= ====== ===== =================================================

Software whose every CTRL write since ``presetn`` has bit [3] at 0 sees exactly
the behaviour of release 1.2, and with bits [3:2] at 0 that of release 1.0.
Releases 1.0 to 1.2 ignored bit [3], so software that wrote it as 1 finds the
counters frozen in release 1.3 and reads the bit back as 1, and software that
wrote bit [2] as 1 loses stride predictions from release 1.1 on and reads that
bit back as 1. These are the only incompatibilities.

CTRL resets to 0 and THRESHOLD to 2, both by ``presetn``. The counters reset
to 0 by ``rst_n`` only, count modulo 2^32, and are not affected by ``presetn``.
Each event belongs to the event edge given below and is added to its counter
at its count edge, which the section "Counter freeze" gives, no later than
four ``clk`` edges after the event edge.

=== =================== ============================================================== ==============
k   Counter             Event                                                          Event edge
=== =================== ============================================================== ==============
0   lookups             each valid lookup slot, granted or not                         L1
1   predictions         each result with ``ren_predict`` set                           L7
2   lookups lost        each valid lookup that lost its bank to a lower-numbered slot, L2
                        while the predict enable was set and the sweep had ended
3   training written    each training that took a new queue entry                      T3
4   training merged     each training that overwrote a queued entry                    T3
5   training dropped    each training dropped by a full queue (T3) or by the sweep     T3 or T2
                        (T2)
6   CVU load searches   each valid load search                                         C1
7   CVU hits            each result with ``ren_cvu_hit`` set                           C2
8   CVU invalidations   each valid store slot                                          C1
9   CVU inserts         each insert written                                            C2
=== =================== ============================================================== ==============

Ln, Tn and Cn are the n-th ``clk`` edges after the request was presented, with
L1, T1 and C1 at the end of the presenting cycle. A counter read returns a
snapshot taken at a ``clk`` edge between its setup edge and its completion. Its
value is at least the count of events whose edges lie four or more ``clk``
cycles before the setup edge. The snapshot is taken at the ``clk`` edge after
the one at which the acknowledge rises. Because the acknowledge passes a
two-flop synchroniser and ``apb_pready`` comes from a register, that edge lies
no later than the ``pclk`` edge two before the one at which ``apb_pready``
rises, so the value is at most the count of events whose edges come no later
than that ``pclk`` edge. When no event occurs from four ``clk`` cycles before
the setup edge until the completion, the value is exact. A read answered with
``apb_pslverr`` 0 across a core reset returns the count from that reset on,
which may be 0. A snapshot taken at a ``clk`` edge holds every event whose count
edge comes before that edge, and none other.

Counter freeze
~~~~~~~~~~~~~~

Each counter adds the events of one cycle at one ``clk`` edge, their count
edge, as the table gives.

=== =================== ===========================================
k   Counter             Count edge
=== =================== ===========================================
0   lookups             L3
1   predictions         L8
2   lookups lost        L3
3   training written    T5
4   training merged     T5
5   training dropped    T5, for a drop by a full queue (T3) or by
                        the sweep (T2)
6   CVU load searches   C3
7   CVU hits            C3
8   CVU invalidations   C2
9   CVU inserts         C3
=== =================== ===========================================

While the core copy's counter freeze is set, no counter changes. Let Ef be the
``clk`` edge at which the core copy's freeze changes to 1 and Eu the edge at
which it changes back to 0.

============================== ==================================================
Count edge of an event         Outcome
============================== ==================================================
Ef or earlier                  counted
Ef + 1 to Eu                   dropped, and never counted later
Eu + 1 or later                counted
============================== ==================================================

``rst_n`` clears the counters while they are frozen, as at any other time.
Outside a core reset, Ef lies after the setup edge of the CTRL write that sets
the freeze and no later than the ``pclk`` edge two before the one at which
that write's ``apb_pready`` rises, and Eu likewise for the write that clears
it. A write completed while the APB side sees the core in reset takes hold as
given under "``rst_n`` alone".

A counter read whose setup edge follows the completion of the freezing write
takes its snapshot after Ef, and so returns the frozen value exactly, the first
such read included. Every read of one counter returns that value until the
setup edge of the clearing write, a core reset or an APB reset. The ten values
hold every event whose count edge is Ef or earlier, and none other. A lookup
presented in the last few cycles before Ef can therefore be counted without
its prediction, whose count edge is five edges later.

The APB port carries one transfer at a time, so a counter read either
completes before the setup edge of a CTRL write or has its setup edge after
that write's completion. A counter read completed before the freezing write
returns a running count under the rule for counter reads. The core copy
changes at the capture edge of a round, at which the acknowledge rises, and the
snapshot of that round is taken at the next edge, so it holds every event
counted at the capture edge.

Control word
~~~~~~~~~~~~

The core copy changes at one ``clk`` edge per change, all seven bits together.
A write to CTRL or THRESHOLD completes only after the core copy holds the
written word, or a word written after it. The core copy takes the new word at
an edge after the write's setup edge and before its completion, except for a
write that completes while the APB side sees the core in reset, which takes
hold as given under "``rst_n`` alone". Reads of CTRL
and THRESHOLD return the APB registers, which hold the written value once the
write completes.

============================================================== ==================================================
Change in mid-traffic                                          Deterministic
============================================================== ==================================================
lookups presented after the write completes                    use the new predict enable, threshold and stride
                                                               disable, until the next change
searches and inserts presented after the write completes       use the new CVU enable, until the next change
a CVU enable write of 0 that completes                         every entry has been invalidated
enable written 0 and then 1, back to back                      both reach the core, so the CVU is flushed
counter reads after a freeze write of 1 completes              the frozen value, until a write of 0 is taken or
                                                               a reset
freeze written 1 and then 0, back to back                      both reach the core, and events whose count edges
                                                               fall from the first completion to the second setup
                                                               edge are dropped
============================================================== ==================================================

Between the setup edge and the completion of a write, the edge at which the
core copy changes is free. A counter takes the freeze in the cycle that ends at
its count edge. A lookup takes its enable in cycle t+1 and its
threshold and stride disable in cycle t+5, and a search or insert takes its CVU
enable in cycle n. Every field taken in a cycle after the edge at which the
core copy changes comes from the new word, and every field taken in a cycle
before it from the old one. A lookup may therefore take the enable of one word
and the threshold and stride disable of the next. Its threshold and stride
disable always come from one word. For a CTRL write that changes the stride
disable, a granted stride-class hit whose cycle t+5 falls between the setup
edge and the completion is therefore judged under either the old or the new
bit, and once one lookup has taken the new bit no later lookup takes the old
one.

Resets
------

Each reset acts on its own domain alone. No port takes a request while the
logic behind it is in reset.

Each reset reaches its domain through a two-flop synchroniser on the domain's
clock, so the reset that the domain's flops see changes only at an edge of
that clock, and a reset acts only while that clock runs. Let EA be the first
``clk`` edge at which ``rst_n`` is sampled low, and PA the first ``pclk`` edge
at which ``presetn`` is sampled low. An edge close to a change of a reset may
sample either level. A reset takes effect at the second edge after the one
that samples it, EA+2 or PA+2. A low pulse resets its domain when an edge
samples it low: a pulse of two periods of the domain's clock or longer always
does, and a shorter one may be missed.

Let E0 be the first ``clk`` edge at which ``rst_n`` is sampled high. Every core
flop is reset at each edge up to and including E1, and E2 is the first edge at
which a core input is registered. P0, P1 and P2 are the same edges on ``pclk``
after ``presetn``. The sweep writes metadata row k at edge E(2+k), rows 0 to
255 at E2 to E257.

============= ======================= ============ ============== ==============================================
Port          After                   Last refused First accepted First results
============= ======================= ============ ============== ==============================================
``disp_``     ``rst_n``               E1           E2             ``ren_valid`` in the cycle after E8. Lookups
                                                                  registered at E2 to E256 are not granted. The
                                                                  lookup registered at E257 is the first that can
                                                                  be granted.
``wb_``       ``rst_n``               E1           E2             trainings registered at E2 to E256 are dropped
                                                                  and counted. Those registered at E257 or later
                                                                  are processed.
``lsu_``      ``rst_n``               E1           E2             ``ren_cvu_valid`` in the cycle after E4.
``apb_``      ``presetn``             P1           P2             first completion at P3
============= ======================= ============ ============== ==============================================

The table gives the control state after each reset alone.

==================== ========================================== ==========================================
State                ``rst_n`` alone                            ``presetn`` alone
==================== ========================================== ==========================================
CTRL, THRESHOLD      kept                                       0 and 2
core copy            predict and CVU disabled, threshold 2,     kept until the loop carries CTRL 0 and
                     stride disable 0, counter freeze 0, then   THRESHOLD 2, or a word written from P2
                     the word of CTRL and THRESHOLD by the      on, to it
                     loop before E257
counters             0, counting until the core copy holds a    kept, and frozen while the core copy's
                     set freeze again                           freeze stays set
==================== ========================================== ==========================================

``rst_n`` alone
~~~~~~~~~~~~~~~

Every core flop is reset at EA+2 and at each ``clk`` edge after it up to and
including E1. The edges EA and EA+1 register inputs and give results as outside
a reset. From EA+2 all ``ren_`` and ``ren_cvu_`` outputs are 0 until the first
results after E2. Lookups, trainings, searches and frees in flight at EA+2 are
lost, and so are the queues, the CVU entries and the counters. The core copy
becomes predict and CVU disabled with threshold 2, stride disable 0 and counter
freeze 0. The request and acknowledge loop restarts and the core copy holds the
APB registers' word again before E257, provided ``presetn`` is high and no
control write is in progress. Inserts registered before E257 are therefore
written or dropped depending on when the word arrives. From E257 on, under the
same conditions, every outcome is deterministic but the counter values when the
freeze is set, as given below. The lookup registered at E2, the first after the
reset, is not granted and makes no prediction whatever the word. The lookup
registered at E257 is the first that can be granted, and under the same
conditions it takes the stride disable that CTRL holds.

After a core reset the core copy takes only a round of the loop launched after
E1, and no round is launched while the APB side sees the core in reset. Let Ec
be the first ``clk`` edge after E1 at which the loop carries a word to the core
copy. It lies no later than 16 ``pclk`` cycles after the latest of E1, P2 and
the setup edge of the newest CTRL or THRESHOLD write, so under the same
conditions before E257, and it is free within that window. From the completion
of a write answered as in the core reset, the core copy holds only the reset's
default word, the written word or a newer one.

With the counter freeze set in CTRL, the counters count from 0 after the reset,
as in release 1.2, until the core copy holds the word again. Events whose count
edges come no later than Ec are counted, and later ones are dropped while the
freeze stays set. A freeze
written while the APB side sees the core in reset, or a waiting write that the
reset overtakes, is answered as in reset and takes hold at Ec in the same
way. Every counter read that completes with ``apb_pslverr`` 0 after the reset
then returns that count exactly, the first included, even when its own round is
the one that carries the word, since its snapshot is taken at the edge after
Ec. The counter values after a
core reset with the freeze set therefore depend on Ec, and are the one outcome
from E257 on that is not deterministic.

The APB side keeps running. CTRL and THRESHOLD keep their values, so a CTRL
read returns the stride disable as written before the reset. While the
APB side sees the core in reset, a write to CTRL or THRESHOLD is answered as in
reset: it completes once no round of the loop is in flight, within eight
``pclk`` cycles of its setup edge, and reaches the core after the reset. A
counter read completes without wait states with ``apb_pslverr`` 1 and
``apb_prdata`` 0. The APB side sees the core reset through a synchroniser, from
two or three ``pclk`` edges after EA+1 until two or three ``pclk`` edges after
E1. A transfer
whose setup edge or wait falls within three ``pclk`` cycles of either change
may be answered either way. A waiting transfer that the core reset overtakes
completes as in reset.

``presetn`` alone
~~~~~~~~~~~~~~~~~

At PA+2 and at each ``pclk`` edge after it up to and including P1, the APB
registers take their reset values. The edges PA and PA+1 take and complete
transfers as outside a reset. Any transfer in progress at PA+2 is abandoned,
and from PA+2 the APB outputs are 0. No transfer is taken from PA+2 up to and
including P1. The core domain keeps
running with its current core copy, and the counters keep counting. The loop
restarts after P1 and carries the disabled word with threshold 2 and stride
disable 0 to the core no later than 16 ``pclk`` cycles after P2. The edge at
which it arrives is free within that window, and fields are taken from the old
and the disabled word by the cycle in which they are used, as under "Control
word". A lookup that takes the old predict enable (set) in cycle t+1 and the
disabled word in cycle t+5 is therefore judged with threshold 2 and the stride
disable clear, even when the old word had it set. A CTRL read taken at P2
returns 0.

Counters frozen before the reset stay frozen until the edge at which the
disabled word arrives, and count from the next edge. A counter read taken at P2
or later returns the frozen value together with the events whose count edges
lie after that edge and before the read's snapshot, which may be none. If a
CTRL write with the freeze set, taken at P2 or later, overtakes the disabled
word, the counters either stay frozen throughout or count from the edge after
the disabled word arrives until the written word arrives. Which of the two
happens is free.

A CTRL or THRESHOLD write taken at P2 or later can overtake the disabled word.
The core copy then goes from the old word either to the written word or
through the disabled word (CTRL 0, THRESHOLD 2) to it, and the write completes
as any write. Either way the fields are taken by the cycle in which they are
used, so no later lookup sees an older word.

The core ports are not refused during or after ``presetn``, and the APB port is
not refused during or after ``rst_n``. Both resets together act as each alone.

Scan
----

``scan_en`` must be 0 in functional use. While it is 1, every flop shifts along
its chain at each rising edge of its clock, every clock gate is open, and the
macros may be clocked with arbitrary inputs. The functional outputs are not
defined during shift, and the state of the flops and macros is not defined
after it. Both resets must be applied before functional use is resumed. Shift
does not depend on the levels of ``rst_n`` and ``presetn``.

``scan_out`` carries no functional meaning, and in the RTL it is held at 0 and
``scan_in`` is not read. After scan insertion, ``scan_in[k]`` feeds chain k and
``scan_out[k]`` is its last flop. Chains 0 to 7 are on ``clk`` and chain 8 on
``pclk``. Shift runs with both clocks at 10 ns.

Earlier releases
----------------

Release 1.0 has neither the stride disable nor the counter freeze. Releases
1.1 and 1.2 have the stride disable and no counter freeze, and are equal at the
ports. Releases 1.0 to 1.3 and 2.0 asserted each reset asynchronously: every
flop of the domain was reset at the first edge at which the reset was low, a
pulse between two edges reset the block, a CTRL or THRESHOLD write in core
reset completed without wait states, and the core copy could take after E1 a
round launched before it. Everything else in this document holds for them
unchanged. Releases 1.4 and 2.1 are release 1.3 with the resets and the loop
as this document gives them, release 1.4 at 900 MHz and release 2.1 at
1.0 GHz as under "Release 2.0".

=================== ============================= ============================= =============================
Item                Release 1.0                   Releases 1.1 and 1.2          Release 1.3
=================== ============================= ============================= =============================
CTRL bit [2]        not stored, read 0            stride disable                stride disable
CTRL bit [3]        not stored, read 0            not stored, read 0            counter freeze
CTRL reserved bits  [31:2], ignored on write      [31:3], must be written 0     [31:4], must be written 0
``ren_predict`` for set when its confidence is at as release 1.0 while the      as release 1.1
a granted stride-   least the threshold           stride disable is clear,
class hit                                         else 0
counters            count every event             as release 1.0                as release 1.0 while the
                                                                                core copy's freeze is clear,
                                                                                else unchanged
core copy           five bits                     six bits, changing together   seven bits, changing together
=================== ============================= ============================= =============================

Release 2.0
-----------

Release 2.0 is the block laid out anew for a core clock of 1.0 GHz. At the
ports it is release 1.3: every port, register, cycle count and ordering rule of
this document holds unchanged, and only the period of ``clk`` in ``func``
differs. Rules that relate ``clk`` and ``pclk`` edges hold as written, with ten
``clk`` cycles to a ``pclk`` cycle in place of nine. Under the conditions of
"``rst_n`` alone", the control word still reaches the core copy within 16
``pclk`` cycles of E1 (160 ns), before E257 (256 ns after E1).

The grade drops into the slot of release 1.3. Its die (219.618 x 156.870 um),
its pins with their names, layers, shapes, places and order, its supply pins
and the monitor keep-out are those of release 1.3, so its LEF differs from that
of release 1.3 in obstructions at most.

========= ========= =========== =======================================
Clock     Period    Mode        Use
========= ========= =========== =======================================
``clk``   1.000 ns  ``func``    core clock, 1.0 GHz
``clk``   10 ns     ``shift``   scan shift, 100 MHz
``pclk``  10 ns     both        APB clock, asynchronous to ``clk``
========= ========= =========== =======================================

The block assumes the following delays outside it, counted from the mean clock
arrival at its registers. Those of the core's ports stay in picoseconds as in
release 1.3, and those given as half a period follow the period. Every minimum
delay is 0.

=================================== ======== =========== ============
Ports                               Clock    Input (ps)  Output (ps)
=================================== ======== =========== ============
``disp_``                           ``clk``  445
``wb_``                             ``clk``  555
``lsu_``                            ``clk``  600
``ren_``, ``ren_cvu_`` included     ``clk``              500
``scan_in[7:0]``, ``scan_out[7:0]`` ``clk``  500         500
``apb_``                            ``pclk`` 5,000       5,000
``scan_in[8]``, ``scan_out[8]``     ``pclk`` 5,000       5,000
every port in ``shift``             both     5,000       5,000
=================================== ======== =========== ============

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis, so
it carries no timing. The assertion of ``rst_n`` and ``presetn`` is bounded to
1,000 ps at their synchronisers, and the crossings between ``clk`` and
``pclk`` to 1.000 ns inside the block. The core treats the two clocks as
asynchronous, as for release 1.3.

The integrator changes nothing in the slot: the floorplan, the pin access, the
power connection and the monitor stay as for release 1.3. The changes are
these:

- the period of ``clk`` in the top's functional constraints, 1.000 ns
- the hand-off views, which are those of release 2.0 (LEF, Liberty at SS, TT
  and FF, constraints at 1.0 GHz, spare map, stream, netlist and parasitics),
  kept apart from those of release 1.3, whose arcs do not time the grade
- the sign-off configuration that the grade's results come from, ``lvp_1g`` in
  place of ``lvp_freeze``
