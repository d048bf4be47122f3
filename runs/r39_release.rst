..
   ----------------------------------------------------------------------------
   r39_release.rst   Release run of geneve_decap 1.3
   ----------------------------------------------------------------------------

====================
Run r39: Release Run
====================

Run r39 is the release run of ``geneve_decap`` 1.3. It was made from a clean
clone of commit 2f5d0fe with a copy of the locked limits and the locked
testbench beside it, on one Intel Xeon at 2.6 GHz with 15 cores and 47 GB.
The release carries the RTL of run r38, the testbench with the lag_exempt,
lag_stream and dense_follow runs and the malformed deep-strip frames of the
corners run, and the layout scripts of release 1.2 unchanged.

1. First attempt
================

The first ``make signoff`` passed both flags, ``--record`` and
``--release``, to one run of the sign-off command, which refused them
together at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layout, views and the project's checks still ran (28 minutes 43
seconds). Its clock report, floorplan check, scan shift and four-state reset
check passed, and its bench sweep gave the same 544 of 608 runs as section 2.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` then ran on the same clone, with the
layout stages taken from the first attempt, since their inputs had not
changed. A CI run from a second clean clone ran beside it for its first 27
minutes. The whole run took 84 minutes 12 seconds. The sign-off command's
timing audit ended at 4,151 s and its fault check took 431 s after it. The
sign-off command passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1364 s
   PASS  power        4 of 4 items passed, 1912 s
   PASS  ir           2 of 2 items passed, 2385 s
   PASS  gatesim      24 of 24 items passed, 2435 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 2988 s
   PASS  exceptions   3 of 3 items passed, 4151 s
   PASS  faults       5 of 5 items passed, 431 s
   SIGNOFF PASS geneve_decap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks after it passed but the bench sweep, so ``make
signoff`` failed:

.. code-block:: text

   clock_report: all clock targets met at 6_final
   check_floorplan: all targets met in build/layout/6_final.def
   scan_shift: PASS
   xcheck_reset: PASS
   bench_seeds: test_bunched failed with 32 of 32 seeds
   bench_seeds: test_dense_follow failed with 32 of 32 seeds
   bench_seeds: FAIL (544 of 608 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

bunched keeps 83.8% of line rate in its 5-beat frames (item H7), and
dense_follow leaves its frame behind a beat of 13 one-word option headers
after 17 cycles, against 16 (run r38). Both are listed in
``signoff/pending``. The mutant check caught 27 of 30 in the full draw and
19 of 20 in control logic; the survivors are 9, 14 and 18, and 104 in
control logic, the same mutants as before under the draw's new numbering
(mutant 104 holds word 26 of window 1 as written, which was mutant 105).

The following table gives the run's figures from its report and the
project's checks on the same build, against release 1.2's.

=============================== ============== ==============
Figure                          Run r37 (1.2)  Run r39 (1.3)
=============================== ============== ==============
Power at TT, traffic span       112.71 mW      109.59 mW
Setup slack, SS                 +33.7 ps       +36.5 ps
Hold slack, FF                  +10.4 ps       +9.7 ps
Static drop, VDD                10.27 mV       9.14 mV
Static drop, VSS                9.84 mV        9.80 mV
Worst rail at 1.25x power       1.83%          1.75%
Cells after synthesis           69,417         69,839
Cells, routed block             86,925         87,862
SLVT share of cells             21.4%          19.1%
Utilization, routed             58.2%          58.3%
Scan chains                     1,006-1,007    1,006-1,007
core_clk insertion, largest     345.4 ps       330.1 ps
core_clk insertion, mean        310.9 ps       308.1 ps
cfg_clk balance, largest        14.3 ps        10.0 ps
Port registers from the mean    33.7 ps        21.8 ps
SRAM clock lead, least          34.7 ps        27.7 ps
Hold cells (holdN)              5,252          5,996
Overflow before detailed route  1 edge         1 edge
Router violations               0              0
=============================== ============== ==============

The port register that missed its 30 ps in release 1.2 is now within it. The
farthest port register is ``m_axis_tlast`` at 21.8 ps from the mean. The
layout scripts did not change, so the tree moved with the placement of the
new netlist alone; the next layout may move it again. The least SRAM clock
lead, 27.7 ps at descriptor queue bank 0, is further under the plan's 50 ps
than before, and the hold cells rose by 744 with it. The worst VSS pin is
again the clock pin of VNI bank 0 in the north-west corner, and the worst
VDD pin a pin of lane 1's action table macro at (63.0, 146.8) um.

3. Release bars
===============

``signoff run signoff/geneve_decap.toml --release -j 12 --out
build/signoff/release`` then ran on the same build, from 02:18 to 03:48
(89 minutes 40 seconds), beside the last seven minutes of section 2's
project checks. It passed every check under the release bars, and its
figures matched the record just written:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4687 s
   PASS  faults       5 of 5 items passed, 664 s
   PASS  record       51 of 51 items passed, 0 s
   SIGNOFF PASS geneve_decap: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars judge the sign-off command's own checks. The bench sweep's
misses are the project's own check, kept in ``signoff/pending`` under a key
that the command does not read, so the block is still not signed off.
