..
   ----------------------------------------------------------------------------
   r11_window_bench.rst   Function checks with the window-reuse bench run
   ----------------------------------------------------------------------------

==============================================
Run r11: Function Checks with the Windows Run
==============================================

Run r10 left mutants 14, 18 and 105 surviving. A twelfth bench run,
``windows`` (commit c1d948b), was written against mutants 105 and 18: frames
alternate between the two option windows, window 1 gets a short option at
header word 26, then a one-beat frame, then a walk to word 26 with a long
option, with 0 to 50% input gaps. The function checks were then run again on
the database of run r10 with
``signoff run signoff/geneve_decap.toml --only design,bench,coverage,mutants,gatesim --record``.

1. Result
=========

The following table gives the result of each check.

=========== ======== ===========================================================
Check       Result   Figure or note
=========== ======== ===========================================================
design      pass     14 of 14 items
bench       pass     12 runs, 16 of 16 items
coverage    pass     99.5% of lines, 99.4% of branches
gatesim     pass     24 of 24 items, synthesized and final netlists
mutants     pass     28 of 30 and 19 of 20 caught; survivors 14, 18 and 105
=========== ======== ===========================================================

The recorded figures did not change. The new run passes on the RTL and
catches none of the three survivors. On hand-mutated copies of the RTL, with
counters added to the bench, the condition of mutant 105 held 930 times in
the windows run but a walk never reached word 26 of window 1 during a one-beat
frame, and no walk or lane read of window 1 fell in the half cycle that
mutant 18 changes. Mutant 14 needs 2^21 bypassed frames, over 4 million
cycles, against the bench's budget of 40 seconds. These arguments rest on
simulation and reading, not on a proof.
