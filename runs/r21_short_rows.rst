..
   ----------------------------------------------------------------------------
   r21_short_rows.rst   Hot-spot change: no cells in short rows
   ----------------------------------------------------------------------------

================================================
Run r21: Hot-Spot Change, No Cells in Short Rows
================================================

The first drop maps of the current layout came from run r20. The worst VSS
pin was the clock leaf buffer ``clkbuf_leaf_2_core_clk`` at (74.6, 160.9)
um, 10.2 mV, the block's worst pin on either rail.

1. Cause and change
===================

The buffer stood in the rows between the halo of the lane 1 action table and
the halo of the skid column. Those rows are 3.3 um long, less than the M5
strap pitch of 5.4 um, so one VDD and VSS strap pair at their west end feeds
their 0.018 um rails, from one side only. The same holds for the rows between
the west core edge and the lane 0 action table. Rows shorter than the M5
pitch now hold no cells but their end caps (commit 0c47de2). The placer
reported the two groups:

.. code-block:: text

   short rows: x 2.16 to 5.45 um, y 120.42 to 167.40 um
   short rows: x 72.25 to 75.55 um, y 120.42 to 167.40 um

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
0c47de2 in 56 minutes 18 seconds. The sign-off command passed, and the clock
report, the floorplan check, the scan shift and the four-state reset check
passed. The bench sweep failed as in run r20.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1091 s
           drop/VDD: 1.3749 % (at most 2.4), 9.62 mV at clkbuf_0__017851_ (174.042, 200.61)
           drop/VSS: 1.4031 % (at most 2.4), 9.82 mV at clkbuf_0__017850_ (174.042, 48.6)
   SIGNOFF PASS geneve_decap: 27 passed

The following table gives the figures before and after the change.

=================================== ============== ============== ===============
Figure                              Run r20        Run r21        Source
=================================== ============== ============== ===============
Static drop, VDD                    7.46 mV        9.62 mV        sign-off
Static drop, VSS                    10.2 mV        9.82 mV        sign-off
Worst drop at 1.25 times the power  1.83%          1.75%          sign-off
Power on the workload, TT           96.8 mW        96.8 mW        sign-off
Setup slack, ``func``, SS           +42.1 ps       +32.0 ps       sign-off
Hold slack, ``func``, FF            +7.0 ps        +8.0 ps        sign-off
Clock-pin slew at TT                39.4 ps        32.4 ps        sign-off
core_clk insertion at SS, mean      309.8 ps       306.8 ps       clock report
core_clk insertion at SS, largest   333.8 ps       344.6 ps       clock report
cfg_clk balance at SS, TT, FF       4.2, 6.6,      4.3, 3.2,      clock report
                                    6.5 ps         1.8 ps
SRAM clock pins ahead of registers  50.8 ps        37.4 ps        clock report
Hold buffers                        6,635          6,464          clock report
Overflow before detailed routing    7              4              router
Detailed-route violations           0              0              router
=================================== ============== ============== ===============

The worst pin of either rail fell from 10.2 to 9.82 mV, but the hot spot
moved rather than went. Both rails' worst pins are now the root buffers of two
gated clocks of the stream output stage, at x 174.0 um on the east core edge.
The core is 32 M5 pitches wide and the strap sets start 0.3 um from the west
edge, so the last set stands 4.9 um inside the east edge and the rows beyond
it are fed from one end, as the short rows were. Run r22 adds a set at the
east edge.

.. image:: images/r21_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r21

.. image:: images/r21_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r21

3. What stays open
==================

* The largest ``core_clk`` insertion delay at SS rose to 344.6 ps, 5.4 ps
  under the 350 ps limit, and the descriptor queue's first bank leads the
  registers by 37.4 ps, against the plan's 50 ps, with hold repair covering
  the rest of its inputs' hold.
* The east-edge hot spot, which run r22 addresses.
