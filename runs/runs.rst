Layout runs
===========

Each run below was made on the working tree before it was committed, on
2026-12-20, eco4 to so18 on 2026-12-21, so19 and so20 on 2026-12-21 and
2026-12-22, gr1 to so24 on 2026-12-22, and rs1 to so39 on 2026-12-23. Setup
slack is the worst at the slow corner and hold slack the worst at the fast
corner, as the flow's own reports give them at the last stage reached
(placement estimates at the tree, global routes at global routing, extracted
wires after detailed routing). No run had a failing endpoint but fz1 and fz2,
so every other total negative slack was 0; that of fz1 and fz2 was not
recorded. Overflow counts the tracks over the adjusted capacity, the most that
global routing reported in the run (before or after its repairs). Runs so1 to
so4 are the sign-off command's, and their slacks are its own. rs2, so26 to
so29 and so31 to so39 ran in a clean checkout of the commit given, the others
in the project's build folder. For rs1 to rs4 the overflow is that after global
routing's first routes; those overflowed by 4,873, 4,199, 4,459, 4,079
(rs4a), 3,071 (rs4b) and 2,938 (rs4) tracks.

======  ======================  =========  =====  =========  ========  ===============================  =========================  ====================
Run     Stage reached           Setup ps   TNS    Hold ps    Overflow  DRC                              Area                       Tree
======  ======================  =========  =====  =========  ========  ===============================  =========================  ====================
pd1     clock tree              +149.5     0      +14.9      --        --                               not recorded               uncommitted tree
pd2     clock tree              +155.1     0      +10.0      --        --                               not recorded               uncommitted tree
pd3     clock tree              +155.4     0      +10.0      --        --                               not recorded               uncommitted tree
pd4     global routing          +146.5     0      +10.1      186       --                               not recorded               uncommitted tree
pd5     global routing          +149.3     0      +10.0      6         --                               not recorded               uncommitted tree
pd6     GDS                     +155.3     0      +6.6       6         router 0, check_drc 1            17,538 um2, 60 %           uncommitted tree
pd7     GDS                     +155.3     0      +6.5       6         router 0, check_drc 0            not recorded               uncommitted tree
so1     sign-off of pd7         passed     0      passed     --        routing 62 markers, DRC passed   not recorded               uncommitted tree
pd8     GDS                     +133.5     0      +8.6       9         router 0, check_drc 0            17,455 um2, 60 %           uncommitted tree
so2     sign-off of pd8         +139.1     0      +8.7       --        routing 0, DRC 0                 cells 8,686 um2, 59.7 %    uncommitted tree
pd9     GDS                     +145.9     0      +8.7       593       router 0                         not recorded               uncommitted tree
pd10    GDS                     +114.3     0      +8.6       83        router 0                         not recorded               uncommitted tree
pd11    GDS                     +130.1     0      +8.0       68        router 0, check_drc 2            not recorded               uncommitted tree
pd12    GDS                     +117.6     0      +8.8       82        router 0, check_drc 0            not recorded               uncommitted tree
pd13    GDS                     +119.7     0      +8.3       74        router 0, check_drc 0            17,414 um2, 53 % of core   uncommitted tree
so3     sign-off of pd13        +125.8     0      +8.0       --        routing 0, DRC 0                 cells 8,636 um2, 52.9 %    uncommitted tree
so4     so3 again, recorded     +125.8     0      +8.0       --        routing 0, DRC 0                 cells 8,636 um2, 52.9 %    uncommitted tree
pd20    global routing          not read   --     not read   735       --                               not recorded               uncommitted tree
pd21    global routing          not read   --     not read   513       --                               not recorded               uncommitted tree
pd22    global routing          not read   --     not read   105       --                               not recorded               uncommitted tree
pd23    global routing          not read   --     not read   69        --                               not recorded               uncommitted tree
pd24    global routing          not read   --     not read   30        --                               not recorded               uncommitted tree
pd25    global routing          not read   --     not read   35        --                               not recorded               uncommitted tree
pd26    global routing          not read   --     not read   23        --                               not recorded               uncommitted tree
pd27    final report            +133.1     0      +8.5       10        router 0, final check 216        not recorded               uncommitted tree
pd28    global routing          not read   --     not read   344       --                               not recorded               uncommitted tree
pd29    final report            +156.2     0      +8.6       34        router 0, final check 0          not recorded               uncommitted tree
pd30    final report            +125.6     0      +9.9       16        router 0, final check 0          not recorded               uncommitted tree
pd14    GDS                     +102.6     0      +9.3       31        router 0                         17,459 um2, 53.2 %         a7cc260
pd40    GDS                     +102.6     0      +9.3       31        router 0                         55,217 cells               uncommitted tree
pd49    GDS                     +121.2     0      +9.6       64        router 0                         53,740 cells               uncommitted tree
pd50    GDS                     +71.2      0      +10.4      27        router 0                         not recorded               4a2d9ee
pd51    global routing          +55.0      0      +10.3      2120      --                               not recorded               uncommitted tree
pd52    global routing          +81.1      0      +10.5      3         --                               not recorded               uncommitted tree
pd53    global routing          +135.5     0      +10.4      2         --                               not recorded               uncommitted tree
pd54    GDS                     +105.9     0      +10.6      2         router 0                         not recorded               uncommitted tree
pd55    global routing          +68.6      0      +10.4      9         --                               not recorded               uncommitted tree
pd56    GDS and ECO             +105.9     0      +10.6      2         router 0                         54,189 cells               d869cd8
pd57    GDS                     +87.6      0      +5.0       2         router 0                         not recorded               uncommitted tree
pd58    GDS                     +87.6      0      +10.1      2         router 0                         53,619 cells               uncommitted tree
pd59    GDS                     +113.3     0      +11.2      2         router 0                         52,915 cells               uncommitted tree
pd60    GDS and ECO             +113.3     0      +11.2      2         router 0                         52,915 cells               58d56c2
pd61    global routing          +72.7      0      +15.0      43        --                               not recorded               uncommitted tree
pd62    GDS                     +79.6      0      +10.8      0         router 0                         53,267 cells               uncommitted tree
pd63    GDS and ECO             +79.6      0      +10.8      0         router 0                         53,267 cells               6f77ca6
so5     sign-off of pd63        +84.5      0      +10.5      --        routing 0, DRC 18                cells 8,468 um2, 52.5 %    33cb84a
pd64    GDS and ECO             +79.6      0      +10.8      0         router 0                         53,267 cells               e22f9d8
dr64    DRC of pd64             --         --     --         --        DRC 18                           --                         e22f9d8
pd65    GDS and ECO             +109.4     0      +11.3      0         router 0                         53,046 cells               d2b40c8
so6     sign-off of pd65        +115.1     0      +9.3       --        routing 0, DRC 0                 cells 8,420 um2, 52.4 %    d2b40c8
so7     release, pd65           +115.1     0      +9.3       --        routing 0, DRC 0                 cells 8,420 um2, 52.4 %    817f14f
eco4    stride ECO on pd65      +109.4     0      +11.3      --        router 0                         53,061 cells               b0d98a2
so8     sign-off of eco4        +115.1     0      +9.0       --        routing 0, DRC 0                 cells 8,422 um2, 52.4 %    c3b184e
so9     lvp recorded, clean     +115.1     0      +9.3       --        routing 0, DRC 0                 cells 8,420 um2, 52.4 %    0d43afa
so10    release, lvp            +115.1     0      +9.3       --        routing 0, DRC 0                 cells 8,420 um2, 52.4 %    0d43afa
so11    lvp_eco recorded        +115.1     0      +9.0       --        routing 0, DRC 0                 cells 8,422 um2, 52.4 %    0d43afa
so12    release, lvp_eco        +115.1     0      +9.0       --        routing 0, DRC 0                 cells 8,422 um2, 52.4 %    0d43afa
sp1     spare cells on eco4     +109.4     0      +8.9       --        router 0                         54,231 cells               d91650c
so13    sign-off of sp1         passed     0      passed     --        grid failed                      not read                   75c6f12
so14    grid only, sp1          --         --     --         --        grid passed                      --                         d91650c
so15    lvp_spare recorded      +115.1     0      +7.3       --        routing 0, DRC 0, faults failed  cells 8,560 um2, 52.8 %    d91650c
so16    lvp_spare recorded      +115.1     0      +7.3       --        routing 0, DRC 0                 cells 8,560 um2, 52.8 %    8bc252e
so17    release, lvp_spare      +115.1     0      +7.3       --        routing 0, DRC 0                 cells 8,560 um2, 52.8 %    8bc252e
fz1     freeze on sp1           -26.2      --     -4.8       --        router 0                         54,231 cells               uncommitted plan
fz2     freeze on sp1           -27.7      --     +8.9       --        router 0                         54,231 cells               uncommitted plan
fz3     freeze on sp1           +28.5      0      +8.9       --        router 0                         54,231 cells               uncommitted plan
fz4     freeze on sp1           +78.8      0      +8.9       --        router 0                         54,231 cells               uncommitted plan
fz5     freeze on sp1           +91.2      0      +8.9       --        router 0                         54,231 cells               uncommitted plan
fz6     freeze on sp1           +84.9      0      +8.9       --        router 0                         54,231 cells               uncommitted plan
fz7     freeze on sp1           +92.4      0      +8.9       --        router 0                         54,231 cells               uncommitted plan
fz8     freeze on sp1           +98.7      0      +8.9       --        router 0                         54,231 cells               uncommitted plan
fz9     freeze on sp1           +97.8      0      +8.9       --        router 0                         54,231 cells               c098a35
so18    sign-off of fz9         +105.8     0      +7.2       --        rebuilt and record failed        cells 8,560 um2, 52.8 %    546e2e0
so19    lvp_freeze recorded     +105.8     0      +7.2       --        routing 0, DRC 0                 cells 8,560 um2, 52.8 %    9727016
so20    release, lvp_freeze     +105.8     0      +7.2       --        routing 0, DRC 0                 cells 8,560 um2, 52.8 %    9727016
gr1     grade, GDS              +92.5      0      +9.6       0         router 0                         55,086 cells, 52.55 %      0e4bac7
so21    sign-off of gr1         passed     0      passed     --        equiv, gatesim failed; stopped   --                         43ee804
gr2     grade, GDS              +95.6      0      +9.8       0         router 0                         55,134 cells, 52.63 %      f317fad
so22    lvp_1g recorded         +101.2     0      +9.9       --        routing 0, DRC 0; faults failed  cells 8,666 um2, 53.1 %    e05f79a
so23    release, lvp_freeze     +105.8     0      +7.2       --        routing 0, DRC 0                 cells 8,560 um2, 52.8 %    cd8e7ec
so24    release, lvp_1g         +101.2     0      +9.9       --        routing 0, DRC 0                 cells 8,666 um2, 53.1 %    cd8e7ec
rs1     layout 1.4/2.1, GDS     +85.0      0      +6.5       0         router 0                         54,294 cells, 52.3 %       ad1dad2
so25    lvp_1g recorded, rs1    +91.5      0      +4.5       --        routing 0, DRC 0; ir and         cells 8,575 um2, 52.8 %    ad1dad2
                                                                       faults failed
