..
   ----------------------------------------------------------------------------
   r36_lag_hold.rst   Lag hold, output frame starts and skid staging
   ----------------------------------------------------------------------------

===================================================
Run r36: Lag Hold, Output Starts and Skid Staging
===================================================

Run r36 mends three faults of release 1.1's stream behaviour with RTL
changes and judges them with the testbench in the simulator, over seeds 1 to
32 (``make seeds``). The testbench gained the tests first, and each was seen
to fail on release 1.1's RTL (commit e83dea1) before the mend. The design of
run r36 is commit 80c9c25, which the release run r37 lays out.

1. Faults
=========

The following table gives each fault as the new tests show it on release
1.1's RTL with seed 1.

=================================== ============================= ===================
Test                                Release 1.1 (e83dea1)         Rule
=================================== ============================= ===================
overload, frames behind long walks  up to 39 cycles, 45 errors    14 cycles
spacing, plain and one-beat-inner   80.27% of line rate, 66       100%, 14 cycles
tunnel frames alternating           cycles
spacing, one-beat frame and two     100%, 44 cycles               100%, 14 cycles
tunnel frames repeated
dense_tail, the frame after an      15 cycles, 7 errors           14 cycles
exempt frame
=================================== ============================= ===================

Frames behind a long walk. The walk hold counted only the walk cycles still
owed at the next frame start. A frame of 63 options left about 30 cycles
behind its input, its walk was paid by the time the next frame started, and
every frame behind it inherited that lag.

One-beat output frames. The output stage kept first beats two cycles apart.
A tunnel frame whose header fills its first beat loses that beat in the
realigner and leaves in one cycle fewer than it arrived in, so its successor's
first beat came one cycle after its own and waited. While it waited, the
realigner was stalled with that frame's second beat and could not spend its
own header-drop cycle, so the pair cost five cycles for four beats.

2. Changes
==========

* ``stream_output`` starts a frame as soon as its descriptor is loaded,
  without the two-cycle spacing (commit 2d1afa8).
* ``frame_control`` counts the beats on the bus that the realigner has not
  used and the skid buffer has not dropped, and ``lag_hold`` stops a frame
  start while their sum with the walker's owed walk cycles exceeds seven. It
  is armed by a frame of more than eight options, from its ninth option until
  the realigner has taken it, or by a walk owing more than six cycles, and it
  stays armed until the sum is back within the limit (commits 9d13673 and
  80c9c25).

The hold was first applied at every frame start, and a staging register in
the skid buffer, which let reads go ahead of writes, was tried for a steadier
drain. The following table gives the forms that were tried, over the overload
and spacing runs.

========================================== ===================== ========================
Form of the hold                           Overload, seeds fail  Spacing, seeds fail
========================================== ===================== ========================
sum > 9 at every start, no staging         3 of 8 (15 cycles)    0 of 8 (at 8: 8 of 8,
(commit 2d1afa8)                                                 down to 99.4%)
sum > 9 at every start, staging            5 of 32 (15 cycles)   10 of 32 (99.71% to
(commit f7e6b2b)                                                 98.5% of line rate)
split by verdict, > 12, staging            6 of 12 (15 cycles)   1 of 12 (15 cycles)
(commit e526d6c)
sum > 8, armed by long walks, staging      0 of 32               3 of 32 (15 to 21
(commit 9d13673)                                                 cycles, 100% rate)
sum > 7, armed by long walks, no staging   0 of 32               0 of 32
(commit 80c9c25)
========================================== ===================== ========================

The sum misjudges the drain by a cycle or two either way, because the
realigner's window refills one beat a cycle and a read of a half that is
being written waits. Applied at every start it held streams within the
rates. Armed by long walks alone, it never holds a stream within the rates
in the bench's runs. The staging register took 520 flops, which lengthened
the scan chains to 1,038 and 1,039 flops, over the 1,024 that the locked scan
shift testbench takes, so the first sign-off of run r37 failed its scan shift
and fault checks; without it the armed hold does better, and it was taken
out.

3. Results
==========

The following table compares release 1.1's RTL with run r36's, seed 1.

===================================== ==================== ====================
Figure (seed 1)                       Release 1.1 RTL      Run r36 RTL
===================================== ==================== ====================
long_walk_latency_cycles (overload)   39                   11
rate_plain_tunnel_pct (spacing)       80.27                100.00
rate_plain_tunnel_latency_cycles      66                   9
rate_one_beat_groups_latency_cycles   44                   9
rate_mix latency cycles (spacing)     12, 11               11, 11
dense_latency_cycles (dense_tail)     30, 7 errors         30, within bound
workload line_rate_pct                100.00               100.00
first_beat_latency_cycles (latency)   14                   14
===================================== ==================== ====================

Over seeds 1 to 32, 463 of 512 runs pass (``make seeds``). bunched fails
with every seed at 83.8% of line rate, as before. dense_tail fails with 17
seeds: the frame right after a frame that is exempt behind dense beats
leaves after 15 cycles, because the dense walk reaches the hold's estimate
late. Every run of the sign-off bench, dense_ahead and table_burst pass with
every seed. This is listed in ``signoff/pending``.

The bound for a frame behind a dense beat was 16 cycles in release 1.1's
documents, a figure of one run. The dense runs now sweep every count of 3 to
16 headers in one, two or three dense beats ahead, and check each exempt
frame against 14 cycles plus half a cycle for each header beyond two in
those beats, rounded up, at most 35. The worst figure over seeds 1 to 32 is
30 cycles, behind three dense beats of 47 or 48 headers (bound 35). A frame
right after each exempt frame must leave within 14 cycles. On release 1.1's
RTL that frame inherited the lag and failed with 15 cycles in every seed
tried; with run r36's RTL it does so in 17 of 32 seeds.

Not run here: the netlist simulations, mutants and coverage, which the
sign-off of run r37 runs.
