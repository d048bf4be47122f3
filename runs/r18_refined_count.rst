..
   ----------------------------------------------------------------------------
   r18_refined_count.rst   Owed count past the scout's reach
   ----------------------------------------------------------------------------

=============================================
Run r18: Owed Count past the Scout's Reach
=============================================

The reading of run r17's change showed streams within two options per 64
bytes of option area losing line rate (review item H1). A 5-beat frame with
two 24-word options, each followed by a 2-beat frame, took 140 beats in 159
cycles. Every word past the scout's reach at word 46 was owed as one option,
and every beat of the option area still to come as two, while the real walk
owed one cycle. The bench's new rate phase in the spacing run failed the same
way with seeds 24 and 31, one cycle in 201.

1. Change
=========

The count was refined in the walker's hold alone (commits b5af17f to
0718626, merged as 26b3dc5). A registered copy of the previous beat's next
offsets, 112 flops behind one clock gate, lets the scout hop from any header
of the beat on the bus or of the one before, so it keeps up with two headers
a beat over the whole option area. A header that lies in the previous beat
is owed as one option, and the count goes on from its next offset. The beats
still to come are counted from the beat of that next known header, and none
once it is past the option end. The count is never higher than run r17's.
A second look-ahead header cleared one more stream but missed the clock in
synthesis by 98 ps or more and was taken back. Synthesis gave 66,964 cells,
793 more than run r17, and met the clock with 0.2 ps in its own estimate.

The following table gives line rate before and after on streams within the
stated density, from the simulator with 24 seeds each in a copy of the bench
and from the sweep.

==================================================== ========== ==========
Stream                                               Run r17    Run r18
==================================================== ========== ==========
5-beat frames, two 24-word options, 2-beat frames    88.1%      100%
6-beat frames, seven 9-word options, 2-beat frames   83.3%      100%
Mixed 1 to 6 beats, 8-word options                   93.9%      100%
Mixed 1 to 6 beats, pairs of 1- and 15-word options  95.2%      99.98%
Spacing run, seeds 1 to 40                           38 of 40   40 of 40
==================================================== ========== ==========

The sweep over seeds 1 to 40 passed all 480 runs of the sign-off bench.
The dense_tail run failed with every seed at 16 cycles, as before.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
26b3dc5, with eight layout threads and eight sign-off jobs, in 57 minutes 18
seconds. The sign-off command ended with ``SIGNOFF PASS``, and the clock
report, the floorplan check, the scan shift through all sixteen chains and
the four-state reset check passed. The bench sweep failed on the dense_tail
run alone, so ``make`` exited 2.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  clocks       16 of 16 items passed, 2738 s
   SIGNOFF PASS geneve_decap: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   bench_seeds: test_dense_tail failed with 32 of 32 seeds
   bench_seeds: FAIL (384 of 416 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

The following table compares the run with run r15, the last on the frozen
RTL, and with run r17.

=================================== ============== ============== ============== ===============
Figure                              Run r15        Run r17        Run r18        Source
=================================== ============== ============== ============== ===============
Synthesized cells                   64,106         66,171         66,952         sign-off
core_clk insertion at SS, mean      294.7 ps       \-             304.7 ps       clock report
core_clk insertion at SS, largest   316.2 ps       344.5 ps       319.0 ps       clock report
cfg_clk balance at SS, TT, FF       1.4, 2.8,      -13.1, -17.0,  -4.1, -5.4,    clock report
                                    1.7 ps         -20.5 ps       -6.9 ps
Port registers from the mean        14.3 ps        26.3 ps        14.6 ps        clock report
SRAM clock pins ahead of registers  52.7 ps        57.1 ps        38.0 ps        clock report
Clock-pin slew at TT, sign-off      \-             69.6 ps        57.1 ps        sign-off
Hold buffers                        6,268          \-             6,132          clock report
Overflow after the first route      0              1              12             router
Overflow before detailed routing    0              8              8              router
Detailed-route violations           0              0              0              router
Setup slack, ``func``, SS           +29.3 ps       +18.1 ps       +36.9 ps       sign-off
Hold slack, ``func``, FF            +9.9 ps        +7.1 ps        +9.0 ps        sign-off
Utilization, routed                 56.9%          57.8%          57.7%          sign-off
SLVT share of cells                 13.5%          \-             19.8%          floorplan check
Static drop, VDD                    7.36 mV        \-             9.52 mV        sign-off
Static drop, VSS                    7.25 mV        9.34 mV        13.8 mV        sign-off
Power on the workload, TT           95.8 mW        96.8 mW        96.8 mW        sign-off
=================================== ============== ============== ============== ===============

The worst setup path now ends at ``walk_hold``, from the scout's position
register. The worst hold path runs along a scan chain, from an option window
word into the scan input of one of the walker's shift-select registers. At 1.25 times the workload's power the
drops are 1.70% on VDD and 2.47% on VSS, against the specification's 3%. Both
worst pins lie at one spot, a clock leaf buffer and two SRAM clock taps at
(74.6, 153.9) um, at the east end of a row beside its end cap. Power and
drop are estimates, since the SRAM views are typical only.

.. image:: images/r18_ir_vdd.png
   :width: 240
   :alt: Static drop map of VDD in run r18

.. image:: images/r18_ir_vss.png
   :width: 240
   :alt: Static drop map of VSS in run r18

3. What stays open
==================

* The dense_tail run fails with every seed: a frame with eight options
  directly behind a frame whose last beats carry many one-word options leaves
  after 16 cycles (review items H2 and H6). It stands in ``signoff/pending``
  under ``bench_seeds``.
* The global router leaves 8 tracks over on 8 gcell edges before detailed
  routing, seven of them 1 to 2 um east of the strip that holds the skid
  column's pin edge to half density (x 124 to 127 um, y 146 to 165 um), where
  run r15 left none.
  Detailed routing clears them. The row ``global_route_overflow`` stands in
  ``signoff/pending``.
* The mean insertion delay of ``core_clk`` is 304.7 ps against the 300 ps
  target, under the 350 ps limit.
* The drop hot spot at the clock leaf buffer is the first candidate for a
  hot-spot change. No hot-spot change has been made.
* Mutants 14, 18 and 105 survive, within the bars, as in run r15. The
  line-rate loss with bunched options and two table commands eight cycles
  apart (review items H7 and H8) are not in the testbench.
