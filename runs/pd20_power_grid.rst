Runs pd20 to pd30: a power grid from the current budget
=======================================================

The grid of run pd13 had M8 straps 0.08 um wide, a pair every 1.08 um, and
M9 straps 1.2 um wide every 5.4 um. Global routing of pd13 overflowed by 74
tracks with M6 and M7 kept at reductions of 0.1 and 0.15, and the mesh model
of these runs (``pd20_mesh.py``) puts its drop at 23.6 mV on VSS once the
macro power of the drop analysis is added, over the 21 mV limit. Runs pd20 to
pd30 rebuilt the grid from the budget in the specification's power grid
section and brought the global routing overflow down from there.

Why wide M8 straps did not build
--------------------------------

With any M8 strap over a rail, the grid builder stops with PDN-0179. The
channels that PDN-0178 names span the core, which hides the cause. With the
builder told to go on (``pdn::allow_repair_channels 1``) and a failed-via
report, every rail that lies under an M8 strap has no stack to M9, and the
report gives the reason. With straps 0.08 um wide centred on VDD rails:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 358 part(s) with 1814 cell and 0 block pins.
   violation type: Obstructed - core - M2 -> M9
   	srcs: net:VDD
   	bbox = (5.0100, 46.1610) - (6.2100, 46.1790) on Layer -

A strap of the other net must block the stack, but so does a strap of the
rail's own net, through which the stack could pass. The case in
``pd20_stack_case/`` shows it on twelve rows, with the kit's LEFs read in
place and nothing else:

.. code-block:: text

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 STRAP_OFFSET=0.135 REPORT=/tmp/a.rpt openroad -exit -no_init stack_case.tcl
   [INFO PDN-0001] Inserting grid: core
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 STRAP_OFFSET=0.27 REPORT=/tmp/b.rpt openroad -exit -no_init stack_case.tcl
   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (11.8800, 1.8990) on M2 for nets: VDD
   [WARNING PDN-0178] Remaining channel (1.0800, 2.4210) - (11.8800, 3.5190) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

With ``KEEP_GOING=1`` the second run ends and its report lists both VDD rails
under the VDD strap as obstructed. OpenROAD 26Q2 and the flow's own grid
builder behave alike. The M8 straps therefore fill the gaps between rails,
0.13 um wide, the most that keeps 0.04 um from the stacks' M8 pads of the
rails on either side. Runs pd9 and pd10 had tried straps of 0.3 and 1.2 um.

Grid
----

=====================  ===========================  ==================================
Part                   pd13                         pd30
=====================  ===========================  ==================================
M8 (per rail)          0.08 um every 1.08 um        0.13 um every 0.54 um
M9 (per rail)          1.2 um every 5.4 um          1.8 um every 10.8 um, none in the
                                                    keep-out's columns within 12 um
rail stacks            pads as wide as M9           minimum pads
macro M5 straps        0.12 um every 2.16 um        0.12 um, 2 a rail (value), 1
                                                    (metadata)
macro stacks           M5 to M8, one cut            M5 to M8, one cut, minimum pads
                                                    on M6 and M7, on the M6 tracks
stacks from rails      7,850 (VDD)                  3,698 (VDD)
=====================  ===========================  ==================================

Global routing
--------------

Each run took the flow to global routing with the platform's reduction of 0.25
on every layer, unless the table says otherwise. Overflow is in tracks after
the router's last iteration.

====  =======================================  ===  ===  ===  ===  ====  ===  =====
Run   Change                                   M2   M3   M4   M5   M6    M7   Total
====  =======================================  ===  ===  ===  ===  ====  ===  =====
pd14  pd13's grid, M6 0.1 and M7 0.15          2    1    4    1    23    0    31
pd20  M8 and M9 as above, M9 every 8.1 um      2    3    9    2    718   1    735
pd21  macro stacks with minimum pads           6    1    12   2    492   0    513
pd22  the macros' own M8 straps                4    2    12   3    83    1    105
pd23  placement density 0.58 (was 0.62)        0    3    6    4    56    0    69
pd24  rail stacks on the routing tracks        0    1    1    2    26    0    30
pd25  M9 every 10.8 um                         4    2    3    3    23    0    35
pd26  south pins clear of the keep-out         0    1    0    1    21    0    23
pd27  no M9 through the keep-out's columns     2    0    2    1    5     0    10
pd28  core M8 over the macros again, rail      1    2    1    2    338   0    344
      stacks off the tracks
pd29  pd28 with M6 at 0.1                      0    0    0    1    33    0    34
pd30  M9 left out near the keep-out only       0    0    0    1    15    0    16
====  =======================================  ===  ===  ===  ===  ====  ===  =====

Run pd14 is the baseline of the new outline, on the old grid. In pd20 and
pd21 the overflow lay over the metadata macros of the west inner column
(x 69 to 78 um), where the macro stacks, one every 0.54 um along each M5
strap, took M6 tracks, and M6 is the only east-west layer over a macro. Giving
the macros M8 straps of their own, every 2.16 um, cut those stacks to a
quarter (pd22). What remained sat at the keep-out's corners and on the stack
columns just inside its west and east edges. Pins below the keep-out sent
their wires along its south edge, and the stack columns in its north and south
bands took the tracks of the wires that pass it (pd26, pd27).

