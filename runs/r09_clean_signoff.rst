..
   ----------------------------------------------------------------------------
   r09_clean_signoff.rst   First timed sign-off from a clean checkout
   ----------------------------------------------------------------------------

=============================================
Run r09: First Sign-off from a Clean Checkout
=============================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone
of commit 836d609 (the flow of run r08, variant B), with an empty build
folder, at eight threads for the layout stages and eight sign-off jobs. It
rebuilt synthesis, floorplan, grid, placement, clock tree, routing, fill,
GDS and the hand-off views, then ran the whole sign-off and the project's
own checks. The whole command took 57 minutes 48 seconds: about 10 minutes to
the views and 47 for the sign-off run, whose constraint audits took 40 of
them.

1. Verdict
==========

The sign-off command ended with ``SIGNOFF FAIL``: 27 checks passed, six had
nothing to judge, and one failed. The following lines are from its report.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 162 s
           fail synchroniser/core_rst_n: core_rst_n to u_core_reset.stage1_n:
           stage 1 of 2 (u_core_reset.stage1_n) must feed one flip-flop of its
           own clock and nothing else, and feeds scan_lockup_2_1,
           u_core_reset.stage2_n
   PASS  electrical   13 of 13 items passed, 814 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  clocks       16 of 16 items passed, 2991 s
   SIGNOFF FAIL geneve_decap (not signed off): 27 passed; failed: crossings

The electrical check, which failed in run r07 on the six ``scan_out`` ports,
passed with the output buffers of run r08. Setup slack was +36.7 ps and hold
slack +8.8 ps, as the sign-off command extracts and times them.

2. Cause and fix
================

Scan stitching only kept a chain from ending on a synchronizer's first
stage. Chain 2 held the core reset synchronizer at the end of its
``core_clk`` flops, so the chain left its first stage through a lockup latch
into the ``cfg_clk`` flops, and the first stage fed that latch besides its
second stage. The stitching now puts each first stage right before its own
second stage (commit 863a1bc), so the second stage takes the same net on D
and SI. The floorplan check gained the same rule and failed on the placed
design of this run, for both reset synchronizers (commit e5525d8).

3. Project checks
=================

The scan shift through all sixteen chains and the four-state reset check
passed. The floorplan check on the routed DEF met its outline, halo, pin,
layer and orientation targets but failed on chain 11, whose walk stopped at a
``CKINVDC`` rebuffer that repair had put on the chain; the check now follows
such inverters (commit c7e78a4). The clock report printed its figures without
judging them (insertion delay at SS 349.3 ps at most, port registers within
14.1 ps of the mean, hold buffers 14,296), which later runs do. Its layout
figures equal those of the same flow built in the working folder, so the
stages repeat exactly at a pinned thread count.
