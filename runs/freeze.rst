RTL freeze
==========

The RTL is frozen from the commit that adds this record. Sign-off runs so3
and so4 passed every check of the design on it, coverage reached 100% of
lines and branches, and the mutants check caught 30 of 30 and 20 of 20, so no
run called for a further RTL change. A later change to the RTL needs a reason
from a report, a review or a failing test, and from this commit on the landing
check also runs coverage.

The outline is fixed from the routed area of sign-off run so2, the last run
on the earlier outline.

=================================== =====================================
Figure                              Value
=================================== =====================================
Routed cell area, so2               8,686 um2 (taps 149 um2 more)
Macro area                          8,618 um2
Core at 53%, 1.4:1                  214.704 x 153.360 um (32,927 um2)
Die, 2.16 um margin                 219.024 x 157.680 um
Routed cell area on it, so3         8,636 um2, 52.9% utilisation
Placed cells on it, so3             54,644
=================================== =====================================

``flow/floorplan.tcl`` holds the outline as whole sites and rows. The layout
on it is described in the integration notes, with the position of every
macro.
