..
   ----------------------------------------------------------------------------
   r25_check_faults.rst   Project checks on planted faults
   ----------------------------------------------------------------------------

==========================================
Run r25: Project Checks on Planted Faults
==========================================

Each check that the project writes was run on an input with a planted fault,
to show that it fails. Five of the faults now stand in the sign-off
configuration as ``[[fault]]`` entries, so that the sign-off command's fault
check plants each in a copy of the project and its build, runs the check on
the clean copy and on the damaged one, and passes only when the first passes
and the second fails with the stated line. The scripts and the patch that
plant them are in ``tests/cases/faults``. The faults ran on the build of run
r24, from the working tree of commit 1e4b92c with these files added.

1. Faults
=========

The following table gives each fault and the check that must find it.

=================== ============================================== ==================
Fault               Damage                                         Check
=================== ============================================== ==================
unreset_valid       reset of ``m_axis_tvalid`` taken out of the    four-state reset
                    RTL
stuck_scan_enable   SE pin of the first scan flop of the routed    scan shift
                    netlist tied low
slow_cfg_clock      the six ``cfg_clk`` delay buffers swapped for  clock report
                    their RVT twins, routed wires kept
turned_table        lane 1 action table turned to R180, the pin    floorplan check
                    of ``s_axis_tdata[0]`` moved to the east edge
loose_macro         a table macro of the placed DEF left PLACED,   placed-design gate
                    an output delay on a port that does not exist
=================== ============================================== ==================

``signoff run signoff/geneve_decap.toml --only faults -j 6`` took 5 minutes
41 seconds:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 340 s

2. Report lines
===============

The lines below come from the damaged copies. The tied SE pin leaves the
chain trace whole, so only the shift simulation finds it. A first try with
the SI pin tied low broke the chain, and both the trace and the simulation
failed.

.. code-block:: text

   XCHECK FAIL: 15 unknown control samples in 887 cycles
   xcheck_reset: FAIL (exit 1, log build/xcheck/xcheck.log)

   SCAN chain  6 FAIL   999 flops  inverted  136 of 256 bits wrong, 0 unknown, pattern never appears
   scan_shift: FAIL (simulation exit 1, log build/scan/scan_shift.log)

   MISS  insertion delay at SS 353.5 ps, at most 350.0
   MISS  cfg_clk to core_clk at ss 50.0 ps, within 15.0
   MISS  cfg_clk to core_clk at tt 32.8 ps, within 15.0
   MISS  cfg_clk to core_clk at ff 21.9 ps, within 15.0

   MISS  g_option_match\[1\].u_option_match.u_action_table.u_macro in R180 at y 125.616 has 75 pins off the M4 tracks
   MISS  g_option_match\[1\].u_option_match.u_action_table.u_macro has its pins east, planned west
   MISS  s_axis_tdata[0] on the east edge, planned west

   MISS  macro g_option_match\[0\].u_option_match.u_action_table.u_macro is PLACED, not fixed
   check_placed: constraints name objects that do not exist
   check_placed: FAIL (log build/layout/reports/check_placed.log)

3. Weakness found
=================

A first clock fault added four buffers at the ``cfg_clk`` root. The change
unrouted one net, and the clock report then took its figures from placement
estimates without saying that they were not extracted. It still failed, but
partly on port-register skew that the estimates alone gave. The report now
marks as a miss any routed stage (5 or 6) whose parasitics were estimated, and
the planted fault swaps cells without touching the wires.

4. Equivalence
==============

The CI equivalence step was given a placed netlist with one AND2 cell made an
OR2. It ended without a proof after its ten-minute search budget, with exit
code 2, and named that cell as the cause of the difference at the read
pointer of the descriptor queue, so the step failed. The log excerpt is kept
in the tools folder. This fault is not a ``[[fault]]`` entry, since each run
would cost the full search budget.

5. Not covered
==============

The bench sweep has no planted fault, because it fails its dense_tail,
dense_ahead and bunched runs on the design itself, and a fault entry needs a
check that passes on the clean copy. The sign-off command's own checks were
not given faults. The figures of runs r24 and earlier are unchanged by these
files. Run r26 is the first whole sign-off run with the fault check.