rs2     layout 1.4/2.1, GDS     +83.1      0      +13.0      0         router 0                         55,678 cells, 53.1 %       91c2faa
so26    record, lvp_900         +210.8     0      +10.9      --        routing 0, DRC 0                 cells 8,667 um2, 53.1 %    654d7b2
so27    release, lvp_900        +210.8     0      +10.9      --        routing 0, DRC 0                 cells 8,667 um2, 53.1 %    654d7b2
so28    record, lvp_1g          +99.8      0      +10.9      --        routing 0, DRC 0                 cells 8,667 um2, 53.1 %    654d7b2
so29    release, lvp_1g         +99.8      0      +10.9      --        routing 0, DRC 0                 cells 8,667 um2, 53.1 %    654d7b2
rs3     layout 1.4/2.1, GDS     +77.0      0      +9.8       1         router 0                         54,308 cells, 53.1 %       e3dc322
so30    lvp_1g, rs3             +82.4      0      +8.1       --        routing 0, DRC 0                 cells 8,655 um2, 53.1 %    e3dc322
so31    record, lvp_900, rs3    --         --     --         --        design failed (13 bench          --                         e37090f
                                                                       entries); stopped
so32    record, lvp_900         +193.4     0      +8.1       --        routing 0, DRC 0                 cells 8,655 um2, 53.1 %    2ab5380
so33    release, lvp_900        +193.4     0      +8.1       --        routing 0, DRC 0                 cells 8,655 um2, 53.1 %    2ab5380
so34    record, lvp_1g          +82.4      0      +8.1       --        routing 0, DRC 0                 cells 8,655 um2, 53.1 %    2ab5380
so35    release, lvp_1g         +82.4      0      +8.1       --        routing 0, DRC 0                 cells 8,655 um2, 53.1 %    2ab5380
rs4a    layout 1.4/2.1, global  +81.0      0      +15.0      7         --                               not recorded               d9a37d3
        routing
