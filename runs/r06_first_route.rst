..
   ----------------------------------------------------------------------------
   r06_first_route.rst   First clock tree, routing and GDS of the block
   ----------------------------------------------------------------------------

==========================================
Run r06: First Clock Tree, Route and GDS
==========================================

The frozen RTL (commit d2e58c0) was taken from synthesis to GDS with
``make finish`` at eight threads in 11 minutes 12 seconds, on the flow of
commit 14cfef8. The clock tree is built from LVT buffers with each SRAM clock
pin on an early tap of its own, both modes are timed at SS and FF after the
tree, and routing keeps signals on M1 to M7.

1. Timing by stage
==================

The following table gives the worst setup slack at SS and hold slack at FF in
``func`` (``shift`` meets both with more margin at every stage), from the
flow's own timing with placement, global-route and extracted parasitics.

======================== ============ ========== ============ ==========
Stage                    Setup WNS    Setup TNS  Hold WNS     Hold TNS
======================== ============ ========== ============ ==========
Clock tree               +16.8 ps     0          +5.7 ps      0
Global route             -76.4 ps     -652 ps    -9.6 ps      -221 ps
Global route, repaired   +9.7 ps      0          +12.0 ps     0
Detailed route           +16.8 ps     0          +4.1 ps      0
======================== ============ ========== ============ ==========

2. Clock trees
==============

The project's clock report (``scripts/clock_report.tcl``) on the routed and
extracted design gives these figures.

================================== ============== ================
Figure                             Target         Measured
================================== ============== ================
core_clk insertion at SS, max      at most 350 ps 334.0 ps
core_clk insertion at SS, mean     300 ps         312.3 ps
core_clk skew at SS                \-             39.6 ps
cfg_clk balance to core_clk, SS    within 15 ps   -8.7 ps
Port registers from mean, SS       within 30 ps   9.4 ps
Clock-pin slew at TT               at most 60 ps  under 33 ps
SRAM clock pins ahead of registers about 50 ps    50.7 to 122.1 ps
Hold buffers                       \-             14,887
================================== ============== ================

A first pass of this run hung two skid-buffer SRAM clocks on buffers behind a
clock gate, because the tap search took any clock net near the pin. The
sign-off equivalence check found it (two macro clock pins differed from the
synthesized netlist), and a tap now takes only a net that reaches the
core_clk port through buffers and inverters. The hold buffers, 1,116 of them
at input ports in the first pass, come from the 5% derate across a 300 ps
tree and are the largest cost of this run; they add about 3% of cell area.

3. Routing
==========

Global routing left 43 tracks of overflow on 43 gcell edges after its passes,
all at the skid column's pin edge, which detailed routing then cleared: the
router reports 0 violations and the final database 0 markers. The plan's rule
of no overflow before detailed routing is therefore not met yet; the lasting
fix is a keep-out along the whole pin edge during global placement. The GDS
was streamed with the platform's layer map and the final database and DEF
were written ahead of extraction.

4. Not run here
===============

The whole sign-off run on this database is recorded in run r07.
