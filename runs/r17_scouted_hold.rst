..
   ----------------------------------------------------------------------------
   r17_scouted_hold.rst   Scouted input hold after RTL freeze
   ----------------------------------------------------------------------------

==========================================
Run r17: Scouted Input Hold after Freeze
==========================================

Run r16 found two failing bench runs on the frozen RTL: the overload run let
a frame with up to six options leave after 15 or 16 cycles, and the workload
lost one cycle in 2800. Both failures are the reason for this change to the
frozen RTL, as the README's RTL freeze requires.

1. Change
=========

The input hold's bound of half the unwalked option words was replaced by a
count of owed options (commits b6c51c1 to c559353, merged as 50dea00). Each
option window has a scout that follows the next offsets of its option headers
two a cycle from the header cycle, reading headers up to word 46. The count
owes the options that the scout has found and the walk has not taken, one
option for each arrived word past the scout, and two for each beat of the
option area still to come. Two registered holds replace the one limit of 8
cycles: ``walk_hold`` (the older window over 3 owed cycles, or both together
over 5) and ``walk_hold_unseen`` (both together over 3), which applies behind
a frame that the count has not yet seen. Synthesis gave 66,171 cells against
64,106.

The following table gives the bench sweep over seeds 1 to 32 in the
simulator, before and after.

============= ============ ============ ===================================
Run           RTL freeze   Run r17      Note
============= ============ ============ ===================================
overload      22 of 32     32 of 32     worst latency 14, seeds 1 to 128
workload      22 of 32     32 of 32     line rate 100%, latency 8
all others    320 of 320   320 of 320   \-
============= ============ ============ ===================================

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
50dea00 in 49 minutes 39 seconds and exited 2.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 1359 s
   FAIL  clocks       14 of 16 items passed, 2383 s
           fail slew/func/TT: 69.629 ps (at most 60), scan_lockup_2_1/CLK; 1 of 15865 pins over
   SIGNOFF FAIL geneve_decap (not signed off): 26 passed; failed: clocks
   MISS  cfg_clk to core_clk at tt -17.0 ps, within 15.0
   MISS  cfg_clk to core_clk at ff -20.5 ps, within 15.0

Setup slack was +18.1 ps and hold +7.1 ps. The ``cfg_clk`` delay chain met
its aim at the tree stage to 1.7 ps, but extraction read the tree 0.8 ps
earlier against ``core_clk`` than the tree stage's estimate, where runs r14
and r15 had read it 14 ps later, so the tree came out 13.1 ps early at SS and
more at the faster corners. One lockup latch's clock pin missed the 60 ps slew
limit at TT. The global router left 1 track over on one edge after its first
route and 8 on 8 edges after the repairs, where run r15 had none. Detailed
routing ended with no violation. The scan shift, the four-state reset check,
the floorplan check and the bench sweep passed.

3. Review
=========

A reading of the changed specification found that the scout's reach of word
46 costs line rate within two options per 64 bytes of option area (review
item H1). Run r18 follows from it. The reading also found the hold's blind
spot behind a dense last beat (H2), which stands open.