rs4b    layout 1.4/2.1, GDS     +79.6      0      +6.2       1         router 0                         not recorded, 53.4 %       c22ee08
rs4     layout 1.4/2.1, GDS     +85.7      0      +7.9       0         router 0                         56,062 cells, 53.4 %       9e1f9b4
so36    record, lvp_900         +202.9     0      +7.7       --        routing 0, DRC 0                 cells 8,711 um2, 53.4 %    2fd59e9
so37    release, lvp_900        +202.9     0      +7.7       --        routing 0, DRC 0                 cells 8,711 um2, 53.4 %    2fd59e9
so38    record, lvp_1g          +91.9      0      +7.7       --        routing 0, DRC 0                 cells 8,711 um2, 53.4 %    2fd59e9
so39    release, lvp_1g         +91.9      0      +7.7       --        routing 0, DRC 0                 cells 8,711 um2, 53.4 %    2fd59e9
======  ======================  =========  =====  =========  ========  ===============================  =========================  ====================

Runs ir10, ir14, ir27, ir29, ir30 and ir54 ran only the power and drop
checks of the sign-off command, on the layouts of the run of the same
number, and run rt30 only its grid and routing checks, on pd30. The hold
slack of pd51 to pd53, pd55 and pd61 is the flow's at global routing, that
of the others its final report. Runs ho1 and ho2 built the hand-off views of
so4's layout, and eco1 to eco3 ran the ECO on it (their records). The design area is the flow's (cells, taps and macros) with
its utilisation of the core, and for so2 and so3 the cell area and
utilisation of the sign-off command. Run eco4 reports the slack of the flow's
constraints on its extracted wires, and so8 is the sign-off of release 1.1
(``signoff/lvp_eco.toml``), which wrote that configuration's record. Runs so9
to so12 are the release target in a clean checkout of 0d43afa: each
configuration once with ``--record`` and once with ``--release``.
Run sp1 reports the slack of the flow's constraints on its extracted wires,
as eco4 does. so13 was a whole sign-off of sp1's first layout, on
75c6f12, abandoned after its grid check failed (filler supply pins on no
net); so14 ran the grid check alone on the layout of d91650c. Run so15 is
the recording run of a first release target in a clean checkout of d91650c:
it ended with SIGNOFF FAIL on the faults check alone (30 passed), since the
three spare map faults looked for a word that every run of their checks
prints, and the target was stopped there. Runs so16 and so17 are the release
target of release 1.2 in a clean checkout of 8bc252e, which mends those
faults.

