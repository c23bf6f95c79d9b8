Runs pd6 and pd7: first detailed route and stream
=================================================

Run pd6 took the design of run pd5 through detailed routing, filler cells,
the final report and the GDS merge. The router ended without violations, and
timing on extracted parasitics was met at both corners.

.. code-block:: text

   [WARNING DRT-9916] 1 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M8); check_drc lists them.
   [INFO DRT-0199]   Number of violations = 0.
   6_final slow  setup worst    155.3 ps  tns        0.0 ps  failing 0
   6_final fast  hold  worst      6.6 ps  tns        0.0 ps  failing 0

Two faults remained. The router's checker found one marker between the
keep-out's M8 obstruction and the VDD strap above it, which ran parallel to it
0.77 um away, where the technology LEF asks 1.0 um beside a plate wider than
1 um over a long run.

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD obstruction:
   	bbox = (125.0880, 74.3850) - (149.0880, 75.1550) on Layer M8

The filler step had also placed SLVT decap cells, which the platform appends
to the fill list, although decaps placed after routing can break spacing to
the wires beside them.

Run pd7 gave the keep-out's obstructions the layers' minimum width for
spacing (effective width) and passed the fill list on make's command line,
with plain fillers of both thresholds only. check_drc then found nothing, and
sign-off run so1 was made on it. That sign-off's routing check reads the DEF
without the effective width, and found 62 signal wires that the router had
led closer to the keep-out than the wide-plate spacing.

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 1035 s
           fail rules/Metal_Spacing/M4: 26 in .../routing/violations.txt: _008031_ and obstruction: ... at 125.058 68.508 um
           fail rules/Metal_Spacing/M5: 13 ...
           fail rules/Metal_Spacing/M6: 15 ...
           fail rules/Metal_Spacing/M7: 8 ...

Run pd8 therefore keeps the keep-out's obstructions as plates, so that the
router keeps signal wires at the wide spacing, and the grid script adds an M8
obstruction 1 um larger than the keep-out on every side before the straps are
built, so that the grid builder cuts the straps that would pass nearer. From
run pd9 on, the grid checks remove that obstruction again once the straps are
built, since the denser M8 straps of pd9 and later would run beside it.

=================================  =========  =========  =========
Figure                             pd6        pd7        pd8
=================================  =========  =========  =========
Router violations                  0          0          0
check_drc markers on 6_final       1          0          0
Sign-off routing markers           not run    62 (so1)   0 (so2)
Filler cells                       336,177    337,647    340,555
Setup, slow (6_final)              +155.3 ps  +155.3 ps  +133.5 ps
Hold, fast (6_final)               +6.6 ps    +6.5 ps    +8.6 ps
=================================  =========  =========  =========
