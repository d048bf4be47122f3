..
   ----------------------------------------------------------------------------
   r20_lockup_placement.rst   Lockup latches beside their launching flops
   ----------------------------------------------------------------------------

================================================
Run r20: Lockup Latches beside Their Flops
================================================

Run r19 failed the sign-off command's clock check on one pin. The lockup
latch ``scan_lockup_5_1`` read 62.6 ps of clock slew at TT against 60 ps,
113 um from the buffer of its ``cfg_clk`` leaf.

1. Cause and fix
================

The scan chains are put in leaf order once the tree is built, and every
lockup latch is made again in that step. Its clock pin joins the leaf net of
the flop that launches into it, but the latch was placed halfway to the next
flop of the chain, which can lie far away in the other clock's half of the
chain. The leaf net then grew one long branch. Each latch now stands beside
its launching flop (commit 98e20d2). The following list gives each latch's
distance from its leaf buffer, from the routed databases.

.. code-block:: text

   latch              leaf net                   run r19    run r20
   scan_lockup_2_1    clknet_leaf_2__017858_      1.2 um     1.2 um
   scan_lockup_3_1    clknet_leaf_1__017844_     17.7 um    14.7 um
   scan_lockup_4_1    clknet_leaf_6__017845_     14.0 um     7.0 um
   scan_lockup_5_1    clknet_leaf_4_cfg_clk     112.9 um     6.9 um

The project's clock report had read the slew at register clock pins alone,
33.6 ps in run r19, so it missed the latch. The slew at clock pins is a check
of the sign-off command, and the report no longer reads it (commit 1be49e6,
after this run, which changes no layout).

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
98e20d2 with eight layout threads and eight sign-off jobs in 50 minutes 39
seconds. The sign-off command passed. The clock report, the floorplan check,
the scan shift through all sixteen chains and the four-state reset check
passed. The bench sweep failed the dense_tail, dense_ahead and bunched runs
with every seed, as in run r19, so ``make`` exited 2. The table_burst run
passed with seeds 1 to 32.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2379 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   bench_seeds: FAIL (416 of 512 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

The following table compares the run with runs r18 and r19.

=================================== ============== ============== ============== ===============
Figure                              Run r18        Run r19        Run r20        Source
=================================== ============== ============== ============== ===============
Setup slack, ``func``, SS           +36.9 ps       +39.4 ps       +42.1 ps       sign-off
Hold slack, ``func``, FF            +9.0 ps        +9.9 ps        +7.0 ps        sign-off
Clock-pin slew at TT                57.1 ps        62.6 ps        39.4 ps        sign-off
core_clk insertion at SS, mean      304.7 ps       307.8 ps       309.8 ps       clock report
core_clk insertion at SS, largest   319.0 ps       332.2 ps       333.8 ps       clock report
cfg_clk balance at SS, TT, FF       -4.1, -5.4,    9.4, 11.2,     4.2, 6.6,      clock report
                                    -6.9 ps        10.6 ps        6.5 ps
Port registers from the mean        14.6 ps        19.4 ps        20.4 ps        clock report
SRAM clock pins ahead of registers  38.0 ps        52.8 ps        50.8 ps        clock report
Hold buffers                        6,132          6,829          6,635          clock report
Overflow after the first route      12             3              4              router
Overflow before detailed routing    8              2              7              router
Detailed-route violations           0              0              0              router
Utilization, routed                 57.7%          58.0%          57.9%          floorplan check
SLVT share of cells                 19.8%          19.5%          19.8%          floorplan check
Static drop, VDD                    9.52 mV        7.49 mV        7.46 mV        sign-off
Static drop, VSS                    13.8 mV        10.3 mV        10.2 mV        sign-off
Power on the workload, TT           96.8 mW        96.9 mW        96.8 mW        sign-off
=================================== ============== ============== ============== ===============

At 1.25 times the workload's power the drops are 1.33% on VDD and 1.83% on
VSS, against the specification's 3%. The worst VSS pin is the clock leaf
buffer ``clkbuf_leaf_2_core_clk`` at (74.6, 160.9) um, in the 3.4 um of rows
between the lane 1 table column's halo and the skid column's. The worst VDD
pin is an SRAM clock repeater of the descriptor queue at (161.9, 228.7) um.
These are the maps of the layout before any hot-spot change. Power and drop
are estimates, since the SRAM views are typical only.

.. image:: images/r20_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r20

.. image:: images/r20_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r20

3. What stays open
==================

* Global routing leaves 7 tracks over on 7 gcell edges before detailed
  routing, against 2 in run r19, whose flow differed only in where the
  lockup latches were placed. After the first route all 4 tracks over were
  on M6, over the upper skid half of bank 1 just inside its pin edge, at y
  127 to 149 um. There only M6 runs horizontally, and that half's 256
  write-data pins stand at one M4 track each, about 12 to a 0.57 um gcell
  row, against 8 M6 tracks, or 3 to 4 in a row under a power strap. After
  the repair's 740 hold buffers, four of the seven edges lie at that pin
  edge, two beside other macros and one among the read-select
  gates east of the strip. Detailed routing clears all of them. The figure
  moves between 2 and 8 with small changes of the netlist, so it is listed
  with its cause rather than tuned.
* The mean insertion delay of ``core_clk`` at SS is 309.8 ps against the
  300 ps target, within the 350 ps limit.
* The hold margin that the sign-off reads is 7.0 ps at FF, on a scan path
  between the option windows.
