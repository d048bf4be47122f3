..
   ----------------------------------------------------------------------------
   r33_hold_delay_cells.rst   Delay cells for the hold repair
   ----------------------------------------------------------------------------

=====================================
Run r33: Delay Cells for Hold Repair
=====================================

Run r33 lets the hold repairs of the tree, route and ECO stages use the
kit's delay cells (``HB1xp67`` to ``HB4xp67``), on top of the SRAM clock
gates of run r32. It was judged at the tree stage on run r32's placement,
then built from commit 01d6753 from synthesis to GDS and measured with
``signoff run --only slack,electrical,power,ir``.

1. Cause
========

The flow bars every cell whose name holds ``xp`` (the weak sizes), and the
delay cells with them, so the hold repair built its delay from BUFx2 and
BUFx4 in chains of up to eight. The baseline (run r31) counts 6,607 hold
buffers drawing 1.22 mW. Run r32 added 1,690 of them (1.42 mW), because its
SRAM taps and tree differ. One delay cell gives the delay of a chain of
buffers, with a smaller input pin and less internal power.

2. Tree stage
=============

The tree stage was run twice on run r32's placement, once as in run r32 and
once with the delay cells freed. The following table gives the hold cells
that it placed.

=============================== ============== ==============
Hold cells at the tree stage    Buffers only   Delay cells
=============================== ============== ==============
Cells                           7,494          6,045
BUFx2_ASAP7_75t_R               4,399          2
BUFx4_ASAP7_75t_R               3,095          0
HB1xp67_ASAP7_75t_R             0              3,762
HB2xp67_ASAP7_75t_R             0              825
HB3xp67_ASAP7_75t_R             0              1,093
HB4xp67_ASAP7_75t_R             0              363
=============================== ============== ==============

The count fell by 19% and each cell is smaller, so the change was routed.

3. Routed result
================

The stages were rebuilt from floorplan, since the flow's settings changed.
The router's global route left no gcell edge over the adjusted capacity
before detailed routing, and detailed routing ended with no violation.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 404 s
   PASS  slack        36 of 36 items passed, 405 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  ir           2 of 2 items passed, 1004 s
   figures: power_mw=77.374 period_ns=0.8333 setup_slack_ns=0.047843 hold_slack_ns=0.010479

The following table compares the routed figures with run r32 and release
1.0. Hold cells and their power are those of ``make power-breakdown``.

=============================== ============== ============== ==============
Figure                          Run r30 (1.0)  Run r32        Run r33
=============================== ============== ============== ==============
Power, workload at TT           98.06 mW       78.20 mW       77.37 mW
Hold cells                      6,607          8,297          6,884
Hold cells' power               1.220 mW       1.419 mW       0.474 mW
Static drop, worst rail         8.63 mV        7.30 mV        7.55 mV
Setup slack, SS                 +45.0 ps       +30.4 ps       +47.8 ps
Hold slack, FF                  +10.8 ps       +4.4 ps        +10.5 ps
core_clk insertion, SS, max     331.7 ps       332.8 ps       333.8 ps
cfg_clk balance, worst          12.8 ps        12.5 ps        11.0 ps
Port registers from the mean    28.5 ps        19.5 ps        18.7 ps
SRAM lead, least                36.9 ps        30.3 ps        31.0 ps
Overflow before detailed route  10 edges       1 edge         0
=============================== ============== ============== ==============

The hold cells' power fell by 0.95 mW against run r32, and by 0.75 mW
against release 1.0 with 277 more cells. The setup and slew repairs of the
same stages also took 154 delay cells (146 named ``rebuffer``, 8 named
``load_slew``). The electrical check passed with them. Setup and drop move
from one placement to the next by more than this change explains, so their
differences from run r32 are not read as its effect.

4. Not checked
==============

The delay cells were not tried in the ECO stage alone, and the input-port
hold chains, 61% of the hold cells in release 1.0 (run r31), were left as
they are. The whole sign-off of this layout is the release run.
