..
   ----------------------------------------------------------------------------
   r04_hash_and_ci.rst   New table hash, and the CI flow end to end
   ----------------------------------------------------------------------------

========================================
Run r04: New Table Hash and the CI Flow
========================================

The reference model's placement helper loaded only 175 of 460 VNI entries,
which led to the finding that the table hash reached 128 of 256 buckets (review
item R5). The rotation in the hash was changed from 12 to 7 bits, and the
walker and VNI lookup now share the package's prefix-adder form of it (commit
0714add). Run r04 is ``make ci`` on commit a406dfe, in a fresh layout folder.

1. Results
==========

The following table compares the placed runs before and after the change.

=============================== ============= =============
Figure                          r03           r04
=============================== ============= =============
Standard cells (synthesis)      62,933        64,106
Cell area (synthesis)           9,557 um2     9,729 um2
Placed WNS, SS, func            +58.0 ps      +26.3 ps
Placed TNS                      0             0
Global-route overflow           250 tracks    339 tracks
SLVT share of placed cells      not counted   10.5%
VNI entries placed by the bench 175 of 460    324 of 460
Overload run latency            15 cycles     14 cycles
=============================== ============= =============

The true 24-bit sum adds about 1,200 cells and takes 32 ps of the placed slack.
The overload run now passes, but only because the new hash changed the
stream's table placement and timing; the weakness of review item R6 is
unchanged.

2. CI flow
==========

The CI flow ran in 20 minutes 18 seconds on a shared machine: the sign-off
command's lock, design, bench and mutant checks passed (the bench in 114 s,
the mutants in 213 s), then synthesis, floorplan, grid and placement, the
floorplan check (all seven targets met), the placed-design gate (no misses),
the equivalence proof of the placed netlist with its scan chains against the
RTL (equivalent, scan_en held at 0), and the early sign-off run (lock,
placement, exceptions, constrained and sdc passed in both modes; the early run
alone took 9 minutes under load).

3. Not run
==========

Hold, the clock tree, routing and extraction were not run in this flow.
