..
   ----------------------------------------------------------------------------
   r41_release.rst   Release run of geneve_decap 1.4
   ----------------------------------------------------------------------------

====================
Run r41: Release Run
====================

Run r41 is the release run of ``geneve_decap`` 1.4. It was made from a clean
clone beside a copy of the locked limits and the locked testbench, on one
Intel Xeon at 2.6 GHz with 15 cores and 47 GB. The release carries the RTL
of run r40, the testbench with the lag_backlog run and the fourth fixed case
of lag_exempt, and the layout scripts of release 1.3 unchanged. No ECO
script or patch of an earlier layout stands in the tree.

1. Layout
=========

The skid change alone (commit 2ba8fbb) was laid out first, in 27 minutes.
It placed at -38.5 ps on estimated wires and finished at +22.3 ps setup and
+7.1 ps hold on the flow's own extraction, with no router violation. A
partial sign-off of its timing groups passed (electrical, parasitics, slack
and corners). The start spacing of run r40 then changed the RTL again, and
commit 60cacf4 was laid out in 34 minutes 47 seconds with its views. It
placed at -21.5 ps, left 3 gcell edges over the adjusted capacity before
detailed routing, all with free tracks, and finished at +2.1 ps setup and
+7.1 ps hold on the flow's extraction, with no router violation. The worst
path runs from the parser's saved bytes to the walker's scout count, a path
that the change did not touch.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 684bff7 with the
layout stages of section 1, from 06:49 to 08:27 (98 minutes 1 second). The
sign-off command's timing audit ended at 5,035 s. The sign-off command passed
every check but the fault check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1954 s
   PASS  power        4 of 4 items passed, 2980 s
   PASS  ir           2 of 2 items passed, 3311 s
   PASS  mutants      2 of 2 items passed, 3756 s
   PASS  exceptions   3 of 3 items passed, 5035 s
   ERROR faults       3 of 5 items passed, 437 s
           error stuck_scan_enable: the command fails without the fault
           error slow_cfg_clock: the command fails without the fault
   SIGNOFF FAIL geneve_decap (not signed off): 28 passed; failed: faults

The fault check plants a fault for each of the project's checks and needs
each check to pass without it. Two of those checks fail on the release
database itself:

.. code-block:: text

   MISS  cfg_clk to core_clk at ss -23.8 ps, within 15.0
   MISS  cfg_clk to core_clk at tt -20.8 ps, within 15.0
   MISS  cfg_clk to core_clk at ff -20.8 ps, within 15.0
   clock_report: 3 misses at 6_final
   FATAL: tb/scan_shift_tb.sv:28: SCAN FAIL no valid +scan_length_0
   scan_shift: FAIL (simulation exit 1, log build/scan/scan_shift.log)
   check_floorplan: all targets met in build/layout/6_final.def
   xcheck_reset: PASS
   bench_seeds: test_bunched failed with 32 of 32 seeds
   bench_seeds: test_dense_follow failed with 32 of 32 seeds
   bench_seeds: FAIL (576 of 640 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

The locked scan-shift testbench takes chains of at most 1,024 flops. The
skid buffer's waiting register and its address add 520 flops, so the 16,628
scan flops of release 1.4 make chains of 1,039 and 1,040, and the testbench
stops before it shifts. The chains were traced and are balanced, but they
were not shifted. A skid buffer that picks the half of each write, so that
no beat has to wait in a register, would need about 130 flops instead and
keep the chains within 1,024; it was not built.

The core_clk tree's mean arrival rose from 308.1 to 314.6 ps with the
16,474 registers of the new netlist, while the cfg_clk tree, whose delay
chain is sized for the earlier tree, arrives at 290.9 ps. The balance is
therefore 23.8 ps, over its 15 ps. The cross-clock paths still meet setup
and hold in the sign-off's timing audit.

Each of the four misses stands in ``signoff/pending`` with its figure. The
mutant check caught 27 of 30 in the full draw and 19 of 20 in control logic,
with the same survivors as in release 1.3 (9, 14 and 18, and 104). Mutant 16
of the draw was set aside by the sign-off command's rule for changes of a
RAM's idle pins, and redrawn.

The following table gives the run's figures from its report and the
project's checks on the same build, against release 1.3's.

=============================== ============== ==============
Figure                          Run r39 (1.3)  Run r41 (1.4)
=============================== ============== ==============
Power at TT, traffic span       109.59 mW      118.79 mW
Setup slack, SS                 +36.5 ps       +3.2 ps
Hold slack, FF                  +9.7 ps        +5.2 ps
Static drop, VDD                9.14 mV        12.19 mV
Static drop, VSS                9.80 mV        10.64 mV
Worst rail at 1.25x power       1.75%          2.18%
Cells after synthesis           69,839         72,324
Standard cells, routed          87,862         91,060
SLVT share of cells             19.1%          19.6%
Utilization, routed             58.3%          59.1%
Scan chains                     1,006-1,007    1,039-1,040
core_clk insertion, largest     330.1 ps       338.9 ps
core_clk insertion, mean        308.1 ps       314.6 ps
cfg_clk balance, largest        10.0 ps        23.8 ps
Port registers from the mean    21.8 ps        24.8 ps
SRAM clock lead, least          27.7 ps        18.3 ps
Hold cells (holdN)              5,996          5,842
Overflow before detailed route  1 edge         3 edges
Router violations               0              0
=============================== ============== ==============

The setup margin fell to 3.2 ps, on a path outside the changed units, and
the least SRAM clock lead to 18.3 ps at descriptor queue bank 0. The worst
VDD pin is the SRAM clock tap of VNI bank 0 at (52.9, 172.5) um, and the
worst VSS pin a ``core_clk`` leaf buffer at (74.6, 97.7) um.

3. Not run
==========

``signoff run --release`` was not run, because the sign-off command's own
fault check fails and the release bars admit no open item.
