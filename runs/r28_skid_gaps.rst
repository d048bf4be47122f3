..
   ----------------------------------------------------------------------------
   r28_skid_gaps.rst   Skid column gaps for the crossing wires
   ----------------------------------------------------------------------------

============================================
Run r28: Skid Column Gaps for Crossing Wires
============================================

Run r24's layout had no overflow before detailed routing in the flow's own
placement draw, but placement draws with seeds 2 and 3 were over by 2 and 7
tracks after the repairs on global routes, so the layout had no track in
hand. This run moves tracks to where the wires cross the skid column, and
judges each layout at global routing in three placement draws.

1. Cause
========

About 1,000 nets cross the skid column between y 90 and 170 um, most of
them level with the bottom of the table block, where the option windows and
the walker meet the beat bus. The edges over lay at the mouths of the middle
gap of the column, over the lower SRAM of skid bank 1 near both of its
edges, and in the corner of bank 1 below the descriptor queue. In the flow's
draw 2,618 of the 6,950 option-window flops stood east of the column. They
share their input nets with the skid write pins and the read-select gates,
so the placer puts them east at no cost in wire whenever the west side is
full, and their nets back to the walker cross the column.

2. Change
=========

The skid column's gaps, from the south, are now 5, 15 and 10 um instead of
10, 10 and 10 um (commit fcf76d1). The middle gap is level with the crossing,
and its rows are blocked to cells, with the blockage cut around their taps,
so the whole gap carries wires. Bank 1 and the top of the column stay where
they were, and the upper SRAM of bank 0 moves 5 um south. The floorplan and
placed-design checks pass.

Three other measures were tried at placement and dropped.

* The option windows in a placement region west of the column. Regions keep
  every other cell out, so the rest was pushed east and placement slack fell
  to -418 ps.
* The whole front end in a region during global placement alone. The west
  side filled to 67%, and the placement's route estimate rose from 23 to 176
  edges over.
* Bank 1's read-select gates held in a 15 um gap between its halves. Placement
  slack fell to -101 ps, with 335 edges over in the estimate.

3. Draws
========

Each draw was placed with its seed, taken through the clock tree and routed
globally with the routing stage's repairs, with four threads. The thread
count does not change the placement: three threads gave a placed DEF equal
byte for byte to four. The following table gives the tracks over after the
first route and before detailed routing, and the hold buffers that the
repairs on global routes added.

=============================== ============== ============== ==============
Layout and netlist              Seed 1 (flow)  Seed 2         Seed 3
=============================== ============== ============== ==============
Gaps 10/10/10, run r24 netlist  0 / 0, 785     0 / 2, 1,032   0 / 7, 1,414
Gaps 5/15/10, run r24 netlist   0 / 1, 1,182   1 / 1, 343     0 / 0, 438
Gaps 10/10/10, exact count      3 / 8, 1,417   \-             \-
Gaps 5/15/10, exact count       0 / 0, 863     0 / 0, 432     1 / 5, 461
=============================== ============== ============== ==============

The exact-count netlist of run r27 is the one that the release carries. On
it, the old gaps overflowed in the flow's own draw, and the new gaps leave
none in two draws of three. In seed 3 the five edges over, one track each,
lie in the corner of bank 1 below the descriptor queue (x 126 um, y 152 to
156 um, on bank 1's read and write data), in the table channel beside the
lane 1 action table (x 58 um, y 150 um) and at the west side of the column
(x 67 um, y 112 um). With the run r24 netlist, a full ``make finish`` of
the flow's draw ended with 0 detailed-route violations, +26.0 ps setup and
+11.7 ps hold in the flow's own timing.

The following pictures give the estimated routing demand (RUDY) of the
exact-count netlist in the flow's draw, with the old gaps and with the new,
after the repairs on global routes (``scripts/layout_picture.tcl``). The
middle gap of the column is the dark band between the second and third SRAM
from the south.

.. image:: images/r28_congestion_before.png
   :width: 240
   :alt: Routing demand with gaps of 10, 10 and 10 um

.. image:: images/r28_congestion_after.png
   :width: 240
   :alt: Routing demand with gaps of 5, 15 and 10 um

The router's messages of every draw are kept in the tools folder.

4. What stays open
==================

* One draw of three is still over before detailed routing, by one track on
  each of five edges, so the margin is not the three clean draws that were
  aimed at. The corner of bank 1 below the descriptor queue is where the
  upper half's read data turn east under the queue, which stands against
  the north core edge and cannot move up. The attempts were the padded
  read-select gates (run r24), the M6 straps cut over the skid macros (run
  r23, taken back for the drop) and these gaps.
* The flow stops on overflow only after the first route. Detailed routing has
  cleared every remaining track so far, but the sign-off's routing check is
  the judge.
