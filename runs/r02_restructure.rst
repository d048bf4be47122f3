..
   ----------------------------------------------------------------------------
   r02_restructure.rst   Restructured RTL, placed timing and input hold
   ----------------------------------------------------------------------------

=======================================
Run r02: Restructured RTL at Placement
=======================================

The restructured RTL (commit dd651ae) met 833.3 ps in the synthesis estimate
with 2.8 ps to spare, at 63,869 cells and 15,965 flops with eight metadata
slots. Placement without setup repair then read -251.4 ps.

1. Placed timing
================

The worst path ran from ``match_first_slot`` of lane 1 to the descriptor
register in frame control, through a chain of load buffers on long wires
(fan-outs of 44, 23 and 14). Logic depth was short, and the wire between the
extractor in the west band and frame control was most of the delay. Setup
repair after placement was added to the placement stage, since the clock tree
and router start from that database. Run r03 gives the result.

The following table compares the two placed runs.

=============================== ============= =============
Figure                          r01           r02
=============================== ============= =============
Standard cells (synthesis)      59,755        63,869
Flops                           18,286        15,965
Synthesis estimate              -158 ps       +2.8 ps
Placed WNS, no setup repair     -250.1 ps     -251.4 ps
Placed TNS, no setup repair     -186,694 ps   -38,944 ps
Global-route overflow           160 tracks    363 tracks
=============================== ============= =============

2. Input hold against line rate
===============================

On this RTL the workload run read 99.68% (2,800 beats accepted in 2,809
offered cycles). Every lost cycle came from the walker's input hold, which
bounds the walk still owed by half the unwalked option words and lowers
``s_axis_tready`` at a frame start while that bound exceeds a limit. The power
virus carries four options in up to 72 bytes of option area, so the bound read
8 or 9 cycles against a limit of 7, while the real walk takes two cycles. A
second cause was that an unparsed frame that had ended was counted over the
whole window instead of over the words it had delivered.

The count now stops at the delivered words, and the limit was raised to 8.
The workload then reads 100%. The overload run, which follows 63-option
frames with short frames, first passed at 13 cycles. After the testbench's
source took over the two-cycle start spacing, which changed the stream, it read
15 cycles for one frame with six options and a strip offset of 166 bytes
(frame 317). With a limit of 7 the same run reads
14 and the workload 99.68%. A bound on option words cannot keep both, because
it cannot tell four long options from sixteen short ones before the walk. The
overload miss is listed as open. The fix that follows from this is an owed-walk
count that runs ahead of the walk along the stored next offsets.
