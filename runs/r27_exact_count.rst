..
   ----------------------------------------------------------------------------
   r27_exact_count.rst   Exact header count in the input hold
   ----------------------------------------------------------------------------

==============================================
Run r27: Exact Header Count in the Input Hold
==============================================

The bunched run sends frames whose option headers are bunched at the start
of the option area. Its 5-beat frames, with seven options, kept 63.3% of line
rate and its 6-beat frames 86.1%, although the walk needs 4 cycles in 5. The
loss lay in the input hold's count, not in the walker or the table lanes. The
scout followed two headers a cycle, and every word that had arrived past it
was owed as one option, so a bunch of short options was owed once per word
while the scout crossed it. Runs r17 and r18 refined that count, and a second
look-ahead header missed the clock in synthesis.

1. Change
=========

The hold now counts the option headers of every beat exactly (commits
f573174 to 0853a4a, merged as 1631431). While a beat is on the bus, each of
its sixteen words is taken as a header, and its next offset is followed
through the beat by doubling the links four times. Each word gets the number
of headers from it to the beat's end or the option end, and the first header
past them. The links are one-hot, so each doubling step is one level of
AND-OR selects, and each step sets one bit of the count instead of adding.
The table is registered with the previous beat in place of its next offsets.
The scout steps one whole beat a cycle through these tables, and a window
owes the headers that the scout has counted and the walk has not taken, the
scout's step of the cycle, and two for each beat still to come. No arrived
word is owed as an option. The parser passes the option area's length in
words, so that the second beat's option-end compare needs no adder. The
safety argument of the specification's section 5, the hold limits and the
walk are unchanged.

2. Bench
========

``make seeds`` ran every sign-off bench run and the runs beside it with
seeds 1 to 32, before and after. The following table gives the figures of
the runs outside the sign-off bench.

===================================== ============ ============
Figure                                Before       After
===================================== ============ ============
bunched, 5-beat frames, line rate     63.3%        83.8%
bunched, 6-beat frames, line rate     86.1%        100%
bunched, latency                      10 cycles    10 cycles
dense_tail, latency                   16 cycles    16 cycles
dense_ahead, latency                  16 cycles    16 cycles
Runs passed of 512                    416          416
===================================== ============ ============

The thirteen runs that passed before pass with all 32 seeds, and bunched,
dense_tail and dense_ahead fail with all 32, as before. The 5-beat frames
still lose one cycle in six. At the frame start's decision, two cycles ahead,
three beats of the frame ahead are still to come and are owed two headers
each, six walk cycles where the hold allows five, although those beats carry
no headers. Only a hold that owes less for beats it has not seen would take
those frames at line rate, and that would break the latency bound behind
dense beats, which items H2 and H6 already miss. dense_tail now shows four
late frames per seed instead of three. The new one follows a 5-beat frame
with dense 2-word options and leaves after 15 cycles, where the old count
held its start for the words it had not read. Its headers lie in the beats
that the count cannot see, the stated exception of the Geneve
Decapsulation Engine Interface, section 3.7.

``make bench`` passed the design, bench, coverage and mutant checks. The
mutant check caught 27 of 30 (90%) against 28 of 30 before. A flipped bit in
the count of the third doubling step survived, because no sign-off bench run
needed the count to be exact. Branch coverage fell from 99.47% to 99.29%,
because no bench run now has a walk that overtakes the scout, whose count
is then held at zero.

3. Timing
=========

The following table gives synthesis and placement before and after. The
walker paths at placement were read with a timing query on the placed
database.

========================================== ================ ================
Figure                                     Before           After
========================================== ================ ================
Cells after synthesis                      66,952           69,262
Slack before repair, synthesis             -359.2 ps        -316.1 ps
Worst endpoint, synthesis                  scout_position   previous_exit
Worst slack at placement                   -19.1 ps         +13.7 ps
Worst path ending in the walker, placed    +23.4 ps         +25.8 ps
Table registers, placed                    \-               +30.1 ps
``walk_hold_unseen``, placed               \-               +32.3 ps
Utilization, placed                        56%              57%
========================================== ================ ================

Before repair, the worst synthesis path is now the doubling table's exit word
into its register, an unbuffered adder output with a fan-out of 17, which
placement buffers. The block's worst path at placement after the change,
from ``walked_window`` to the lane match words, is logic that the change
did not touch, so part of the gain is the spread of placement. The clock
tree, routing and sign-off of this netlist are in the release run.

4. What stays open
==================

* Item H7 stays open at 83.8% for 5-beat bunched frames, with its three
  attempts (runs r18 and r27, and the look-ahead header), and the interface
  states the exception.
* The surviving count mutant and the uncovered branch need bench tests.
