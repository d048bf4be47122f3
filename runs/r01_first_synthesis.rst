..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst   First synthesis and placement of the full block
   ----------------------------------------------------------------------------

========================================
Run r01: First Synthesis and Placement
========================================

The first synthesis of the whole block (RTL of commit 80b596f, eight metadata
slots) gave 59,755 standard cells, 18,286 flops, 26 clock gates and 9,953 um2 of
cells against the plan's 47,000 cells, 10,000 flops and 7,000 um2. The
synthesis timing estimate missed 833.3 ps by 158 ps. The same netlist was then
placed on the floorplan that its area gives (core 174.3 x 261.6 um at 53%),
with no setup repair after placement.

1. Results
==========

The following table gives the figures of the placed run (SS, func, estimated
parasitics, 5% derates, 25 ps setup uncertainty, scan flops swapped and
stitched).

================================ =================
Figure                           Value
================================ =================
WNS                              -250.1 ps
TNS                              -186,694 ps
Global-route overflow (estimate) 160 tracks
Utilization with taps            53.3%
Hold                             not run
================================ =================

2. Worst paths by class
=======================

The synthesis estimate gave these failing classes, with the lines that
matter.

* Walker to match, -158 ps: ``u_option_walker.walked_window`` drives a
  188-load inverter tree (about 430 ps) ahead of the lane select and compare.
* Walker to action-table enable, -157 ps: ``pointer[0]`` through about 20
  levels to ``u_action_table.u_macro/ce_in``, which needs its value about
  130 ps before the edge.
* Seed to hash, -155 ps: ``hash_seed[0]`` fans out to 148 word hash units
  ahead of a 24-bit adder.
* Ready inputs, -117 to -151 ps: ``m_desc_ready`` and ``m_axis_tready``
  arrive at 330 ps and passed through a full adder into a 30-load enable.
* Realigner, -382 ps unbuffered: ``stage_shift[2]`` drove 309 loads, and the
  realigner held eight beats in flops because the strip offset came only with
  the frame's verdict.

3. Diagnosis and fix
====================

Every failing class was structural, so the fix went into the RTL rather than
the flow. The walker now moves a one-hot position by the stored option length
and addresses the option tables from registers, the seed register is copied
four times and the hash uses a prefix adder. The back end takes each frame's
strip offset from the parser's header record, which comes once per frame in
frame order and well ahead of the result, so the realigner holds three beats
instead of eight. Each incoming ready now reaches its output register through
one gate, with the pairing count computed ahead for both ready values. Run r02
records the outcome.
