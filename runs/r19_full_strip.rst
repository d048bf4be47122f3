..
   ----------------------------------------------------------------------------
   r19_full_strip.rst   Full blockage beside the skid column
   ----------------------------------------------------------------------------

==============================================
Run r19: Full Blockage beside the Skid Column
==============================================

Run r18 left 8 tracks over on 8 gcell edges before detailed routing, seven
of them at x 124 to 127 um and y 146 to 165 um. The nets on those edges are
bank 1's read data from both skid halves into the read-select gates, and the
write data of the upper half, whose buffers stood at x 125 to 127 um.

1. Cause
========

The 6 um strip beside the skid column's pin edge was a placement blockage at
50% density. In run r18's placement the strip held no cell at all, and the
2 um east of it held 94% of their area in cells and the next 4 um 73%.
The same blockage on run r18's floorplan showed why. Global placement put
1,198 cells (18% of the area) into the strip, and legalization moved every
one of them out and packed them along the strip's east side:

.. code-block:: text

   after global placement:  x 119-125 y 2-224: 1198 cells, 240 um2 of 1333 (18%)
   after global placement:  x 125-131 y 100-158: 1114 cells, 213 um2 of 346 (62%)
   after legalization:      x 119-125 y 2-224: 0 cells, 0 um2 of 1333 (0%)
   after legalization:      x 125-131 y 100-158: 1698 cells, 330 um2 of 346 (95%)

2. Fix
======

The strip is now a full blockage, so global placement spreads those cells
itself (commit 560db44). Where the descriptor queue's halo covers the strip
there are no rows, and the strip ends short of that halo and of the end caps
of the rows in front of it. In the new placement the 2 um beside the strip
hold 50% of their area in cells and the next 4 um 49%.

Three moves of the floorplan were judged at global route first and dropped,
since each widened the gap between the skid column and the descriptor queue
but moved the crowding elsewhere. A strip of 8 um and a lower M6 adjustment
were tried on top of the fix. The following table gives the overflow of each
trial, from the router, all on run r18's netlist.

====================================================== ========= ======= =======
Layout                                                 Placement First   Before
                                                       trial     route   detailed
====================================================== ========= ======= =======
Run r18                                                79        12      8
Queue 3 um east (output strip 16 um)                   140       37      64
Queue 5 um east (output strip 14 um)                   210       88      65
Queue 5 um east, table channel 36 um                   115       64      44
Full blockage of 6 um (run r19)                        56        3       2
Full blockage of 8 um                                  31        3       4
Full blockage of 6 um, M6 adjustment 0.05              56        3       2
====================================================== ========= ======= =======

The last trial gave the same netlist as the fix, because the M6 capacity of a
gcell rounds to the same number of tracks.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
560db44 with eight layout threads and eight sign-off jobs in 46 minutes 39
seconds. Detailed routing ended with no violation. The sign-off command failed on one item:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2215 s
           fail slew/func/TT: 62.552 ps (at most 60), scan_lockup_5_1/CLK; 1 of 15982 pins over
           fail slew/shift/TT: 62.552 ps (at most 60), scan_lockup_5_1/CLK; 1 of 15982 pins over
   SIGNOFF FAIL geneve_decap (not signed off): 26 passed; failed: clocks

The lockup latch ``scan_lockup_5_1`` hung on the leaf net
``clknet_leaf_4_cfg_clk`` 113 um from its leaf buffer. The chains are put in
leaf order after the tree is built, and each new lockup latch was placed
halfway between the last flop of one clock and the first flop of the next,
while its clock pin joined the first flop's leaf net. The project's clock
report checked the slew at register clock pins alone and read 33.6 ps. Run
r20 places each latch beside its launching flop, and the clock report no
longer reads the slew, which the sign-off command's clock check covers.

The following table compares the run with run r18.

=================================== ============== ============== ===============
Figure                              Run r18        Run r19        Source
=================================== ============== ============== ===============
Overflow after the first route      12             3              router
Overflow before detailed routing    8              2              router
Detailed-route violations           0              0              router
Setup slack, ``func``, SS           +36.9 ps       +39.4 ps       sign-off
Hold slack, ``func``, FF            +9.0 ps        +9.9 ps        sign-off
core_clk insertion at SS, mean      304.7 ps       307.8 ps       clock report
core_clk insertion at SS, largest   319.0 ps       332.2 ps       clock report
cfg_clk balance at SS, TT, FF       -4.1, -5.4,    9.4, 11.2,     clock report
                                    -6.9 ps        10.6 ps
Port registers from the mean        14.6 ps        19.4 ps        clock report
SRAM clock pins ahead of registers  38.0 ps        52.8 ps        clock report
Clock-pin slew at TT                57.1 ps        62.6 ps        sign-off
Hold buffers                        6,132          6,829          clock report
Utilization, routed                 57.7%          58.0%          floorplan check
SLVT share of cells                 19.8%          19.5%          floorplan check
Static drop, VDD                    9.52 mV        7.49 mV        sign-off
Static drop, VSS                    13.8 mV        10.3 mV        sign-off
Power on the workload, TT           96.8 mW        96.9 mW        sign-off
=================================== ============== ============== ===============

4. What stays open
==================

* Two tracks stay over before detailed routing. One edge lies over the upper
  skid half of bank 1 just inside its pin edge, where only M6 runs
  horizontally. That half's 256 write-data pins stand at one M4 track each,
  about 12 to a 0.57 um gcell row, against 8 M6 tracks there, so part of the
  bus must come from the east or jog on M5 and M7. The other edge lies among
  the read-select gates east of the strip.
* The clock slew miss at the lockup latch, closed in run r20.
