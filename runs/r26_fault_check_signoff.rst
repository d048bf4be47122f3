..
   ----------------------------------------------------------------------------
   r26_fault_check_signoff.rst   Whole sign-off with the fault check
   ----------------------------------------------------------------------------

==============================================
Run r26: Whole Sign-off with the Fault Check
==============================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0d5db99, the first whole run with the planted faults of run r25 in
the sign-off configuration. The layout scripts and the RTL are those of run
r24, so every stage was built again from the same inputs.

1. Result
=========

The sign-off command passed 28 checks, one more than in run r24, and gave
``SIGNOFF PASS``. The clock report, the floorplan check, the scan shift and
the four-state reset check passed. The bench sweep failed the dense_tail,
dense_ahead and bunched runs with every seed from 1 to 32, as before, so
``make`` exited 2.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3206 s
   PASS  faults       5 of 5 items passed, 335 s
   SIGNOFF PASS geneve_decap: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, record
   ok    parasitics extracted at 6_final
   clock_report: all clock targets met at 6_final
   bench_seeds: FAIL (416 of 512 runs passed, seeds 1 to 32, summary build/seeds/summary.txt)

Every figure of the sign-off report equals that of run r24 (setup +38.3 ps,
hold +9.8 ps, drop 11.4 mV on VSS, 97.6 mW), and the recorded figures left
``runs/signoff.csv`` unchanged. The clock report gives the same figures too.

2. Time
=======

The whole command took 73 minutes 46 seconds, against 54 minutes 34 seconds
in run r24. The layout took about 11 minutes, as before, and the sign-off
command 59 minutes. Its clock check ended after 3,206 s, against 2,519 s in
run r24, and the fault check ran after it, for 335 s. Nothing else ran on
the machine during the run, and the cause of the longer clock check was not
found.
