..
   ----------------------------------------------------------------------------
   r34_release.rst   Release run of geneve_decap 1.1
   ----------------------------------------------------------------------------

====================
Run r34: Release Run
====================

Run r34 is the release run of ``geneve_decap`` 1.1. It was made once, from
a clean clone of commit 8c34629 with a copy of the locked limits and the
locked testbench beside it: ``make signoff SIGNOFF_FLAGS=--record``, timed,
and then ``signoff run signoff/geneve_decap.toml --release`` on the same
build. The release carries the SRAM clock gates of run r32 and the hold
delay cells of run r33, and its layout equals that of run r33.

1. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` took 50 minutes 9 seconds on this
machine (one Intel Xeon at 2.6 GHz with 15 cores and 47 GB, with nothing
else running). The layout and the hand-off views took 10 minutes, the
sign-off command 37 minutes 29 seconds, and the project's checks after it
2 minutes 39 seconds. The sign-off command passed 29 checks, the lock among
them, and gave ``SIGNOFF PASS``. The record check had nothing to compare,
since the run wrote the figures; ``runs/signoff.csv`` is the file it wrote.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  power        4 of 4 items passed, 711 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  exceptions   3 of 3 items passed, 2010 s
   PASS  clocks       16 of 16 items passed, 2015 s
   PASS  sdc          21 of 21 items passed, 2018 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 230 s
   N/A   record       40 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS geneve_decap: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

The timing audit, which the checks of exceptions, constraints, clocks and
SDC wait for, is the longest part. Its run for the ``func`` mode at SS took
27 minutes 38 seconds and the one for ``shift`` 26 minutes 2 seconds, side
by side, so it took 74% of the sign-off command's time and 55% of the whole
``make signoff``. Release 1.0's run r30 took 57 minutes 38 seconds, with
the same audit at 28 minutes 46 seconds, while placement draws shared the
machine for its first 20 minutes.

The following table gives the sign-off's main figures against release 1.0.

=============================== ============== ==============
Figure                          Run r30 (1.0)  Run r34 (1.1)
=============================== ============== ==============
Power, power virus at TT        98.06 mW       77.37 mW
Setup slack, SS                 +45.0 ps       +47.8 ps
Hold slack, FF                  +10.8 ps       +10.5 ps
Clock-pin slew, TT              35.6 ps        39.6 ps
Static drop, worst rail         8.63 mV        7.55 mV
Worst rail at 1.25x power       1.54%          1.35%
Die area                        46,722.5 um2   46,722.5 um2
Cells after synthesis           69,262         69,217
Cells placed                    89,455         88,709
Hold cells                      6,607          6,884
SLVT share of cells             21.8%          21.6%
Router violations               0              0
Mutants caught, all / control   28/30, 19/20   28/30, 19/20
Coverage, lines / branches      99.5%, 99.3%   99.5%, 99.3%
=============================== ============== ==============

The mutant survivors are 14, 18 and 105, as in release 1.0. Mutant 9 was
proved equivalent in 15.8 s of the sign-off's 33 s (section 5), and
mutant 16, an address bit of the descriptor queue's first bank, was set
aside as a change of an SRAM's pins alone. The lock check found none of
the nine locked files (the limits, the testbench's four files, the
reference model and the three SRAM models) missing or changed, and no
pending row outside the locked list.

2. Release bars
===============

``signoff run signoff/geneve_decap.toml --release -j 8`` ran next on the
same build and took 57 minutes 9 seconds. CI, from another clean clone,
and a tree-stage trial (run r35) shared the machine for about 25 minutes
of it, from its 15th minute on. It passed every check, the record check among them, which
compared the 42 figures of the run with the ``runs/signoff.csv`` that the
first run wrote.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  clocks       16 of 16 items passed, 3178 s
   PASS  faults       5 of 5 items passed, 239 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS geneve_decap: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Its figures equal those of the first run. Mutant 9's proof took 21.6 s and
25.0 s under that load, within the 33 s limit, and the full draw gave 28 of
30 again. The release bars judge the sign-off command's own checks, and the
one open row of ``signoff/pending`` is the bench sweep, a project check
outside them, so the verdict names no open item. The design is still not
signed off, because the bench sweep fails (section 3).

3. Project checks
=================

The project's checks ran on the same database after the sign-off command.

.. code-block:: text

   ok    insertion delay at SS 333.8 ps, at most 350.0
   ok    cfg_clk to core_clk at ss -11.0 ps, within 15.0
   ok    cfg_clk to core_clk at tt -8.0 ps, within 15.0
   ok    cfg_clk to core_clk at ff -8.4 ps, within 15.0
   ok    core_clk port registers at ss within 12.4 ps of the mean, limit 30.0
   ok    core_clk port registers at tt within 16.3 ps of the mean, limit 30.0
   ok    core_clk port registers at ff within 18.7 ps of the mean, limit 30.0
   ok    SRAM clock pins ahead of the register mean at SS by at least 31.0 ps (u_vni_lookup.u_bank0.u_macro)
   clock_report: all clock targets met at 6_final
   ok    SLVT cells 19187 of 88709 (21.6%, at most 35%)
   ok    16 chains of 1002 to 1003 flops, 16042 scan flops
   check_floorplan: all targets met in build/layout/6_final.def
   SCAN PASS  16 chains
   xcheck_reset: PASS
   bench_seeds: FAIL (416 of 512 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

The bench sweep failed dense_tail and dense_ahead (a frame after up to 16
cycles, limit 14) and bunched (83.8% of line rate in 5-beat frames) with
every seed, as in release 1.0 and as the pending row lists, so ``make``
exited with an error. The twelve runs of the sign-off bench and the
table_burst run passed with seeds 1 to 32. The router's global route left
one gcell edge one track over the adjusted capacity after its first repair
and none after the repairs before detailed routing, and detailed routing
ended with no violation.

4. Power
========

``make power-breakdown`` on this build gives the following split, against
the baseline of run r31.

=============================== ============== ==============
Group (mW)                      Run r30 (1.0)  Run r34 (1.1)
=============================== ============== ==============
SRAMs, Liberty views            41.10          21.37
SRAMs, access power (limits)    23.00          23.00
Registers                       13.59          13.50
Combinational logic             6.81           6.85
Repair and port buffers         6.57           6.45
Clock tree                      5.73           5.59
Hold cells                      1.22           0.47
Clock gates                     0.04           0.15
Total                           98.06          77.37
=============================== ============== ==============

The total is 21.1% below release 1.0, under the aim of 88.3 mW. The
SRAMs' Liberty power fell from 41.10 to 21.37 mW because their clock pins
now toggle only in cycles with an access, at 0.256 to 0.567 edges per
cycle (run r32). The hold cells fell by 0.75 mW (run r33). Leakage stays
1.84 mW, 1.55 mW of it the SRAMs', so the threshold swap that the job
listed as a cause to examine could gain at most 0.29 mW and was not made.
The largest group left in the standard cells is the 5,282 registers clocked
in every cycle, 8.82 mW, of which the output stage's 1,677 draw 2.87 mW and
1,126 of the walker's 2.15 mW.

``make hold-paths`` on this build counts the hold cells by kind of path at
FF, against release 1.0 (run r31).

===================================== ============== ==============
Kind of path                          Run r30 (1.0)  Run r34 (1.1)
===================================== ============== ==============
Input port to register                4,034          3,107
Scan link, two clock nets             1,559          1,821
Register to register, two clock nets  598            1,432
Scan link, one clock net              318            354
SRAM input                            90             163
Register to register, one clock net   8              5
Lockup latch                          0              2
Total                                 6,607          6,884
===================================== ============== ==============

The input-port chains are shorter with delay cells (2.70 cells on average
against 4.04). Paths between registers on two clock nets took more cells,
1,432 against 598, of which 807 of 809 endpoints meet hold without them at
FF on extracted wires. That points at the repair's aim of 12 ps on
estimated wires (run r31), which was not changed.

The SRAM saving comes from the idle cycles of the workload run, which
fills 2,800 of its 5,466 cycles with traffic. During the traffic every
SRAM is enabled in every cycle, so the power of back-to-back frames alone
is not lower than in release 1.0. The sign-off solves the drop at the
run's mean power, so the drop fell with it.

5. Findings on release 1.0
==========================

A clean-checkout ``make signoff`` of commit 106cde6, on a machine with
nothing else running, caught 27 of 30 mutants in the full draw, where run
r30 caught 28. Mutant 9 holds the term ``request_busy && !request_done`` of
``command_end`` in ``rtl/control_regs.sv`` at 1. Every bench run passes with
it, and the sign-off then tries to prove it equivalent with a model checker
held to 33 s of processor time. In run r30 that proof took 19.5 s and 18.9 s
(``mutants/proofs/spread9.log`` and ``spread9_strict.log``), so the mutant
was replaced. The proof has the same size in every run (8,740 flops, an
invariant of 171 clauses), and on this machine it took between 12.6 and
26.5 s of processor time in seven mutant checks, the most in a ``--release``
run at eight jobs with nothing else running, where the sign-off's own checks
run beside it. The model is read and reduced first, which adds about 4 s. A
proof cut off at the limit leaves the mutant a survivor, and the later
attempts on the same model did not finish in 120 s either, which gives
27 of 30. The load of run r30's placement draws cannot explain its proof,
since load only adds processor time, and the draws had ended 11 minutes
before the proof. The difference is therefore the time limit against the
proof's own spread, not a fault of the bench. The logs of the other
machine's run were not available here, so its cut-off is inferred from this
spread, not read from its log. In run r34 the proof took 15.8 s and 14.0 s,
and the figure was 28 of 30.

Mutant 9 changes no output. ``make prove-mutant9`` proves it with a model
checker on ``control_regs`` and ``table_access`` together, original against
mutant with every other input free and all 503 output bits compared, from a
start of zeros as the sign-off assumes, and it also proves from any state
after a reset that a table answer comes only while its command is open. A
cover shows that an answer is reachable, and a copy with the term held at 0
instead fails, as it must. The proof covers these two modules. That the
rest of the block passes nothing else into ``command_end`` is read from the
top-level wiring, not proved. No better test is needed for an equivalent
mutant.

Release 1.0's clean-checkout run took 2 hours 5 minutes, most of it in the
timing audit. Run r34 took 50 minutes 9 seconds on this machine with the
audit at 27 minutes 38 seconds, so the other machine's time is most likely
that of a slower machine or fewer cores for the audit, which runs one mode a
process. That machine was not measured here.

6. What was not run
===================

The power of the traffic cycles alone was not computed, since the sign-off
reports the mean over the whole workload run. The ``shift`` mode's hold
buffers were not classified (run r31). CI ran on commit d029fd4 and passed
in 14 minutes 47 seconds, beside the release bars, and on commit f4970b5 in
10 minutes 31 seconds with nothing else running. The commits after
8c34629 change only run records, documents, pictures, recorded figures
and tool notes.
