..
   ----------------------------------------------------------------------------
   r05_early_power.rst   Early power and static drop at placement
   ----------------------------------------------------------------------------

======================================
Run r05: Early Power and Static Drop
======================================

The placed design of run r03 was given the activity of the workload run (the
power virus, commit a406dfe, 2,799 cycles at line rate) and its power and
static drop were estimated, to size M8 and M9 before the grid is fixed. Every
figure here is an estimate: placement parasitics, no clock tree, TT Liberty,
typical-only SRAM views, and ideal feed points at the bumps. The run is
``make power`` (``scripts/workload_activity.sh`` and
``scripts/layout_power.tcl``).

1. Power
========

All 1,823 ports and 15,833 registers of the placed netlist took their activity
from the workload run. The following table gives the power at TT.

================================== =========
Part                               mW
================================== =========
Cells, sequential                  19.5
Cells, combinational               29.3
Clock nets and gates (ideal clock) 0.6
SRAM Liberty views                 40.6
SRAM access, every cycle           23.0
Total                              113.0
================================== =========

Each SRAM carries the specification's access power on top of its Liberty
view, as the sign-off configuration adds it.

2. Static drop
==============

The following table gives the worst drop of each rail at the workload's power
and at 1.25 times that power, against the specification's 3% at 1.25 times
(16.8 mV of 0.7 V at the workload's power).

====== ============= ======== =========== ======= ==================================
Rail   Drop (mV)     Share    At 1.25x    Share   Worst place
====== ============= ======== =========== ======= ==================================
VDD    12.89         1.84%    16.11 mV    2.30%   action-table SRAM of lane 1
VSS    12.15         1.74%    15.18 mV    2.17%   action-table SRAM of lane 0
====== ============= ======== =========== ======= ==================================

The bumps, M9 and M8 take about 6.1 to 6.6 mV of the 10 mV share, so the
straps of 2.0 um on a 6.0 um pitch for each rail are kept. M7 down to the
rails take 5.6 to 6.8 mV against their 6.8 mV, which is right at the share on
VDD. The drop peaks at the table SRAMs in the north-west, whose M4 supply bars
are fed only through the M5 straps, and in the lower west band where the
walker, input stage and parser sit, not at the realigner band or the east-edge
output stage that the plan expected.

.. image:: images/r05_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD at placement

.. image:: images/r05_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS at placement

3. Not checked
==============

A second solver gave lower drops on the same inputs (9.7 mV on VDD and 10.7 mV
on VSS); the cause of the difference was not found, and the higher figures are
kept. Clock-tree power, routed parasitics, the SS and FF corners, current
density, dynamic drop and package resistance were not checked. The sign-off
command reads M9 at about 0.4 ohm per square, a little above the 0.34 to 0.36
used here. The first sign-off IR run on the routed design replaces these
figures.
