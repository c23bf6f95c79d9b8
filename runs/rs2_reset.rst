Runs rs1 and rs2: the reset and control loop mends, one layout for both products
================================================================================

Three faults of release 1.3, which release 2.0 shared, were mended together,
and both products were laid out again in one layout. Releases 1.4 (900 MHz)
and 2.1 (1.0 GHz) are layout rs2, each signed off with its own constraints
and views. rs1 was made in the project's build folder and rs2 in a clean
checkout, both with 8 threads on 2026-12-23, by ``make grade-layout`` on the
RTL of release 1.3 with ``eco/reset_rtl.patch``.

The faults
----------

- The two reset synchronisers cleared both of their flops asynchronously, so
  each distributed reset could fall at any moment and reach the synchronous
  reset gates of the core and APB flops through an untimed net. A flop whose
  gate it reached inside its setup window at the next edge could load its
  functional value or go metastable, and the output registers could show a
  hit with a half cleared register number for one cycle.
- A CTRL or THRESHOLD write whose setup edge fell at the launch edge of a
  round near the end of a core reset was answered as in reset, while the
  round in flight carried the old word (0x3) past E1. In simulation of
  release 1.3's RTL at both periods the core copy held the old word for 20 to
  70 ``clk`` cycles after the write of 0x1 had completed, and inserts were
  written and searches hit.
- The memories' typical-only views were derated for delay alone, and in the
  timer a delay derate leaves the timing checks alone: a flop into
  ``fakeram_256x64/we_in`` saw 50.00 ps of setup and of hold, not the 55 ps
  that the specification's timing budgets claim.

The mends
---------

The reset synchroniser now passes both edges of its reset through two plain
flops, so each distributed reset changes only at an edge of its own clock and
is timed as any other path. A reset sampled low at EA resets every flop at
EA+2. ``rst_n`` and ``presetn`` reach only the data input of their first
stage, with an input delay on their own clock and the one-period bound.

On the APB side no round of the control loop launches while the core is seen
in reset, and a write answered as in reset completes only once no round is in
flight. After a core reset the core copy takes only a round whose request
rose after E1: it is armed once the synchronised request is seen low at the
fourth edge after E1 or later. The counter snapshot is still taken on every
round, so a read across a short core reset returns the count from the reset
on.

The constraints add ``set_timing_derate -cell_check`` of 1.10, early and late,
on both memory cells. The timer then gives 55.00 ps of setup and of hold at
``u_bank0.u_sram_value.u_macro/we_in`` on the synthesised netlist (required
912.00 ps of the 1,000 ps period, hold 55.00 ps).

rs1
---

Synthesis at 1,000 ps gave 45,338 cells with 10,720 registers and
15,355.9 um2 (release 2.0: 45,450 cells, 10,717 registers, 15,360 um2). The
four synchroniser flops are now plain flops and are scanned like every other
flop. With the settle counter and the arming flag, three registers more, the
chains hold 10,720 flops: five more on the ``clk`` chains and two more on
chain 8.

Sign-off run so25 of rs1 (``lvp_1g``, ``--record``) passed 29 checks and
failed two:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1103 s
           fail drop/VSS: 3.0296 % (at most 3), 21.2 mV at clkbuf_2_2__f_clk (153.522, 52.92)
   FAIL  faults       8 of 9 items passed, 47 s
           fail swap_scan_inputs: the command exited with 2 and did not print 'at no delay (broken'

The VSS map put every node above 2.5% within 5 um south of the monitor
keep-out, over the keep-out's columns, where no M9 strap runs within 12 um of
the keep-out and the rails reach the grid sideways. Two clock buffers and the
gated clock buffers of the CVU entries stood there. VDD was 1.54%. The fault
failed only in its message: the swapped scan inputs of rs1 shortened chain 3
to 1,105 measured flops rather than breaking it, so the check failed without
the words that the fault named, which now are its failure line.

rs2
---

rs2 adds hard placement blockages over the 20 rows south of the keep-out, in
its columns, beside the two tap columns that cross them
(``flow/grade/keepout_band.tcl``, after the grid checks, so that the grid
sees the keep-out alone). A first try with one blockage over the taps
stopped at detailed placement on 10 fixed taps under it.

=================================== ================== ================ ================
Figure                              gr2 (release 2.0)  rs1              rs2
=================================== ================== ================ ================
setup at SS, flow, tree             +91.3 ps           +95.7 ps         +84.6 ps
hold at FF, flow, tree              +10.1 ps           +9.8 ps          +10.1 ps
setup at SS, flow, global routes    +96.7 ps           +79.6 ps         +68.2 ps
global routing overflow             0                  0                0
setup at SS, flow, routed           +95.6 ps           +85.0 ps         +83.1 ps
hold at FF, flow, routed            +9.8 ps            +6.5 ps          +13.0 ps
router DRC                          0                  0                0
static drop at 1.0 GHz, VDD / VSS   1.56% / 2.55%      1.54% / 3.03%    1.77% / 2.40%
spare cells, clusters               1,170, 65          1,152, 64        1,152, 64
scan chains                         1,292 to 1,293 and 1,292 to 1,293   1,292 to 1,293
                                    375 flops          and 377 flops    and 377 flops
=================================== ================== ================ ================

The drops of rs1 and rs2 are sign-off's (so25, and ``--only power,ir`` on
rs2 before the release run). The worst VSS node of rs2 is 16.8 mV at
(148.99, 47.52) um, below the band. At 900 MHz rs2 gives VDD 1.60% and VSS
2.18%.

Release run
-----------

The release target (``runs/release_1.4_2.1.rst``) signed rs2 off in a clean
checkout of 654d7b2: so26 and so27 (``lvp_900``) and so28 and so29
(``lvp_1g``), each SIGNOFF PASS, the release runs with 32 checks.

======================================== ================ ================
Figure                                   so27 (1.4)       so29 (2.1)
======================================== ================ ================
setup slack, ``func``, SS                +210.8 ps        +99.8 ps
hold slack, ``func`` and ``shift``, FF   +10.9 ps         +10.9 ps
static drop, VDD / VSS                   1.60% / 2.18%    1.77% / 2.40%
power, workload                          35.06 mW         38.06 mW
placed cells                             55,678           55,678
faults caught                            2 of 2           9 of 9
======================================== ================ ================

The own checks then passed on rs2: scan shift, Vt mix, latency, floorplan,
four-state and reset checks; spare distance 12.827 um; utilisation 52.6%
without taps; supply pins equal to release 1.3's; both sets of views within
0.69 ps of flat timing; and the clock check, with the port registers 18.5 ps
from the ``clk`` mean at SS and 13.0 ps at FF.

What was not run
----------------

- rs2 was built in a clean checkout first made at commit d0e48b6 with
  ``build/`` empty, whose layout stopped at detailed placement. After ``git
  pull`` to 91c2faa every stage ran again from synthesis, since the band's
  hook is an input of each stage, and at 92a4d78 only the hand-off
  constraints, whose header names the run, were written again. A second
  clean checkout, of 9044a26 with ``build/`` empty, built the layout and both
  sets of views from nothing with ``make release-layout`` (8 threads, 24 min
  10 s): its synthesis netlist, spare plan, DEF, netlist and every view but
  the stream equal those of the release checkout byte for byte, and the
  streams, of one length, differ in 1,056 bytes, all in the date fields of
  their library and structure headers.
- The RTL proof of release 2.0, the release hashes of releases 1.0 to 1.3,
  the growth report over release 1.3 and the ECO chain no longer run; they
  need the build of commit 9b9806a.
