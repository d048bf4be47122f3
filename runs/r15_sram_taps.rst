..
   ----------------------------------------------------------------------------
   r15_sram_taps.rst   SRAM clock taps kept off the trunk
   ----------------------------------------------------------------------------

========================================
Run r15: SRAM Clock Taps off the Trunk
========================================

In run r14 the mean insertion delay of ``core_clk`` at SS was 306.7 ps
against the 300 ps target, and its largest was 342.9 ps. The tree stage was
measured step by step on the placed database of run r14, on placement
estimates at SS. The tree as built had a mean of 295.9 ps. The SRAM clock
taps took it to 308.8 ps, and nothing later in the stage moved it.

1. Cause
========

A tap that missed its 50 ps lead beside a tree buffer was moved out toward
its SRAM pin, up to 80% of the way, and the tree net that fed it carried the
whole stub. The net of ``clkbuf_2_0__f_core_clk`` went from 4 to 8 loads and
from 19.7 fF to 40.2 fF, its slew from 32 ps to 53 ps, and the next stage on
the way to the descriptor registers from 39.6 ps to 62.4 ps. Every register
behind the tapped nets arrived later, and the largest insertion delay rose
from 312.5 ps to 355.8 ps.

2. Changes
==========

The tree stage was changed in three ways (commit 85c185d).

* A tap always stands beside a tree buffer, where the tree's net already
  runs. A pin that is still late gets a repeater on the tap's own net,
  placed 40% or 70% of the way to the pin.
* The buffers that drive tapped nets take the root buffer's size (BUFx24).
  On the tree of run r14, the taps' pins alone gave a mean of 300.9 ps, and
  the stronger drivers 296.1 ps.
* The ``cfg_clk`` delay chain aims 14 ps below the ``core_clk`` mean, and
  then trims its buffers' sizes. Extraction reads the ``cfg_clk`` tree 13.9 ps
  later against ``core_clk`` than the tree stage's estimate in run r14
  (-10.2 ps to +3.7 ps) and 13.7 ps later in a trial of this change
  (+2.5 ps to +16.2 ps, over the 15 ps limit). The chain ended 0.5 ps from
  its aim at the tree stage.

A first trial left 6 gcell edges one track over their adjusted capacity after
the first global route and 7 before detailed routing, on M4 and M6 in the
centre, where the nets from six taps to their repeaters ran under the trunk
rule's double spacing. These nets feed one macro each, and the routing stage
no longer gives them the rule (the same commit). The route then had no
overflow.

The testbench's tables run was corrected in the same run (commit 353f689).
Its retry bound shrank with every VNI entry placed, so it stopped after 324 of
460 entries. It now places all 460, looks each one up under traffic, and fails
below 460, which was seen with the old bound.

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
85c185d, with eight layout threads and eight sign-off jobs, in 47 minutes
42 seconds, and exited 0. The sign-off command ended with ``SIGNOFF PASS``.
The following lines are from its report.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 657 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  routing      6 of 6 items passed, 936 s
   PASS  drc          3 of 3 items passed, 1165 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

As before, the lock check had no locked limits beside the clone, and the DRC
deck ran on 98 of the die's 486 windows; the other windows were not checked.
The project's own checks on the same database passed: the clock report, the
floorplan check on the routed DEF, the scan shift through all sixteen chains
and the four-state reset check.

The following table compares the run with run r14.

=================================== ============== ============== ==============
Figure                              Run r14        Run r15        Source
=================================== ============== ============== ==============
core_clk insertion at SS, mean      306.7 ps       294.7 ps       clock report
core_clk insertion at SS, largest   342.9 ps       316.2 ps       clock report
core_clk skew at SS                 56.9 ps        35.3 ps        clock report
cfg_clk balance at SS, TT, FF       3.6, 6.6,      1.4, 2.8,      clock report
                                    5.7 ps         1.7 ps
Port registers from the mean        26.8 ps        14.3 ps        clock report
SRAM clock pins ahead of registers  59.0 to        52.7 to        clock report
                                    127.8 ps       87.7 ps
Clock-pin slew at TT                41.9 ps        39.8 ps        clock report
Hold buffers                        6,102          6,268          clock report
Overflow before detailed routing    0              0              router
Detailed-route violations           0              0              router
Setup slack, ``func``, SS           +40.8 ps       +29.3 ps       sign-off
Hold slack, ``func``, FF            +7.4 ps        +9.9 ps        sign-off
Utilization, routed                 56.9%          56.9%          floorplan check
SLVT share of cells                 16.9%          13.5%          floorplan check
Static drop, VDD                    7.35 mV        7.36 mV        sign-off
Static drop, VSS                    7.25 mV        7.25 mV        sign-off
Power on the workload, TT           95.8 mW        95.8 mW        sign-off
VNI entries placed by the bench     324            460            sign-off
=================================== ============== ============== ==============

At 1.25 times the workload's power the drops are 1.31% on VDD and 1.29% on
VSS, against the specification's 3%. Power and drop are estimates, since the
SRAM views are typical only.

.. image:: images/r15_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r15

.. image:: images/r15_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r15

The worst setup path now runs between two registers of the statistics
counters, and the worst hold path again from ``scan_in[5]`` into a scan
input.

4. What stays open
==================

No row is left in ``signoff/pending``. The setup slack at sign-off fell from
+40.8 ps to +29.3 ps, and the hold buffers rose by 166. The cell count stays a
third over the plan's estimate. Mutants 14, 18 and 105 survived, within the
bars, as in run r14.
