..
   ----------------------------------------------------------------------------
   r29_gap_wells.rst   N-wells without a tap at the skid column gap
   ----------------------------------------------------------------------------

=====================================================
Run r29: N-Wells without a Tap at the Skid Column Gap
=====================================================

Run r29 is the first whole sign-off of the exact header count (run r27) with
the skid column gaps of 5, 15 and 10 um (run r28), ``make finish views``
and then ``make signoff`` on a new build of commit 286493e. It failed the
sign-off's LVS check, and the fix changed the placement enough to bring
back tracks over the adjusted capacity before detailed routing.

1. Result
=========

The sign-off command gave ``SIGNOFF FAIL`` with two checks failed. Every
other check passed, among them timing, drop, DRC, clocks, mutants and the
fault check, and so did the clock report, the floorplan check, the scan shift
and the four-state reset check.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 403 s
           fail wells: 4 n-wells reach no tap (fill every row): 118.935,106.65 um,
           118.935,106.11 um, 118.935,108.81 um, 118.935,110.43 um
   FAIL  record       35 of 41 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes
           them): bench_two_ahead_latency_cycles
   SIGNOFF FAIL geneve_decap (not signed off): 28 passed; failed: lvs, record

The record check fails because the latency run's late walk two frames
behind a beat of six headers (commit 64dc1a5) gives a new figure, which only
a run with ``--record`` writes. The layout took 10 minutes and the sign-off
with the project's checks 46 minutes on an idle machine.

The following table gives the sign-off's figures of this layout.

=============================== ==============
Figure                          Run r29
=============================== ==============
Setup slack, SS                 +34.2 ps
Hold slack, FF                  +9.9 ps
Static drop, worst rail         11.1 mV (1.59%)
Power, power virus at TT        97.8 mW
Cells placed                    89,516
Hold buffers                    6,680
Mutants caught, all / control   28 of 30, 19 of 20
=============================== ==============

2. Cause
========

The rows that cross the middle gap of the skid column run on past the gap's
east halo edge, so they have no end cap there, and the gap's blockage ended
at that edge. The pin edge strip starts 0.18 um further east, after room for
the end caps of the rows that the halo cuts. In the four pairs of rows that
share an n-well at those y, the repair after placement legalized a buffer
(``rebuffer5163``, INVx1, among them) into the two free sites, whose n-well
then touched neither a tap nor an end cap.

3. Fix
======

The gap's blockage was first extended east to the strip before global
placement. That moved the whole placement, and the flow's own draw was one
track over the true capacity before detailed routing, so it was dropped. The
fix that stands (commit 103f417) blocks the two sites of each row in the gap
after global placement, ahead of repair and legalization. Global placement
is then that of run r28, and only the legalized cells differ.

================================= ============== ==================
Figure                            Commit 286493e Commit 103f417
================================= ============== ==================
Sign-off LVS, n-wells with no tap 4              0 (``--only lvs``)
Router violations                 0              0
Flow setup slack, SS              +18.9 ps       +37.5 ps
Flow hold slack, FF               +11.2 ps       +10.2 ps
Hold buffers on global routes     863            1,104
Edges over adjusted capacity      0              10, one track each
Edges over true capacity          0              0
================================= ============== ==================

Both edge counts are taken before detailed routing.

4. Draws
========

Each draw of commit 103f417 was placed with its seed, taken through the
clock tree and routed to the end. The flow's own draw ran with eight
threads, seeds 2 and 3 with four, in clones of their own with the seed added
to both global placements. The following table gives the gcell edges over
the router's adjusted capacity after the first route and before detailed
routing, the hold buffers that the repairs on global routes added, and the
router's violations after detailed routing.

=============================== ============== ============== ==============
Figure                          Seed 1 (flow)  Seed 2         Seed 3
=============================== ============== ============== ==============
Edges over, first route         0              0              1
Edges over, before detailed     10             0              1
routing
Hold buffers on global routes   1,104          838            581
Router violations               0              0              0
=============================== ============== ============== ==============

Every edge over is one track over, and every one has free tracks on the
true capacity. The router's messages of the three draws are kept in the
tools folder. The draws of run r28 on the same global placement were 0, 0
and 5 edges over before detailed routing, so the margin moves by up to ten
edges with the legalization alone.

5. What stays open
==================

* The edges over the adjusted capacity lie along both sides of skid bank 1
  (x 80 and 113 um, y 122 to 148 um), one track each, where the wires that
  cross the column meet the macros' M6 straps. The router's adjusted
  capacity holds back part of each layer, and every edge had free tracks, so
  detailed routing ended with no violation. The three clean draws that the
  floorplan aimed at were not reached.
