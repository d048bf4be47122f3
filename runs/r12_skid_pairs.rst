..
   ----------------------------------------------------------------------------
   r12_skid_pairs.rst   Skid bank pairs, placement for routes, hold behind ports
   ----------------------------------------------------------------------------

==========================================================
Run r12: Skid Bank Pairs and a Hold Miss at m_axis_tready
==========================================================

Run r10 left 4 tracks of global-route overflow before detailed routing, all
at the skid column. This run looks for its cause once more, changes the
floorplan and placement for it, and runs the whole sign-off on the result.
Each variant was built from the frozen netlist to a routed database at eight
layout threads unless noted, and judged by the router's overflow and the
flow's own timing.

1. Cause
========

The global router writes the guides of every net. In variant E9 below, 1,735
horizontal guides cross the middle of the skid column: 379 through the middle
gap, 416 above the column and about 550 over the third macro (y 115 to 165 um),
where M6 is the only horizontal layer. That is about 95% of M6 there after
the layer's 10% reserve and its power straps, and the remaining overflow edges
are M6 edges at the two edges of that macro. Of the 531 nets over it, about
230 start in a pocket 3.35 um wide between the lane-1 action table's halo and
the skid column's halo.

Two more causes were found on the way:

* the read pins of a 64x256 macro lie in the lowest 12.3 um of its pin edge,
  and every read bit joins one pin of each half of its bank in one gate. With
  the macros in name order, the two halves of a bank stood 57 um apart with
  another bank between them, so all 512 read bits ran along the pin edge
  past the middle gap;
* the hold repair on global routes added about 4,000 buffers after the first
  route, and their incremental routes often raised the overflow again (from
  7 to 11 tracks in variant E4).

2. Variants
===========

The following table gives the placement stage's trial-route overflow (25% on
every layer), the router's overflow after its first route and before detailed
routing, and the flow's slacks on extracted wires in ``func`` (setup at SS,
hold at FF). A dash means the variant was stopped before detailed routing.

===== ================================================ ======= ====== ====== ======= =======
ID    Change                                           Placed  First  Before Setup   Hold
                                                                      DR     (ps)    (ps)
===== ================================================ ======= ====== ====== ======= =======
r10   flow of run r10                                  117     5      4      +10.6   +10.0
D     r10, stream output pins spread in lane order     237     6      13     -6.3    +1.7
E1    r10, the two halves of each bank side by side    114     7      5      +12.0   +6.5
E2    E1 and D, six threads                            137     12     10     +2.7    +5.6
E3    E1, routability-driven placement, own aim        114     7      5      \-      \-
E4    E1, lower macro of each pair turned R180         109     7      11     +32.0   +9.0
E5    E4, cells swell above 90% route demand           56      8      5      +39.2   +5.4
E6    E4, above 85%, six threads                       69      6      4      +17.5   -7.9
E7    E4, hold margin 12 ps behind the tree            109     8      4      +41.2   +7.5
E9    E5 and E7                                        56      4      4      +31.6   +10.3
E10   E9, skid gaps of 5, 20 and 5 um                  126     9      19     \-      \-
E11   E9, no cells in the pocket beside the skid       78      3      6      \-      \-
===== ================================================ ======= ====== ====== ======= =======

Variant E3 placed exactly as E1, so the placer's own routability aim left
this design alone. Spreading the output pins (D) drew the realigner apart and
lost setup. On one database the router was also given 100 and 200 rounds
instead of 50: it ended after round 26 with the same result each time. A full
route after the repairs, instead of the incremental one, gave 2 tracks on
E4 but 7 on run r10 and 13 on E1, so it was not kept.

Variant E9 was kept (commit 784f98d): the two halves of each bank stand side
by side, the lower macro of each pair is turned R180 and placed half an M4
track up so that its pins stay on the tracks, global placement swells cells
where a trial route fills more than 90% of its capacity, and the hold repair
behind the tree aims at the 12 ps of the repair on global routes. The
floorplan check now measures every macro pin against the M4 tracks instead of
asking for R0 or MY; it was seen to fail on a skid macro moved by half a
track (521 pins off the tracks).

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
784f98d, with eight layout threads and eight sign-off jobs, in 53 minutes
8 seconds, and ended with ``SIGNOFF FAIL``. The following lines are from its
report.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 715 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
   FAIL  slack        32 of 36 items passed, 720 s
           fail hold/func/FF: -0.017283 ns (at least 0), m_axis_tready to
           u_stream_output.frame_lead[0]$_DFF_P_/D; 7 of 33372 endpoints miss,
           by 0.07015 ns in all
   SIGNOFF FAIL geneve_decap (not signed off): 25 passed; failed: slack, electrical

Setup at SS rose to +43.8 ps (+5.5 ps in run r10), and the router's overflow
before detailed routing stayed at 4 tracks. The static drop at the workload's
power was 1.51% on VDD and 1.54% on VSS, against 2.4% (3% at 1.25 times the
power); both worst points are SRAM clock taps beside the pocket at x = 75 um.
The project's own checks passed, with a core_clk insertion delay of 348.5 ps
at SS against the 350 ps cap.

4. Diagnosis
============

Both misses sit behind ``m_axis_tready``, one of the four readies that feed
logic without a port register. The repair of setup on global routes took out
its input buffer and the hold buffer in front of it, since they cost setup
time, which leaves the port pin on logic. The hold miss comes from the port
budgets: the SDC counts them from the register nearest the tree's mean
arrival, which the helper chooses when the constraints are read. The flow
read them before any wire was estimated, where that register arrived 29 ps
later than on estimated wires (209.8 against 180.8 ps at FF on the clock-tree
database), so every repair saw input hold 29 ps better than the sign-off did.
The flow reported +10.3 ps where the sign-off found -17.3 ps.

Run r13 keeps the input buffers, and reads the constraints again each time
the wires are estimated anew. The overflow stays listed in
``signoff/pending``, now after four attempts.
