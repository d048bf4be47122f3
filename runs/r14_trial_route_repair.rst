..
   ----------------------------------------------------------------------------
   r14_trial_route_repair.rst   Setup repair on the tree stage's trial route
   ----------------------------------------------------------------------------

=====================================================
Run r14: Setup Repair on the Tree Stage's Trial Route
=====================================================

In run r13 the router's first route had no overflow, and the repairs on
global routes put back one track on one M6 edge at the skid column. Those
repairs were small already, since hold was repaired on a trial global route
at the tree stage, but setup was still repaired there on placement
estimates, so the routing stage found setup work on its own routes.

1. Change
=========

The tree stage now repairs setup on its trial global route as well, right
before hold (commit 6cf341a). The trial route's congestion markers are
dropped at the end of that stage, since the routing stage's congestion report
would otherwise repeat them as its own when its own route left none.

2. Layout
=========

The following table compares the routing stage with run r13. Slacks are the
flow's own on extracted wires in ``func``, setup at SS and hold at FF.

================================== ============== ==============
Figure                             Run r13        Run r14
================================== ============== ==============
Hold buffers behind the tree       5,467          5,570
Hold buffers on global routes      604            532
Overflow after the first route     0              0
Overflow before detailed routing   1              0
Detailed-route violations          0              0
Setup slack, flow                  +29.5 ps       +32.0 ps
Hold slack, flow                   +9.3 ps        +8.4 ps
================================== ============== ==============

The first route ended with no overflow on any layer, and the repairs on
global routes added 532 hold buffers. The incremental route behind them
printed no overflow, and the database written before detailed routing holds
no congestion markers of the global router, where that of run r13 held one.
The repair on routed wires again found nothing to mend.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
6cf341a, with eight layout threads and eight sign-off jobs, in 49 minutes
12 seconds, and exited 0. The sign-off command ended with ``SIGNOFF PASS``.
The following lines are from its report.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 420 s
   PASS  routing      6 of 6 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 1510 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

As in run r13, the lock check had no locked limits beside the clone, and the
DRC deck ran on 98 of the die's 486 windows; the other windows were not
checked. The project's own checks on the same database passed: the clock
report, the floorplan check on the routed DEF, the scan shift through all
sixteen chains and the four-state reset check.

The following table gives the run's main figures.

=================================== ======================== ==============
Figure                              Value                    Source
=================================== ======================== ==============
Setup slack, ``func``, SS           +40.8 ps                 sign-off
Hold slack, ``func``, FF            +7.4 ps                  sign-off
Power on the workload, TT           95.8 mW (estimate)       sign-off
Static drop, VDD                    7.35 mV, 1.05%           sign-off
Static drop, VSS                    7.25 mV, 1.04%           sign-off
Coverage, lines and branches        99.5%, 99.4%             sign-off
Mutants caught, all and control     28 of 30, 19 of 20       sign-off
core_clk insertion at SS            286.1 / 306.7 / 342.9 ps clock report
cfg_clk balance at SS, TT, FF       3.6, 6.6, 5.7 ps         clock report
Port registers from the mean        26.8 ps at most          clock report
SRAM clock pins ahead of registers  59.0 to 127.8 ps         clock report
Clock-pin slew at TT                41.9 ps                  clock report
Hold buffers                        6,102                    clock report
Utilization, routed                 56.9%                    floorplan check
SLVT share of cells                 16.9%                    floorplan check
=================================== ======================== ==============

At 1.25 times the workload's power the drops are 1.31% on VDD and 1.29% on
VSS, against the specification's 3%, with both worst pins at action-table
SRAMs.

.. image:: images/r14_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r14

.. image:: images/r14_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r14

The worst hold path now runs from ``scan_in[5]`` into a scan input, and the
worst setup path from the VNI lookup's wanted VNI to its second address.

4. What stays open
==================

No row is left in ``signoff/pending``. The mean insertion delay of
``core_clk`` is 306.7 ps at SS against the 300 ps target, and its largest is
342.9 ps, within 8 ps of the 350 ps limit. The port registers of
``core_clk`` stand up to 26.8 ps from the mean, within the 30 ps limit.
Mutants 14, 18 and 105 survived, within the bars.