Records
-------

=============================  ====================================================
Record                         Runs
=============================  ====================================================
``pd1_clock_tree.rst``         pd1 to pd3: macro clocks and the hold margin
``pd4_global_route.rst``       pd4 and pd5: M6 overflow over the bank columns
``pd6_first_route.rst``        pd6 and pd7: the keep-out's obstructions and fill
``so1_signoff.rst``            so1: the first whole sign-off
``pd8_macro_clock.rst``        pd8: macro clocks once routed, the clock script
``so2_signoff.rst``            so2: the static drop
``pd9_static_drop.rst``        pd9, pd10 and ir10: M8 straps
``pd11_outline.rst``           pd11 to pd13: the outline fixed at RTL freeze
``so3_signoff.rst``            so3 and so4: every check of the design passed
``freeze.rst``                 the RTL freeze and the fixed outline
``pd20_power_grid.rst``        pd20 to pd30, ir27, ir29, ir30: the current budget
``eco1_planted.rst``           eco1 to eco3: the ECO on planted faults and on so4
``pd14_die.rst``               pd14 and ir14: the 1.4:1 die and the macro power
``pd40_hold_buffers.rst``      pd40 to pd49: hold buffers by cause after the tree
``ho1_views.rst``              ho1: hand-off views against flat timing
``ho2_views.rst``              ho2: shared gate inputs in the views
``pd50_closure.rst``           pd50 to pd65, ir54: overflow and hold repair
``so5_signoff.rst``            so5, pd64, dr64 and pd65: the macro stacks' cuts
``release_1.0.rst``            so6 and so7: the record and the release of pd65
``eco4_stride.rst``            eco4: the stride disable of release 1.1 on pd65
``release_1.1.rst``            so9 to so12: the release of release 1.1
``sp1_spares.rst``             sp1, so13 to so15: the spare cells of release 1.2
``release_1.2.rst``            so16 and so17: the release of release 1.2
``fz9_freeze.rst``             fz1 to fz9, so18: the counter freeze of release 1.3
``release_1.3.rst``            so19 and so20: the release of release 1.3
``gr2_grade.rst``              gr1, so21, gr2, so22: the 1.0 GHz grade of release 2.0
``release_2.0.rst``            so23 and so24: the release of both products
``rs2_reset.rst``              rs1, so25 and rs2: the reset mends, one layout for both
``release_1.4_2.1.rst``        so26 to so29: the release of releases 1.4 and 2.1
``rs3_loop.rst``               rs3, so30 to so35: the control loop mend and its release
``rs4_flush.rst``              rs4a, rs4b, rs4, so36 to so39: the control loop flush and its release
=============================  ====================================================
