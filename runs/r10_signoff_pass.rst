..
   ----------------------------------------------------------------------------
   r10_signoff_pass.rst   Sign-off pass from a clean checkout
   ----------------------------------------------------------------------------

============================================
Run r10: Sign-off Pass from a Clean Checkout
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
76e2941, with an empty build folder, eight layout threads and eight sign-off
jobs. That commit adds to run r09 the synchronizer-aware scan stitching, the
stronger far SRAM clock tap, and the clock report and floorplan check that
judge their targets. The whole command took 51 minutes 43 seconds and
exited 0.

1. Verdict
==========

The sign-off command ended with ``SIGNOFF PASS``: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The
following lines are from its report.

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 694 s
   PASS  slack        36 of 36 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1516 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  sdc          21 of 21 items passed, 2454 s
   SIGNOFF PASS geneve_decap: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The DRC check ran the kit's deck on 98 of the die's 486 windows, as the
command draws them; the other windows were not checked in this run. The
command wrote its main figures to ``runs/signoff.csv``.

2. Figures
==========

The following table gives the run's main figures. Sign-off figures are the
command's; clock and floorplan figures are the project's own checks on the
same database, and layout figures come from the flow's logs.

=================================== ======================== ==============
Figure                              Value                    Source
=================================== ======================== ==============
Setup slack, ``func``, SS           +5.5 ps                  sign-off
Hold slack, ``func``, FF            +5.2 ps                  sign-off
Power on the workload, TT           96.2 mW (estimate)       sign-off
Static drop, VDD                    7.38 mV, 1.05%           sign-off
Static drop, VSS                    8.95 mV, 1.28%           sign-off
Coverage, lines and branches        99.5%, 99.4%             sign-off
Mutants caught, all and control     28 of 30, 19 of 20       sign-off
core_clk insertion at SS            288.9 / 310.8 / 334.6 ps clock report
cfg_clk balance at SS, TT, FF       -1.9, -2.9, -5.1 ps      clock report
Port registers from the mean        23.1 ps at most          clock report
SRAM clock pins ahead of registers  12.9 to 119.4 ps         clock report
Clock-pin slew at TT                30.9 ps                  clock report
Hold buffers                        15,064                   clock report
Utilization, routed                 58.2%                    floorplan check
SLVT share of cells                 12.9%                    floorplan check
Global-route overflow               5, then 4 after repair   router log
Detailed-route violations           0                        router log
=================================== ======================== ==============

At 1.25 times the workload's power the drops are 1.32% on VDD and 1.60% on
VSS, against the specification's 3%. The worst VSS pin is at the tap buffer
of a VNI bank's SRAM clock, and the worst VDD pin beside an action-table
SRAM. The maps below are drawn as in run r07.

.. image:: images/r10_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r10

.. image:: images/r10_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r10

3. What stays open
==================

Global routing left 4 tracks of overflow at the skid column's pin edge before
detailed routing, which the router cleared; the row stays in
``signoff/pending``. The worst hold path ends at the descriptor queue's first
bank, whose clock pin is only 12.9 ps ahead of the registers, and the worst
setup path runs from ``s_axis_tlast`` to the input ready register; both
margins are thin. Mutants 14, 18 and 105 survived, within the bars.
