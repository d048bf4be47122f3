..
   ----------------------------------------------------------------------------
   r40_skid_drain.rst   Skid drain and frame-start spacing at the port
   ----------------------------------------------------------------------------

=========================================================
Run r40: Skid Drain and Frame-start Spacing at the Port
=========================================================

Run r40 mends two causes of output lag that release 1.3's lag hold did not
see, with RTL changes judged by the testbench in the simulator over seeds 1
to 32. The testbench gained the lag_backlog run and a further fixed case in
lag_exempt first, and both were seen to fail with every seed on release
1.3's RTL (commit 0dea407) before the mend. The design of run r40 is commit
60cacf4, which run r41 lays out.

1. Faults
=========

The skid buffer read a half only in a cycle in which no beat was written to
that half. Beats that arrive every other cycle, as one-beat frames two cycles
apart do, alternate halves, and a read in each cycle without a write leaves
an even count of stored beats, so the next write took the half that the read
wanted. Every write then blocked the read, and the buffer gave beats no
faster than the input's rate, so a backlog was never worked off. The lag
hold's sum of owed beats and walk cycles assumed that they drain at about one
a cycle. Two cases show the fault, each from idle with both sinks ready:

* lag_backlog, first case. A 4-beat frame with six headers in its second
  beat, a 5-beat non-tunnel frame, three one-beat frames two cycles apart, a
  6-beat and a 3-beat frame, a 5-beat non-tunnel frame, three one-beat
  frames and a 6-beat frame. The non-tunnel frames left one beat every other
  cycle while the one-beat frames arrived, and the last three frames left
  after 15 cycles, while the sum stayed between 6 and 10.
* lag_exempt, fourth fixed case. A frame with eleven one-word headers in its
  third beat, an exempt 5-beat frame, then a 3-beat IPv6 frame without
  options, which left after 15 cycles.

A second cause showed once the first was mended. A frame start offered one
cycle after a one-beat frame was accepted at once and waited in the input
register for the start spacing, and each start behind it waited longer. In
lag_backlog seeds 12 and 32, a frame of seven options behind one-beat frames
offered back to back was accepted three cycles before it reached the bus and
left after 15 cycles.

2. Changes
==========

* ``skid_buffer``: a read takes its half ahead of an arriving beat, which
  waits one cycle in a 512-bit register and is written in the next cycle, to
  the half that the next arriving beat does not use (commit 2ba8fbb). The
  choice reads only the stored count and the waiting beat, to keep the pass
  over and the window room off the SRAM addresses.
* ``stream_input``: no frame start is taken in the cycle after a one-beat
  frame, so ``s_axis_tready`` is low for that cycle (commit 60cacf4).

The lag hold and its limits are unchanged.

3. Results
==========

The following table compares the RTL of release 1.3 with each step of run
r40, with the testbench of commit b1d30f8.

================================ ================ ================ ================
Figure, over seeds 1 to 32       Release 1.3 RTL  Skid change      Both changes
================================ ================ ================ ================
lag_backlog, seeds passing       0 of 32          30 of 32         32 of 32
lag_backlog latency, worst       15 to 20         14, 15 (two      12 to 14
                                                  seeds)
lag_backlog late groups, total   218              2                0
lag_exempt, seeds passing        0 of 32          32 of 32         32 of 32
lag_exempt latency, worst        15               13, 14 (two      13, 14 (two
                                                  seeds)           seeds)
lag_exempt late frames, total    36               0                0
================================ ================ ================ ================

The first case of lag_backlog gives latencies 10 9 12 12 13 13 14 13 14 15
15 15 on release 1.3 and 10 8 8 8 8 9 10 9 8 8 8 9 with both changes. The
fourth case of lag_exempt gives 13, 13, 15 and 12 on release 1.3 and 13, 12,
12 and 10 with the skid change.

With both changes the bench sweep passes 576 of 640 runs: the twelve runs of
the sign-off bench and the eight extra runs pass with every seed, apart from
bunched (83.8% of line rate in 5-beat frames, item H7) and dense_follow (17
cycles, limit 16), which fail with every seed as on release 1.3. lag_stream
keeps 99.92% of line rate with 4 held cycles for 189 VNI reads (seed 1), the
workload run 100%, and the spacing run's one-beat groups 100%. The worst
latency of an exempt frame in the dense runs is 30 cycles (31 on release
1.3).

dense_follow is not mended. Its follower is accepted three cycles after the
first beat of the frame ahead, whose second beat carries 13 headers. The
input hold for that start is set in the cycle before the acceptance, when
that second beat is still at the port, so no hold built from the beats
inside the block can see it. The follower then waits for the 17 options
ahead at two a cycle. Five of the run's 29 cases leave after more than 14
cycles with every seed (``dense_follow_over_14``).

The skid change added 520 flops (the waiting register and its address) and
2,455 standard cells after synthesis of commit 2ba8fbb (72,294 against 69,839).
