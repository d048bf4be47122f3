..
   ----------------------------------------------------------------------------
   r24_padded_select.rst   Padded read-select gates
   ----------------------------------------------------------------------------

====================================
Run r24: Padded Read-Select Gates
====================================

Run r23 cut the M6 straps over the skid macros and failed the static drop
check at the macros. Run r24 keeps the M6 straps of run r22 and the second
change of run r23: two empty sites on each side of the gates that select
between the skid halves (commit 84f10ed, with the straps restored in commit
b1a885b).

1. Layout
=========

With the flow's own placement seed, the first route and the route behind the
repairs on global routes had no overflow, and detailed routing ended with no
violation. The repairs added 785 hold buffers on global routes. The router's
messages are kept in the tools folder. In placement draws with seeds 2 and 3
the same layout was over by 1 and 3 tracks after the first route, and by 0
and 8 before detailed routing (run r23), so the figure holds for this
placement and is not a margin.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
b1a885b in 54 minutes 34 seconds. The sign-off command passed, and the clock
report, the floorplan check, the scan shift through all sixteen chains and
the four-state reset check passed. The bench sweep failed the dense_tail,
dense_ahead and bunched runs with every seed, as in run r22, so ``make``
exited 2.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1080 s
           drop/VDD: 1.5303 % (at most 2.4), 10.7 mV at sram_clock_tap_u_vni_lookup_u_bank1_u_macro (81.324, 224.91)
           drop/VSS: 1.6324 % (at most 2.4), 11.4 mV at sram_clock_repeater_g_option_match__1___u_option_match_u_hash_table_u_macro (81.54, 224.64)
   PASS  clocks       16 of 16 items passed, 2519 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The following table compares the run with run r22.

=================================== ============== ============== ===============
Figure                              Run r22        Run r24        Source
=================================== ============== ============== ===============
Overflow after the first route      1              0              router
Overflow before detailed routing    1              0              router
Detailed-route violations           0              0              router
Setup slack, ``func``, SS           +34.8 ps       +38.3 ps       sign-off
Hold slack, ``func``, FF            +10.0 ps       +9.8 ps        sign-off
Clock-pin slew at TT                38.0 ps        40.8 ps        sign-off
Static drop, VDD                    8.01 mV        10.7 mV        sign-off
Static drop, VSS                    8.53 mV        11.4 mV        sign-off
Worst drop at 1.25 times the power  1.52%          2.04%          sign-off
Power on the workload, TT           97.3 mW        97.6 mW        sign-off
core_clk insertion at SS, mean      309.0 ps       300.6 ps       clock report
core_clk insertion at SS, largest   341.9 ps       327.8 ps       clock report
cfg_clk balance at SS, TT, FF       0.1, -1.0,     7.1, 9.3,      clock report
                                    -2.2 ps        8.8 ps
Port registers from the mean        24.4 ps        22.1 ps        clock report
SRAM clock pins ahead of registers  43.5 ps        52.9 ps        clock report
Hold buffers                        6,973          7,492          clock report
Utilization, routed                 58.0%          58.0%          floorplan check
SLVT share of cells                 18.6%          19.3%          floorplan check
=================================== ============== ============== ===============

The worst pins of both rails moved to the clock tap of VNI bank 1 and the
clock repeater of the lane 1 hash table, which stand at the west ends of the
rows above the skid column, beside the halo of the lane 1 tables (x 81.3 to
81.5 um, y 224.6 to 224.9 um). Run r22 had named these row ends as the next
hot spots. The grid is that of run r22, and the placement put these two
clock cells at those row ends. At 1.25 times the workload's power the worst
rail reads 2.04% against the specification's 3%. Power and drop are
estimates, since the SRAM views are typical only.

.. image:: images/r24_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r24

.. image:: images/r24_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r24

The worst setup path runs in the option walker, from the first parsed flag to
the walk hold register, and the worst hold path along a scan chain, from the
lane 0 match words into the table access unit.

3. What stays open
==================

* No overflow is left with the flow's own placement, but other placement
  draws of the same layout were over (run r23), so a change to the netlist
  or the floorplan can bring overflow back around the lower SRAM of bank 1.
* The ``cfg_clk`` tree lagged its delay chain's aim by 21.4 ps after
  extraction, against 12.7 ps in run r22, so the balance to ``core_clk``
  reads 7.1 to 9.3 ps, within the 15 ps limit.
* The row ends beside the lane 1 tables' halo above the skid column hold the
  worst pins of both rails. No change has been made there.
