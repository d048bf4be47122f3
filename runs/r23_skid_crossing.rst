..
   ----------------------------------------------------------------------------
   r23_skid_crossing.rst   Room for the wires across the skid column
   ----------------------------------------------------------------------------

=====================================================
Run r23: Room for the Wires across the Skid Column
=====================================================

Run r22 left one track over on one gcell edge after the first route and
before detailed routing, in the corner east of the skid column's strip and
below the descriptor queue's halo (x 124.3 um, y 150.5 um). Runs r19 to r22
had given 2, 7, 4 and 1 tracks on layouts that differ in small ways.

1. Cause
========

The 26 nets on run r22's edge were read data of skid bank 1 from both halves
into their read-select gates, write data of bank 1 from buffers beside the
strip, and long nets between the west and east halves of the block. Three
facts of the floorplan meet there.

* Each read-select gate takes one bit from each half of a bank. Bank 1's
  halves stand at y 116 to 163 um and 173 to 219 um, and the descriptor
  queue covers the rows between them east of the column, so all 256 gates
  of bank 1 stood in x 125 to 140 um, y 140 to 158 um. The 6 by 10 um
  beside the strip held 132 AND-OR gates of the kind the read-select uses,
  123 buffers of timing repair and 46 of limit repair, 59% of its area.
* The write data come from the input stage, at x 0 to 40 um and y 80 to
  160 um, to pins on the column's east edge. About 1,000 wires cross the
  column there, most of them over the lower SRAM of bank 1 (y 116 to 163
  um), over the upper SRAM of bank 0 and through the gap between them. Over
  the SRAMs M6 is the only horizontal layer, and an M6 strap pair takes
  about 12 of every 84 tracks.
* The last buffer of each write-data net stands east of the strip, so the
  wire crosses the strip once more, back to its pin.

The run's own placement is one draw of the placer. The layout of run r22 was
placed again with seeds 2 and 3, taken through the clock tree and routed
globally with the routing stage's repairs. Every edge over lay around the
lower SRAM of bank 1: over it just inside its pin edge, at its west edge, at
the gap below it, or in the corner. Each draw was over by 1 to 3 tracks, so the
layout had no track in hand there.

2. Changes tried
================

Two changes were made to give that region room.

* The read-select gates of both banks get two empty sites on each side in
  placement (commit 84f10ed), so bank 1's gates spread over more rows of
  the corner. One site was not enough.
* The M6 straps were cut back to the outline of the four skid SRAMs (commit
  12526a2), which frees about one M6 track in seven over the column. The M5
  straps over the macros, which feed their M4 supply bars, were then fed by
  the M6 straps in the gaps and halos at the ends of each macro. The grid
  check found every shape of both nets connected.

The following table gives the tracks over after the first route and before
detailed routing for each layout and placement seed. The flow places with
seed 1. All were taken from run r22's netlist through the clock tree with
three or four threads. The thread count does not change the result: the
padded layout with seed 1 gave the same routes here as run r24 with eight.

====================================== ============ ============ ============
Layout                                 Seed 1       Seed 2       Seed 3
====================================== ============ ============ ============
Run r22                                1 / 1        3 / 2        1 / 1
Padding of 1 site                      1 / 3        \-           \-
Padding of 2 sites (run r24)           0 / 0        1 / 0        3 / 8
M6 straps cut                          3 / 3        0 / 0        1 / 6
Both (run r23)                         0 / 0        0 / 9        0 / 3
====================================== ============ ============ ============

Each change alone helped in some draws and not in others. Together they gave
a first route with no overflow in all three draws. Before detailed routing,
two of those draws were over by 9 and 3 tracks. The repairs on global routes
add 395 to 1,308 hold buffers, and in those draws the incremental
route behind them ended over, once after 3 passes. The router's messages for
every draw are kept in the tools folder.

Three other measures were tried and dropped.

* 100 and 200 rounds of the router's congestion loop, on run r22's tree
  database. The router ended after round 26 with 1 track over, as with 50.
* A full global route behind the repairs in place of the incremental one.
  It gave 1, 2 and 2 tracks where the incremental route left 9, 8 and 6, but
  2 where it left 0 (seed 1 with both changes) and 2 where it left 3.
* A lower routing target for cell inflation at placement, tried in run r12.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of a commit
with the same tree as commit 84f10ed, which holds both changes. The first
route and the route before detailed routing had no overflow, and detailed
routing ended with no violation. The sign-off command failed the static drop on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1593 s
           fail drop/VDD: 6.2503 % (at most 2.4), 43.8 mV at u_skid_buffer.g_half[0].g_bank[0].u_sram.u_macro (97.193, 25.512)
           fail drop/VSS: 6.2789 % (at most 2.4), 44 mV at u_skid_buffer.g_half[0].g_bank[0].u_sram.u_macro (97.193, 25.896)

The four skid macros' supply points, at their centres, were the worst pins
of both rails, 27 to 44 mV, against 8.53 mV for the worst pin of run r22. The 0.12 um M5 straps
over a macro had carried its current to the nearest M6 crossing, at most
2.7 um away. With the cut they carried it up to 23 um to the macro's ends.
All other checks that had ended by then passed, the routing, slack, DRC and
LVS checks among them. The run was stopped after the drop check, so the
clock, constraint and goal checks of the sign-off command and the project's
own checks did not run on it.

.. image:: images/r23_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r23

The M6 straps over the skid macros were restored (commit b1a885b), and the
padding stays. Run r24 signs off that layout, the row of two sites of padding
in the table above.

4. What stays open
==================

* With the padding alone the first route was over in two of three placement
  draws (1 and 3 tracks) and before detailed routing in one (8 tracks). The
  flow's own draw has none. The region around the lower SRAM of bank 1 has
  no track in hand, and the write data still cross the skid column.
