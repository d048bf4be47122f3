..
   ----------------------------------------------------------------------------
   runs.rst   Table of implementation runs of geneve_decap
   ----------------------------------------------------------------------------

=================
Runs of the Block
=================

The following table lists every run that decided something. Timing is at SS
in the ``func`` mode with 5% derates and 25 ps setup uncertainty, on estimated
parasitics at placement, or extracted parasitics for a routed run, whose hold
is at FF. Overflow is the global router's figure before detailed routing, and
DRC the router's markers on the final database. Area is the synthesized cell area; utilization is the placed
figure with taps. A dash means the stage was not reached.

===== ========= ============== ========== ============= ====== ========== ===== ============= ========
Run   Commit    Stage reached  WNS (ps)   TNS (ps)      Hold   Overflow   DRC   Area (um2)    Cells
===== ========= ============== ========== ============= ====== ========== ===== ============= ========
r01   80b596f   placement      -250.1     -186,694      \-     160        \-    9,953         59,755
r02   dd651ae   placement      -251.4     -38,944       \-     363        \-    9,691         63,869
r03   11ac306   placement      +58.0      0             \-     250        \-    9,557         62,933
r04   a406dfe   placement      +26.3      0             \-     339        \-    9,729         64,106
r06   14cfef8   GDS            +16.8      0             +4.1   43         0     9,729         64,106
r08   f4d4489   route          +27.6      0             +8.1   9          0     9,729         64,106
r09   836d609   sign-off       +36.7      0             +8.8   9          0     9,729         64,106
r10   76e2941   sign-off       +5.5       0             +5.2   4          0     9,729         64,106
r12   784f98d   sign-off       +43.8      0             -17.3  4          0     9,729         64,106
r13   ff49deb   sign-off       +35.8      0             +9.1   1          0     9,729         64,106
r14   6cf341a   sign-off       +40.8      0             +7.4   0          0     9,729         64,106
r15   85c185d   sign-off       +29.3      0             +9.9   0          0     9,729         64,106
r16   ec91959   bench          \-         \-            \-     \-         \-    \-            \-
r17   50dea00   sign-off       +18.1      0             +7.1   8          0     9,957         66,171
r18   26b3dc5   sign-off       +36.9      0             +9.0   8          0     10,053        66,952
r19   560db44   sign-off       +39.4      0             +9.9   2          0     10,053        66,952
r20   98e20d2   sign-off       +42.1      0             +7.0   7          0     10,053        66,952
r21   0c47de2   sign-off       +32.0      0             +8.0   4          0     10,053        66,952
r22   d186f22   sign-off       +34.8      0             +10.0  1          0     10,053        66,952
r23   84f10ed   sign-off       +33.1      0             +10.4  0          0     10,053        66,952
r24   b1a885b   sign-off       +38.3      0             +9.8   0          0     10,053        66,952
r25   1e4b92c   checks         \-         \-            \-     \-         \-    \-            \-
r26   0d5db99   sign-off       +38.3      0             +9.8   0          0     10,053        66,952
r27   1631431   placement      +13.7      0             \-     \-         \-    10,329        69,262
r28   fcf76d1   GDS            +26.0      0             +11.7  1          0     10,053        66,952
r29   286493e   sign-off       +34.2      0             +9.9   0          0     10,329        69,262
r30   0485a4c   sign-off       +45.0      0             +10.8  10         0     10,329        69,262
r31   0485a4c   analysis       \-         \-            \-     \-         \-    \-            \-
r32   14107da   GDS            +30.4      0             +4.4   1          0     10,324        69,217
r33   01d6753   GDS            +47.8      0             +10.5  0          0     10,324        69,217
r34   8c34629   sign-off       +47.8      0             +10.5  0          0     10,324        69,217
r35   6009239   clock tree     \-         \-            \-     \-         \-    10,324        69,217
r36   80c9c25   bench          \-         \-            \-     \-         \-    \-            \-
r37   80c9c25   sign-off       +33.7      0             +10.4  1          0     \-            69,417
r38   1f8303c   bench          \-         \-            \-     \-         \-    \-            \-
r39   2f5d0fe   sign-off       +36.5      0             +9.7   1          0     10,399        69,839
r40   60cacf4   bench          \-         \-            \-     \-         \-    \-            \-
r41   684bff7   sign-off       +3.2       0             +5.2   3          0     10,724        72,324
===== ========= ============== ========== ============= ====== ========== ===== ============= ========

