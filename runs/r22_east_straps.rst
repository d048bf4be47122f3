..
   ----------------------------------------------------------------------------
   r22_east_straps.rst   Hot-spot change: M5 straps at the east edge
   ----------------------------------------------------------------------------

======================================================
Run r22: Hot-Spot Change, M5 Straps at the East Edge
======================================================

Run r21 moved the worst drop of both rails to the east core edge, at the root
buffers of two gated clocks of the stream output stage (x 174.0 um).

1. Cause and change
===================

The M5 strap sets stand every 5.4 um from 0.3 um inside the west core edge.
The core is 172.8 um wide, exactly 32 pitches, so the last set stood 4.9 um
inside the east edge, and the rails from there to the edge were fed from one
end only. One more set now stands 0.3 um inside the east edge, in mirror
image of the first (commit d186f22). The grid check found every shape of
both nets connected.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
d186f22 in 49 minutes 35 seconds. The sign-off command passed, and the clock
report, the floorplan check, the scan shift through all sixteen chains and
the four-state reset check passed. The bench sweep failed the dense_tail,
dense_ahead and bunched runs with every seed, as before, so ``make`` exited 2.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1024 s
           drop/VDD: 1.144 % (at most 2.4), 8.01 mV at sram_clock_tap_u_skid_buffer_g_half__1___g_bank__1___u_sram_u_macro (53.298, 190.35)
           drop/VSS: 1.2189 % (at most 2.4), 8.53 mV at clkbuf_3_1_0_core_clk (81.162, 225.72)
   PASS  clocks       16 of 16 items passed, 2168 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The following table gives the figures of the three layouts, before the
hot-spot changes (run r20), after the first (run r21) and after the second
(run r22).

=================================== ============== ============== ============== ===============
Figure                              Run r20        Run r21        Run r22        Source
=================================== ============== ============== ============== ===============
Static drop, VDD                    7.46 mV        9.62 mV        8.01 mV        sign-off
Static drop, VSS                    10.2 mV        9.82 mV        8.53 mV        sign-off
Worst drop at 1.25 times the power  1.83%          1.75%          1.52%          sign-off
Power on the workload, TT           96.8 mW        96.8 mW        97.3 mW        sign-off
Setup slack, ``func``, SS           +42.1 ps       +32.0 ps       +34.8 ps       sign-off
Hold slack, ``func``, FF            +7.0 ps        +8.0 ps        +10.0 ps       sign-off
Clock-pin slew at TT                39.4 ps        32.4 ps        38.0 ps        sign-off
core_clk insertion at SS, mean      309.8 ps       306.8 ps       309.0 ps       clock report
core_clk insertion at SS, largest   333.8 ps       344.6 ps       341.9 ps       clock report
cfg_clk balance at SS, TT, FF       4.2, 6.6,      4.3, 3.2,      0.1, -1.0,     clock report
                                    6.5 ps         1.8 ps         -2.2 ps
Port registers from the mean        20.4 ps        18.4 ps        24.4 ps        clock report
SRAM clock pins ahead of registers  50.8 ps        37.4 ps        43.5 ps        clock report
Hold buffers                        6,635          6,464          6,973          clock report
Overflow after the first route      4              4              1              router
Overflow before detailed routing    7              4              1              router
Detailed-route violations           0              0              0              router
Utilization, routed                 57.9%          57.7%          58.0%          floorplan check
SLVT share of cells                 19.8%          17.3%          18.6%          floorplan check
=================================== ============== ============== ============== ===============

The worst pin of either rail fell from 10.2 mV before the changes to
8.53 mV, and at 1.25 times the workload's power the worst rail reads 1.52%
against the specification's 3%. The worst pins are now SRAM clock taps and a
clock buffer at the ends of rows beside a halo, at (53.3, 190.4) um by the
lane 1 hash table and at (81.2, 225.7) um above the skid column, where the
rails run past the last strap set of their row to the halo. Power and drop
are estimates, since the SRAM views are typical only.

.. image:: images/r22_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r22

.. image:: images/r22_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r22

3. What stays open
==================

* One track stays over on one gcell edge before detailed routing, among the
  read-select gates east of the skid column's strip, and detailed routing
  clears it. Runs r19 to r22 gave 2, 7, 4 and 1 tracks on layouts that
  differ in small ways, and the rest of the spread lies at the upper skid
  half's pin edge, as run r20 records.
* The largest ``core_clk`` insertion delay at SS is 341.9 ps, 8.1 ps under
  the 350 ps limit, and the mean 309.0 ps against the 300 ps target.
* The descriptor queue's first bank and the lane 1 action table lead the
  registers by 43.5 and 43.7 ps, under the plan's 50 ps, and hold repair
  covers the rest of their inputs' hold.
* The row ends beside halos that hold the worst pins are the next hot spots.
  No change has been made there.
