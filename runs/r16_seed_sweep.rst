..
   ----------------------------------------------------------------------------
   r16_seed_sweep.rst   Bench runs over many seeds on the frozen RTL
   ----------------------------------------------------------------------------

=============================================
Run r16: Bench Runs over Many Seeds
=============================================

Every bench run draws its stimulus from ``+seed``, which the sign-off
configuration leaves at 1. The twelve runs were repeated on the RTL of commit
d2e58c0 (RTL freeze) with seeds 1 to 32, first with the sign-off command's
Verilator build of the bench (seeds 2 to 9), then in the simulator (seeds 1
to 32). ``scripts/bench_seeds.sh`` now repeats this for seeds 1 to 16 from
``make seeds`` and ``make signoff`` (commit ec91959).

1. Result
=========

Ten of the twelve runs pass with every seed. Two fail with about one seed in
three, in both simulators. The following table gives the runs that fail.

============ ============ ============ ======================================
Run          Seeds 1-16   Seeds 1-32   First error
============ ============ ============ ======================================
workload     7 fail       10 fail      one cycle in 2801 to 2803 not ready
overload     6 fail       10 fail      a frame with 3 to 6 options leaves
                                       after 15 or 16 cycles
all others   0 fail       0 fail       \-
============ ============ ============ ======================================

Seeds draw differently in the two simulators, so the failing seeds differ
between them, but the errors are the same. Verilator's build failed the
workload with seeds 2, 3 and 6 and the overload with seed 7 of seeds 2 to 9. Some lines from the
simulator's sweep:

.. code-block:: text

   FAIL test_overload seed 16 ... frame 12 (tunnel, ... S=210 options=5 ...) latency 16 cycles
   FAIL test_overload seed 7 ... frame 154 (tunnel, ... S=146 options=6 ...) latency 15 cycles
   FAIL test_workload seed 13 ... line rate: 2800 beats accepted in 2803 offered cycles
   bench_seeds: FAIL (179 of 192 runs passed, seeds 1 to 16, summary build/seeds/summary.txt)

2. Diagnosis
============

Both misses come from the input hold of design review item R6, which stops a
frame start while the walk owed by the two option windows, bounded by half
their unwalked option words, is over 8 cycles.

The workload sends 2-beat frames with four options in 16 to 76 bytes of option
area. A frame with 17 option words reads as 9 owed cycles while its walk
takes 2, so the hold rises for one cycle at a frame start. This meets the
requirement's line rate, which is owed only up to two options per 64 bytes of
option area, but misses the specification's own promise of line rate at two
options per beat of frame length (Geneve Decapsulation Engine Interface,
section 3.6).

In the overload run the hold releases once the owed walk of a 63-option frame
falls to 8 cycles. Short frames then arrive at line rate and are closed at the
same rate, so the rest of the backlog stays and adds to every later frame. In
the Verilator run with seed 7 the frames behind three 63-option frames left
after 14, 13, 11, 11, 11, 12, 12, 13, 12, 13 and 15 cycles, while the
single_frames run, with idle after each frame, measures at most 10. The last one had six options, so it misses the
requirement's 14 cycles for up to eight options.

3. Outcome
==========

The sweep stands in ``signoff/pending`` as ``bench_seeds``, and the design is
not signed off while it fails. The sign-off bench keeps seed 1, on which all
twelve runs pass, because the sign-off command's mutant and gate-level checks
need every run to pass. A fix needs a hold that knows the owed walk exactly,
or one that also counts the backlog behind the walk, and it changes the
frozen RTL with this run as its reason.
