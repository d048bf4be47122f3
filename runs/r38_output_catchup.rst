..
   ----------------------------------------------------------------------------
   r38_output_catchup.rst   Output catch-up and lag hold on every start
   ----------------------------------------------------------------------------

=====================================================
Run r38: Output Catch-up and Lag Hold on Every Start
=====================================================

Run r38 mends two faults of release 1.2's stream behaviour with RTL changes
and judges them with the testbench in the simulator, over seeds 1 to 32. The
testbench gained three runs first (lag_exempt, lag_stream, dense_follow), and
each was seen to fail with every seed on release 1.2's RTL (commit 80c9c25)
before the mend. The design of run r38 is commit 1f8303c, which the release
run r39 lays out.

1. Faults
=========

Frames inherited output lag that the input hold did not see. The path from
the skid buffer through the realigner moves at most one beat a cycle, the
input's own rate, and it spends cycles without output on the header beats
that it drops, on filling its window for a shifted first beat, and on every
beat of a dropped frame. Once the output was behind, after a late verdict, a
table command's cycle or a dropped frame, a stream at full rate never let it
catch up, so each frame behind inherited the lag and added its own. Release
1.2's lag hold counted that lag but acted only after long walks.

Two cases show it. A 5-beat frame of three options right behind a 6-beat
frame that is exempt under interface 3.7 left after 15 cycles (lag_exempt),
and streams within the rates with VNI table reads and dropped frames left
frames after 15 or 16 cycles (lag_stream). The frame of eight options behind
a beat of 13 one-word option headers (dense_follow) left after 17 cycles.

2. Changes
==========

* ``skid_buffer`` passes over stored beats that the realigner would only
  drop, in a cycle without a read: up to four beats a cycle of a frame whose
  verdict is a drop, and the first and second beats of a frame whose strip
  is known where they lie before the strip. A frame's last beat is always
  read. ``frame_control`` tracks the frame of the buffer's next beat by the
  last beats that leave it and gives that frame's strip and verdict, and each
  beat carries its position in its frame into the realigner's window (commit
  57bc14b). The realigner's second header drop now checks the second beat's
  own position, since a passed-over beat can stand between them.
* ``lag_hold`` acts on every frame start while the owed beats and walk
  cycles exceed ten, and at seven after a long walk as before (commits
  88cbd25 and 1f8303c).

The first form of the passing over dropped payload beats. The realigner took
any second beat after a header beat for a second header beat, and a 3-bit
beat position wrapped from 7 to 0 in a long frame. Both showed as wrong
bytes in the spacing, overload and table_burst runs and were mended before
the commit. The following table gives the limits of the hold that were tried
with the passing over, over the bench's runs with seeds 1 to 16 and the
sign-off bench (Verilator, seed 1).

=========================================== ================================
Form of the hold                            Result
=========================================== ================================
none beyond release 1.2's (passing over     every run passes, lag_exempt 13
alone)                                      cycles
sum > 8 at every start                      spacing loses up to 0.6% of line
                                            rate
sum > 9 at every start                      overload seed 7 at 15 cycles
sum > 10 at every start                     overload seed 1 at 15 cycles
sum > 9, and > 7 after long walks           sign-off bench's spacing run
                                            loses one input cycle in 201
sum > 10, and > 7 after long walks          every run passes
(commit 1f8303c)
=========================================== ================================

The passing over mends the cases above by itself. The hold on every start
covers lag of any cause that the passing over does not work off, at a limit
that no stream within the rates reaches in the bench.

3. Results
==========

The following table compares release 1.2's RTL with run r38's over seeds 1
to 32, with the testbench of commit 2f5d0fe.

=================================== ===================== =====================
Figure, worst over seeds 1 to 32    Release 1.2 RTL       Run r38 RTL
=================================== ===================== =====================
lag_exempt latency, frames not      15 and 16, fails      13 and 14 (two
exempt                              every seed            seeds), passes
lag_exempt late frames              137                   0
lag_stream latency                  15 and 16, fails      13 and 14 (six
                                    every seed            seeds), passes
lag_stream late draws of 63         38                    0
lag_stream held input cycles        9 (99.81% of line     10 (99.80%), within
                                    rate)                 one a VNI read
dense_follow latency                17                    17, fails (limit
                                                          16)
=================================== ===================== =====================

On the run r38 RTL the twelve runs of the sign-off bench, dense_tail,
dense_ahead, table_burst, lag_exempt and lag_stream pass with seeds 1 to 32.
The frame right after each exempt frame in dense_tail, which left after 15
cycles with 17 seeds in release 1.2, now meets 14 with every seed. bunched
still keeps 83.8% of line rate with every seed (item H7).

dense_follow fails with every seed. Its follower is walked after the 17
options of the frame ahead, two a cycle, and the input hold, decided two
cycles ahead of a frame start from the header counts of the beats already on
the bus, cannot see the dense beat in time to hold the follower. The 28
variants of the run (3 to 16 headers in the dense beat ahead, followers of 1
to 8 options) leave after 9 to 16 cycles, within 14 cycles plus half a cycle
for each header beyond two. Only a hold that sees a beat's headers one or two
cycles earlier, on the path from the input register to ``s_axis_tready``,
would mend it, and that path was not built. The shortfall is stated in
interface 3.7 and listed in ``signoff/pending``.

The change added 10 flops (16,108 scan flops, chains of 1,006 and 1,007)
and 422 standard cells after synthesis (69,839 against 69,417).
