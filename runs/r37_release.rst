..
   ----------------------------------------------------------------------------
   r37_release.rst   Release run of geneve_decap 1.2
   ----------------------------------------------------------------------------

====================
Run r37: Release Run
====================

Run r37 is the release run of ``geneve_decap`` 1.2. It was made from a clean
clone of commit 80c9c25 with a copy of the locked limits and the locked
testbench beside it: ``make signoff SIGNOFF_FLAGS=--record``, timed. The
release carries the RTL of run r36, the bump plan of the integration notes
and the sign-off's power window over the workload run's traffic.

1. First attempt
================

A first clone, of commit 7df9231, still carried a 520-flop staging register
in the skid buffer. Its ``make signoff`` gave ``SIGNOFF FAIL`` with 28
checks passed and one failed, after 1 hour 40 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2509 s
   PASS  exceptions   3 of 3 items passed, 4168 s
   ERROR faults       4 of 5 items passed, 485 s
         error stuck_scan_enable: the command fails without the fault:
         make[1]: *** [Makefile:213: check-scan] Error 1
   SIGNOFF FAIL geneve_decap (not signed off): 28 passed; failed: faults

The scan chains had grown to 1,038 and 1,039 flops (16,618 scan flops), and
the locked scan shift testbench takes at most 1,024 a chain, so the project's
scan shift check failed, and with it the sign-off's fault check, which runs
that check without a fault first. Its other figures were power 118.6 mW over
the traffic, setup +9.2 ps, hold +10.7 ps, and a drop of 10.9 mV on VDD and
10.2 mV on VSS. The staging register was taken out (run r36) and the release
was built again from commit 80c9c25.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 80c9c25
started at 20:04 on this machine (one Intel Xeon at 2.6 GHz with 15 cores and
47 GB), with a CI run from a second clean clone beside it for its first 23
minutes. The layout took about 20 minutes. The sign-off command's checks that
had ended when this record was written passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 801 s
   PASS  slack        36 of 36 items passed, 1486 s
   PASS  power        4 of 4 items passed, 1630 s
   PASS  gatesim      24 of 24 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  routing      6 of 6 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  mutants      2 of 2 items passed, 2622 s

The mutant check caught 27 of 30 in the full draw and 19 of 20 in control
logic; the survivors are 9, 14 and 18, and 105 in control logic, as in run
r34 (mutant 9, proved equivalent by ``make prove-mutant9``, counts as a
survivor when the sign-off's own proof is cut off). The timing audit
(exceptions, constrained, clocks, SDC), the fault check and the project's checks after the sign-off command were still
running when the session's time ran out, so their verdicts on this commit
are not recorded here, and neither is ``runs/signoff.csv``, which the run
writes at its end; the file in the repository is still release 1.1's. In
the first attempt on commit 7df9231 these checks passed, the fault check
apart, with the same RTL but for the staging register.

The following table gives the figures read from the run's own reports,
since its report.json is written only when the run ends. Power is the sum of
``power/instances.tsv`` and the 23.0 mW of SRAM access power that the limits
add, the sum that gave the first attempt's recorded 118.6 mW exactly. Slack
is the worst of ``timing/func/SS/setup.rpt`` and ``FF/hold.rpt``. The drop is
``ir/VDD.log`` and ``VSS.log``. The clock and floorplan figures are the
project's ``make check-clocks`` and ``make check-floorplan`` on the same
build.

=============================== ============== ==============
Figure                          Run r34 (1.1)  Run r37 (1.2)
=============================== ============== ==============
Power at TT                     77.37 mW       112.71 mW
Power window                    whole run      traffic span
Setup slack, SS                 +47.8 ps       +33.7 ps
Hold slack, FF                  +10.5 ps       +10.4 ps
Static drop, VDD                7.55 mV        10.27 mV
Static drop, VSS                5.76 mV        9.84 mV
Worst rail at 1.25x power       1.35%          1.83%
Bumps, per rail                 12             10
Cells after synthesis           69,217         69,417
Cells, routed block             \-             86,925
SLVT share of cells             21.6%          21.4%
Utilization, routed             58.4%          58.2%
Scan chains                     1,002-1,003    1,006-1,007
core_clk insertion, largest     333.8 ps       345.4 ps
core_clk insertion, mean        310.8 ps       310.9 ps
cfg_clk balance, largest        11.0 ps        14.3 ps
Port registers from the mean    18.7 ps        33.7 ps
SRAM clock lead, least          31.0 ps        34.7 ps
Hold cells (holdN)              6,884          5,252
=============================== ============== ==============

The project's clock report fails one item: a register of the option
walker's input stage (window 1, word 12) lies 33.7 ps from the ``core_clk``
mean at SS, over its 30 ps limit for port registers (28.5 ps at TT, 25.3 ps
at FF). The power rose because it is now taken over the traffic span; the
drop rose with it and with the bump plan of 20 bumps. The worst VDD pin is
again the ``core_clk`` leaf buffer west of the skid column (74.6, 118.5 um),
and the worst VSS pin the clock pin of VNI bank 0 in the north-west corner.


3. Not run
==========

``signoff run --release`` was not run on this build: the whole sign-off took
longer than in run r34 (its timing audit alone 69 minutes in the first attempt), and the session's
time ran out before the release bars could be judged. The README says which
release figures rest on which run.