Runs r01 and r02 placed without setup repair, r03 with it. Run r16 ran
the bench alone, on the frozen RTL, and run r25 the project's own checks on
planted faults in copies of run r24's files. Runs r17 and r18 follow the change of the
input hold after RTL freeze, and run r27 its exact header count, judged at
placement. Run r28 judged the skid column's gaps in three placement draws
and took the flow's draw to GDS on run r26's netlist. Run r29 is the first whole sign-off of the exact count with the new gaps,
which failed LVS, and run r30 the release run of 1.0, from a clean checkout
beside the locked limits. Run r31 made no layout and split release 1.0's
power and hold buffers from the build of run r30. Runs r32 and r33 were
routed and measured with the sign-off command's slack, electrical, power
and drop checks alone, and run r34 is the release run of 1.1. Run r35
tried a change of the SRAM taps at the tree stage alone. Runs r09,
r10, r12 to r15, r17 to r22, r24, r26, r29, r30 and r32 to r34 give the
sign-off command's slack; the others give the flow's own. Run r23 was
stopped after the sign-off command's drop check failed.
Each record below gives its cause and fix.

* Run r01: First Synthesis and Placement
* Run r02: Restructured RTL at Placement
* Run r03: Metadata Slots and Placed Timing
* Run r04: New Table Hash and the CI Flow
* Run r05: Early Power and Static Drop
* Run r06: First Clock Tree, Route and GDS
* Run r07: First Whole Sign-off Run
* Run r08: Overflow at the Skid Column's Edge
* Run r09: First Sign-off from a Clean Checkout
* Run r10: Sign-off Pass from a Clean Checkout
* Run r11: Function Checks with the Windows Run
* Run r12: Skid Bank Pairs and a Hold Miss at m_axis_tready
* Run r13: Port Budgets on Estimated Wires, Scan Order by Leaf
* Run r14: Setup Repair on the Tree Stage's Trial Route
* Run r15: SRAM Clock Taps off the Trunk
* Run r16: Bench Runs over Many Seeds
* Run r17: Scouted Input Hold after Freeze
* Run r18: Owed Count past the Scout's Reach
* Run r19: Full Blockage beside the Skid Column
* Run r20: Lockup Latches beside Their Flops
* Run r21: Hot-Spot Change, No Cells in Short Rows
* Run r22: Hot-Spot Change, M5 Straps at the East Edge
* Run r23: Room for the Wires across the Skid Column
* Run r24: Padded Read-Select Gates
* Run r25: Project Checks on Planted Faults
* Run r26: Whole Sign-off with the Fault Check
* Run r27: Exact Header Count in the Input Hold
* Run r28: Skid Column Gaps for Crossing Wires
* Run r29: N-Wells without a Tap at the Skid Column Gap
* Run r30: Release Run
* Run r31: Power Baseline of Release 1.0
* Run r32: Clock Gates in Front of the SRAMs
* Run r33: Delay Cells for Hold Repair
* Run r34: Release Run
* Run r35: SRAM Taps Spread over Nets
* Run r36: Lag Hold, Output Starts and Skid Staging
* Run r37: Release Run
* Run r38: Output Catch-up and Lag Hold on Every Start
* Run r39: Release Run
* Run r40: Skid Drain and Frame-start Spacing at the Port
* Run r41: Release Run
