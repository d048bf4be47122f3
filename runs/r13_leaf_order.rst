..
   ----------------------------------------------------------------------------
   r13_leaf_order.rst   Port budgets on estimated wires, scan order by clock leaf
   ----------------------------------------------------------------------------

===============================================================
Run r13: Port Budgets on Estimated Wires, Scan Order by Leaf
===============================================================

Run r12 failed the sign-off on hold from ``m_axis_tready`` and on the port
buffer that setup repair had taken out of that input. This run mends both,
cuts the hold buffers by ordering the scan chains behind the clock tree, and
adds a stage that repairs timing and limits on the routed wires. It is the
whole sign-off from a fresh clone of commit ff49deb.

1. Changes
==========

The following changes were made, each for a cause found in a report.

* **Port budgets.** The SDC counts port delays from the register nearest the
  tree's mean arrival, which the constraints pick when they are read. The
  stages now read them again whenever the wires are estimated anew (after the
  tree, on global routes, and on extracted wires), and the final constraints
  are written after extraction.
* **Input buffers.** The buffer that each input port gets at placement is kept
  out of repair, which had taken out the one behind ``m_axis_tready``.
* **Scan enable.** The repair sees no slew on a net that ``set_case_analysis``
  holds constant, while the sign-off limits it. A trial of this run found an
  INVx1 in the ``scan_en`` tree driving 10 inverters over 38 um at 388 ps
  against the 320 ps limit. Limits are now repaired with the case lifted in
  every mode, and on global routes with 10% of each slew limit in hand.
* **Scan order.** On the database of run r12, 5,866 chain links joined two
  flops of one clock net and needed 170 hold buffers in all, while 9,771 links
  between two clock nets needed 9,220. Behind the tree each chain now keeps
  its flops, its first and its last, and takes the others in groups by clock
  net, in the order in which the groups first appear along it; a
  synchronizer's first stage stays right before its second. This left 1,599
  of 9,875 links between clock nets, with 3 lockup latches.
* **Hold behind the tree.** Hold is repaired on global routes already at the
  tree stage, so that few hold buffers are added after the first route.
* **Repair on routed wires.** A new stage between routing and finishing
  repairs limits, setup and hold on extracted wires, routes each round again
  and keeps it only if it gains. In this run it found nothing to mend.

2. Layout
=========

The following table compares the layout with run r12. Flow slacks are on
extracted wires in ``func``, setup at SS and hold at FF.

================================== ============== ==============
Figure                             Run r12        Run r13
================================== ============== ==============
Placed trial-route overflow        56             47
Hold buffers behind the tree       11,202         5,467
Hold buffers on global routes      4,522          604
Cells, routed                      90,575         81,170
Overflow after the first route     4              0
Overflow before detailed routing   4              1
Detailed-route violations          0              0
Setup slack, flow                  +31.6 ps       +29.5 ps
Hold slack, flow                   +10.3 ps       +9.3 ps
================================== ============== ==============

The remaining overflow is one track on one M6 edge at the west edge of the
skid column's third macro (x 79.8 um, y 131 um), where the nets that cross
the column climb onto M6. The first route had none; the repairs on global
routes add it back, and detailed routing clears it.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
ff49deb, with eight layout threads and eight sign-off jobs, in 47 minutes
33 seconds, and exited 0. The sign-off command ended with ``SIGNOFF PASS``.
The following lines are from its report.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 611 s
   PASS  slack        36 of 36 items passed, 614 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  drc          3 of 3 items passed, 1193 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  sdc          21 of 21 items passed, 2108 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The lock check had no locked limits beside this clone to compare against, so
it was not applicable here. The DRC deck ran on 98 of the die's 486 windows,
as the command draws them; the other windows were not checked. The project's
own checks on the same database passed: the clock report, the floorplan
check on the routed DEF, the scan shift through all sixteen chains and the
four-state reset check.

The following table gives the run's main figures.

=================================== ======================== ==============
Figure                              Value                    Source
=================================== ======================== ==============
Setup slack, ``func``, SS           +35.8 ps                 sign-off
Hold slack, ``func``, FF            +9.1 ps                  sign-off
Power on the workload, TT           95.7 mW (estimate)       sign-off
Static drop, VDD                    7.34 mV, 1.05%           sign-off
Static drop, VSS                    7.23 mV, 1.03%           sign-off
Coverage, lines and branches        99.5%, 99.4%             sign-off
Mutants caught, all and control     28 of 30, 19 of 20       sign-off
core_clk insertion at SS            286.4 / 305.9 / 340.3 ps clock report
cfg_clk balance at SS, TT, FF       6.7, 9.4, 8.4 ps         clock report
Port registers from the mean        22.7 ps at most          clock report
SRAM clock pins ahead of registers  57.8 to 126.1 ps         clock report
Clock-pin slew at TT                39.2 ps                  clock report
Hold buffers                        6,071                    clock report
Utilization, routed                 56.7%                    floorplan check
SLVT share of cells                 17.7%                    floorplan check
=================================== ======================== ==============

At 1.25 times the workload's power the drops are 1.31% on VDD and 1.29% on
VSS, against the specification's 3%. Both worst pins are at action-table
SRAMs. The maps are drawn as in run r07.

.. image:: images/r13_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r13

.. image:: images/r13_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r13

The repair on routed wires was then moved into a hook of the tools folder
(commit 2406795). Rebuilt from that commit on the database of this run, the
stage wrote a byte-identical DEF, and the finishing stage kept its result.

4. What stays open
==================

The overflow of one track before detailed routing stays in
``signoff/pending`` after five attempts. The mean insertion delay of
``core_clk`` is 305.9 ps at SS against the 300 ps target, and its largest is
340.3 ps, within 10 ps of the 350 ps limit. Mutants 14, 18 and 105 survived,
within the bars.
