..
   ----------------------------------------------------------------------------
   r30_release.rst   Release run of geneve_decap 1.0
   ----------------------------------------------------------------------------

====================
Run r30: Release Run
====================

Run r30 is the release run of ``geneve_decap`` 1.0. It was made once, from a
clean clone of commit 0485a4c with a copy of the locked limits beside it:
``make signoff SIGNOFF_FLAGS=--record``, timed, and then
``signoff run signoff/geneve_decap.toml --release`` on the same build. The
layout is that of the flow's draw in run r29 after its fix, and its final DEF
is equal byte for byte to the one made there.

1. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` took 57 minutes 38 seconds, the
layout about 10 minutes of it and the sign-off command about 43, while
three placement draws of run r29 shared the machine for the first 20
minutes. The sign-off command passed 29 checks, the lock among them, and
gave ``SIGNOFF PASS``. The record check had nothing to compare, since the
run wrote the figures; ``runs/signoff.csv`` is the file it wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 404 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  clocks       16 of 16 items passed, 2452 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 283 s
   N/A   record       40 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS geneve_decap: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

The following table gives the sign-off's main figures against those of
run r29, the same netlist before the gap fix.

=============================== ============== ==============
Figure                          Run r29        Run r30
=============================== ============== ==============
Setup slack, SS                 +34.2 ps       +45.0 ps
Hold slack, FF                  +9.9 ps        +10.8 ps
Clock-pin slew, TT              39.9 ps        35.6 ps
Static drop, worst rail         11.1 mV        8.63 mV
Worst rail at 1.25x power       1.98%          1.54%
Power, power virus at TT        97.8 mW        98.1 mW
Die area                        46,722.5 um2   46,722.5 um2
Cells placed                    89,516         89,455
Router violations               0              0
Mutants caught, all / control   28/30, 19/20   28/30, 19/20
Coverage, lines / branches      99.5%, 99.3%   99.5%, 99.3%
=============================== ============== ==============

The mutant survivors are those of the earlier draws, 14, 18 and 105. The
lock check compared the clone's ``signoff/`` with the copy of the locked
limits beside it, and the goals check held the die area to at most
46,723 um2.

2. Release bars
===============

``signoff run signoff/geneve_decap.toml --release -j 8`` ran next on the
same build, with nothing else on the machine, and took 46 minutes 43
seconds. It passed every check, the record check among them, which compared
the 42 figures of the run with the ``runs/signoff.csv`` that the first run
wrote.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1680 s
   PASS  clocks       16 of 16 items passed, 2488 s
   PASS  faults       5 of 5 items passed, 301 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS geneve_decap: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Its figures equal those of the first run. The release bars judge the sign-off
command's own checks, and the one open row of ``signoff/pending`` is the
bench sweep, a project check outside them, so the verdict names no open
item. The design is still not signed off, because the bench sweep fails
(section 3).

3. Project checks
=================

The project's checks ran on the same database after the sign-off command.

.. code-block:: text

   ok    insertion delay at SS 331.7 ps, at most 350.0
   ok    cfg_clk to core_clk at ss -7.2 ps, within 15.0
   ok    cfg_clk to core_clk at tt -10.2 ps, within 15.0
   ok    cfg_clk to core_clk at ff -12.8 ps, within 15.0
   ok    core_clk port registers at ss within 28.5 ps of the mean, limit 30.0
   ok    SRAM clock pins ahead of the register mean at SS by at least 36.9 ps
         (u_descriptor_queue.g_bank[0].u_sram.u_macro)
   clock_report: all clock targets met at 6_final
   ok    16 chains of 1002 to 1003 flops, 16042 scan flops
   check_floorplan: all targets met in build/layout/6_final.def
   SCAN PASS  16 chains
   xcheck_reset: PASS
   bench_seeds: FAIL (416 of 512 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

The bench sweep failed dense_tail and dense_ahead (a frame after up to 16
cycles, limit 14) and bunched (83.8% of line rate in 5-beat frames, 100% in
6-beat frames) with every seed, as the pending row lists, so ``make`` exited
with an error. The clock report counted 6,607 hold buffers. The drop maps
give 7.92 mV on VDD and 8.63 mV on VSS, and at the realigner's registers at
most 3.51 and 3.30 mV.

4. Against the README
=====================

Before the release was named, the run's figures were compared with the
README's table, which gave run r24's. The following table gives every row
that changed. The other rows are unchanged.

=================================== ================== ==================
Row                                 README, run r24    Run r30
=================================== ================== ==================
First-beat latency, up to 8 opts    13 cycles          14 cycles
Latency behind 63-option frames     at most 14 cycles  12 cycles
Line rate, bunched option headers   63.3%              83.8% (5 beats)
Setup, SS                           +38.3 ps           +45.0 ps
Hold, FF                            +9.8 ps            +10.8 ps
Clock-pin slew, TT                  40.8 ps            35.6 ps
core_clk insertion delay, SS        327.8 ps           331.7 ps
core_clk insertion delay, SS, mean  300.6 ps           298.4 ps
cfg_clk balance to core_clk         9.3 ps at most     12.8 ps at most
Port registers from clock mean      22.1 ps at most    28.5 ps at most
SRAM clock pins ahead of registers  52.9 to 106.9 ps   36.9 to 114.6 ps
Global-route overflow before DR     0                  10 (one track each)
Standard cells                      66,952             69,262
Utilization, placed                 56.1%              56.8%
Scan chains                         16 of 998-999      16 of 1,002-1,003
SLVT share of cells                 19.3%              21.8%
Static IR drop at 1.25x virus       2.04%              1.54%
Coverage, branches                  99.5%              99.3%
Power-virus power at TT             97.6 mW            98.1 mW
=================================== ================== ==================

The first-beat latency rose by a cycle with the exact header count and
stays within 14 cycles. The port-register distance, the cfg_clk balance and
the SRAM clock lead moved with the new tree and stand within their limits,
except the descriptor queue's first bank, whose lead of 36.9 ps is below the
plan's 50 ps and whose inputs' hold the repair covers. The overflow before
detailed routing moved from 0 to 10 edges with the legalization of run r29's
fix, and the README lists it as a miss.

5. What was not run
===================

* The bench sweep ran on the RTL only, as always. The netlists are
  simulated by the sign-off's gate-level check, with the twelve runs of the
  sign-off bench.
* Overflow before detailed routing is the flow's own figure. No placement
  draw other than those of run r29 was made on this commit.