Run pd27 routed with no router violation but the final check found 216
``Rect Only`` markers on M5, all on VSS rail stacks: snapped to the M4 and M6
tracks, the stack's two vias met M5 off-centre and left an L-shaped pad. Its
drop failed (below). Both changes were taken back in pd28, which put the
overflow back over the west inner metadata macros. Run pd29 keeps M6 at a
reduction of 0.1, the exception that pd4 introduced, with M7 back at the
platform's 0.25. Its 34 tracks lay over the same three macros. Run pd30
leaves out the M9 straps only within 12 um of the keep-out, so that the VSS
bumps at x = 150 um again land on a strap at 145.9 um (pd29 moved them 17.5 um
east). Its 16 tracks all have free tracks, and detailed routing ended with no
violation. Thirteen of them lie over the metadata macros of banks 2 and 3, on
the gcell columns of their two M5 straps (x 70.1 to 71.3 and 74.1 to
75.2 um), where each stack's M6 pad takes tracks from the crossing wires, two
at the keep-out's top corners and one between banks 2 and 3.

.. code-block:: text

   M6              774157        190159           24.56%             1 /  0 / 15
   Total          4427626       1007813           22.76%             1 /  1 / 16
   Horizontal capacity:4 usage:5 = (74.1000, 118.5600) - (74.6700, 119.1300)

Two other tries failed before global routing. A ring of 50% placement
blockage around the keep-out stopped detailed placement, whose check counts
the fixed end caps under it (DPL-0033). A placement density of 0.55 made the
flow's macro placer put soft blockages round every macro, after which the
grid builder left the rows between the macros without stacks (PDN-0179).

Static drop
-----------

The sign-off command's power and drop checks ran on the routed layouts of
pd27, pd29 and pd30 (runs ir27, ir29 and ir30), each after
``make power_sources``, with the added macro power.

======  ===========  ===============================================  ===============================================
Run     Power        VDD                                              VSS
======  ===========  ===============================================  ===============================================
ir27    34.89 mW     4.54 %, 31.8 mV at bank 5's metadata macro       5.32 %, 37.2 mV at bank 0's value macro
ir29    35.10 mW     1.73 %, 12.1 mV at (147.9, 149.3) um             2.37 %, 16.6 mV at (146.3, 118.8) um
ir30    35.08 mW     1.38 %, 9.68 mV at (200.0, 147.2) um             1.80 %, 12.6 mV at (149.5, 78.8) um
======  ===========  ===============================================  ===============================================

In pd27 the core's M8 straps stopped at every macro, and the macros' own M8
straps met them only through M9. East-west current could cross a bank column
only where an M9 strap of its net stood over the gap, so the channels between
the value and metadata macros hung on one M9 strap each. The worst cells lay
there (26.8 mV on VDD at 200.0, 147.2 um and 32.8 mV on VSS at 22.4,
154.4 um). Run pd29 runs the core's M8 over the macros again, and both rails
pass. Their worst cells lie in the keep-out's columns, where no M9 strap runs
and the VSS bumps at x = 150 um are fed 17.5 um east, on the strap at
167.5 um.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 765 s
   "text": "1.7254 % (at most 3), 12.1 mV at u_lookup.lookup_pc[109]$_DFF_P_ (147.933, 149.31)"
   "text": "2.371 % (at most 3), 16.6 mV at clkbuf_leaf_111_clk (146.286, 118.8)"

Run pd30 keeps the M9 straps outside the keep-out's bands and feeds those bumps
on their own strap again. Its worst VSS cell lies at the keep-out's top edge
and its worst VDD cell at the top of the east channel, 42 um east of the last
VDD bump column.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 827 s
   "text": "1.3833 % (at most 3), 9.68 mV at clkbuf_leaf_0__011529_ (199.962, 147.15)"
   "text": "1.7996 % (at most 3), 12.6 mV at clkbuf_6_30__f_clk (149.526, 78.84)"

Timing
------

================  ==========  ==========  ==========  ==========  ==========
Figure (6_final)  pd13        pd14        pd27        pd29        pd30
================  ==========  ==========  ==========  ==========  ==========
Setup, slow       +119.7 ps   +102.6 ps   +133.1 ps   +156.2 ps   +125.6 ps
Hold, fast        +8.3 ps     +9.3 ps     +8.5 ps     +8.6 ps     +9.9 ps
Router markers    0           0           216         0           0
================  ==========  ==========  ==========  ==========  ==========

The figures are the flow's final report (extracted wires, 6_final). Run pd30
reads +115.9 ps and +10.0 ps at global routing.

Unchecked
---------

The sign-off command's grid and routing checks passed on pd30 (run rt30, in
231 and 377 s, no router marker, opens or shorts). Its DRC was not run, since
no GDS was streamed, and nothing but power and drop was run on pd27 and pd29.
The mesh model leaves out the stacks, rails and macro pins, which the
specification budgets by hand. Global routing still ends with 16 tracks of
overflow, and M6 still keeps a reduction of 0.1.
