..
   ----------------------------------------------------------------------------
   r32_sram_clock_gates.rst   Clock gates in front of the SRAM macros
   ----------------------------------------------------------------------------

=============================================
Run r32: Clock Gates in Front of the SRAMs
=============================================

Run r32 gives each of the twelve SRAMs a clock gate of its own, enabled by
the macro's chip enable. It was built from commit 14107da in the working
build folder (synthesis to GDS) and judged at the tree stage, then routed
and measured with ``signoff run --only slack,power,ir``.

1. Cause
========

The baseline breakdown of release 1.0 (run r31) puts 41.1 mW of the
98.1 mW in the SRAMs' own Liberty views, on top of the 23.0 mW of access
power that the limits add for the twelve macros. Of each macro's 3.4 mW,
3.23 mW is internal power of its clock pin, which the views charge on every
edge with no condition on the chip enable. The workload run keeps the
macros idle in much of its 5,466 cycles, since its traffic fills 2,800 of
them. The following table gives each group's chip-enable duty in run r30's
activity and the clock power that a gate held by that enable would save.

======================== ===== ================ ============= ==========
Macros                   Count Clock pin (mW)   Enable duty   Saving (mW)
======================== ===== ================ ============= ==========
Option hash and action   4     3.23 each        0.564         5.63
Skid buffer              4     3.23 each        0.511         6.31
Descriptor queue         2     3.23 each        0.256         4.80
Tenant context banks     2     3.23 each        0.567, 0.561  2.82
Total                    12                                   19.56
======================== ===== ================ ============= ==========

A macro whose chip enable is low does nothing on an edge, and its read data
is used only in the cycle after a read, so the gate changes no port or
register. The enable paths had 102 ps or more of setup slack at the macro
pins in run r30 (skid buffer 101.8 ps, the others 163 ps or more), enough
for a gate whose clock pin is reached about 20 ps before the macro's.

2. Clock taps
=============

Each SRAM clock pin is tapped from the register tree about 50 ps ahead of
the register leaves. The gate has to fit into that tap, and three forms were
tried at the tree stage on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Form
     - Register mean, SS
     - Insertion max, SS
     - SRAM lead, least
     - Hold buffers
   * - Release 1.0 tap (run r30, for reference)
     - 301.1 ps
     - 330.3 ps
     - 36.9 ps routed
     - 6,607 routed
   * - ICGx1 at the macro pin, tap buffer ahead
     - stopped
     - stopped
     - -45.0 ps
     - \-
   * - ICGx8DC as the tap on the tree net
     - 349.8 ps
     - 383.9 ps
     - 27.1 ps
     - 11,251
   * - Tap buffer, then ICGx8DC beside it
     - 310.7 ps
     - 332.4 ps
     - 10.5 ps
     - 7,494

The weak gate at the pin added the gate's delay into a long wire, and the
first two SRAMs were tapped 31.6 and 45.0 ps late, so the run was stopped.
Used as the tap itself, the gate's clock pin (5.75 fF, against 1.16 fF for
the BUFx12 tap) drew ten of the twelve taps onto one early net,
``clknet_leaf_0_core_clk``, which then carried 26 loads and made every
register behind it 49 ps later. A tap buffer ahead of the gate keeps the
tree's load as it was, and the gate beside it drives the wire to the macro.
The tenant context table's bank 0 then found no net early enough within
reach and led by only 10.5 ps at the tree stage, so the hold repair covers
its inputs, as the specification's clocking section provides.

3. Routed result
================

The third form was routed. The router's global route left one gcell edge
one track over the adjusted capacity before detailed routing (release 1.0:
10), and detailed routing ended with no violation.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 555 s
   PASS  power        4 of 4 items passed, 616 s
   PASS  ir           2 of 2 items passed, 900 s
   figures: power_mw=78.198 period_ns=0.8333 setup_slack_ns=0.030441 hold_slack_ns=0.004388

The following table compares the routed figures with release 1.0.

=============================== ================== ==================
Figure                          Run r30 (1.0)      Run r32
=============================== ================== ==================
Power, workload at TT           98.06 mW           78.20 mW
SRAMs, Liberty and access       64.10 mW           44.37 mW
Standard cells                  33.96 mW           33.82 mW
Static drop, worst rail         8.63 mV            7.30 mV
Setup slack, SS                 +45.0 ps           +30.4 ps
Hold slack, FF                  +10.8 ps           +4.4 ps
core_clk insertion, SS, max     331.7 ps           332.8 ps
cfg_clk balance, SS, TT, FF     -7.2, -10.2, -12.8 -12.5, -9.3, -9.6
Port registers from the mean    28.5 ps            19.5 ps
SRAM lead, least                36.9 ps            30.3 ps
Hold buffers                    6,607              8,297
=============================== ================== ==================

The power fell by 19.86 mW, 20.3% of release 1.0, against the 19.56 mW
that the breakdown predicted. The drop fell with it, since the sign-off
solves the drop at the workload's mean power. The saving comes from the idle
cycles of the workload run. In its traffic cycles every macro is enabled
and draws what it drew before, so the power of back-to-back traffic alone
is not lower. The hold buffers rose by 1,690, which run r33 takes up.

4. Not checked
==============

The bench sweep over seeds 1 to 32 gave 416 of 512 runs passed, the same
three directed runs failing as in release 1.0, and the equivalence proofs of
the synthesized and placed netlists against the RTL passed. The whole
sign-off of this change is the release run.
