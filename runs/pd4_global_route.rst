Run pd4: first global route
===========================

The first global route kept the platform's capacity reduction of 0.25 on
every signal layer. It ended with overflow, almost all of it horizontal and on
M6, and timing was met.

.. code-block:: text

   M6              510680        177185           34.70%             2 /  0 / 159
   Total          3566246        989578           27.75%             4 /  3 / 186
   [INFO GRT-9011] Tightest area (142.5, 50.2) (144.8, 52.4) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.
   5_1_grt slow  setup worst    146.5 ps  tns        0.0 ps  failing 0
   5_1_grt fast  hold  worst     10.1 ps  tns        0.0 ps  failing 0

The congestion report put the overflowing gcell edges in two places: along
the bottom edge of the keep-out (x 120 to 160 um, y 40 to 60 um, 82 tracks)
and over the west inner bank column at banks 2 and 3 (x 60 to 100 um, y 80
to 120 um, 81 tracks).

Cause and fix
-------------

The macros block M1 to M4, and the macro grid's M5 straps take part of M5.
East-west wires over a bank column therefore have M6 alone, and the wires
that pass the keep-out on its south side crowd the same layer. M6 and M7,
which have the widest pitches of the signal layers, now keep more of their
tracks in global routing (reductions of 0.1 and 0.15, set in the hook before
global routing). The lower layers keep the platform's 0.25. Run pd5 routed
with the same placement.

==========================  =====================  ==================
Figure                      pd4                    pd5
==========================  =====================  ==================
Overflow                    186 tracks, 169 edges  6 tracks, 6 edges
M6 overflow                 159 tracks             2 tracks
Tightest area               107 %                  114 %, at bank 2
Setup, slow                 +146.5 ps              +149.3 ps
Hold, fast                  +10.1 ps               +10.0 ps
==========================  =====================  ==================

The tightest area of run pd5 lies at the lower left corner of bank 2's
metadata macro, and covers 0.3% of the die. The remaining overflow edges all
had free tracks, and detailed routing in run pd6 ended without violations.
