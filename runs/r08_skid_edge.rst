..
   ----------------------------------------------------------------------------
   r08_skid_edge.rst   Global-route overflow at the skid column's pin edge
   ----------------------------------------------------------------------------

=============================================
Run r08: Overflow at the Skid Column's Edge
=============================================

Run r06 left 43 tracks of global-route overflow before detailed routing, and
run r07 failed the electrical check on six ``scan_out`` ports driven straight
from a flop. This run traces the overflow to its cause, changes the
floorplan and placement for it, and buffers the flop-driven outputs. Each
variant was built from the frozen RTL through the clock tree and judged at
global route, with the flow's own timing on global-route parasitics, before
any detailed routing.

1. Cause
========

Every overflowing gcell edge of run r06 lay at the east edge of the skid
column, where the four 64x256 SRAMs have all their pins, and in the 5 um gaps
between them. The nets through the worst edges, listed by the router's
congestion report, are of two kinds:

* nets between the west half (parser, walker, tables) and the realigner, which
  cross the column over the macros on M6, the only horizontal layer free
  there, or through the gaps;
* the skid read multiplexer: 90 of the 184 nets through the overflowing edges
  of variant B, after its repairs, join an ``AO332`` gate to one ``rd_out``
  pin. Each read bit
  gathers one pin from each of the four banks, so 256 wires a bank run along
  the pin edge to gates near the middle of the column.

The post-tree keep-outs of run r06, hard blockages beside each gap, also
pushed cells into a dense column just east of them, which overflowed in
its turn (x = 126 um in variant A).

2. Variants
===========

The following table gives the global router's overflow in tracks after its
first passes and after the repairs on global routes (the last state before
detailed routing), and the setup slack at SS in ``func`` on global-route
parasitics before those repairs. All variants ran at eight threads; variants
A and C stopped at global route.

=== =========================================== ========== ======== ========= ==========
ID  Change                                      Overflow   After    Setup     Setup
                                                           repair   WNS (ps)  TNS (ps)
=== =========================================== ========== ======== ========= ==========
0   flow of run r06, flop-driven outputs        36         \-       -121.5    -995.2
    buffered
A   0, with 10 um gaps in the skid column       25         \-       -46.4     -623.9
B   A, with a 6 um strip at 50% density beside  10         9        -32.6     -179.2
    the pin edge during global placement, and
    no post-tree keep-outs
C   B, with the strip 12 um wide                6          \-       -58.3     -456.4
=== =========================================== ========== ======== ========= ==========

Variant C moved the overflow to the descriptor queue's corner and lost 26 ps
at global route, so B was kept. A trial on B that gave the pin edge and its
halo the full capacity of every layer (``set_global_routing_region_adjustment``
of 0) raised the overflow to 1,972 tracks on 911 edges, since the router then
counted capacity over the macros that their blockages take; it was dropped.

Variant B, routed in full, reached 0 detailed-routing violations, with +27.6 ps
setup at SS and +8.1 ps hold at FF in ``func`` on extracted parasitics, and
5,025 hold buffers added on global routes. Its remaining overflow edges lie
in a row at the bottom of the second gap, where the read-data wires of the
north banks turn along the pin edge. The overflow is thus down from 43 to 9
tracks but not zero; it stays listed in ``signoff/pending``.

3. Output ports
===============

The placement stage now puts a buffer between each output port and a flop
that drives it, in front of the port alone so that the flop's other loads
keep their timing. All sixteen ``scan_out`` ports got one; every other output
is driven by an inverter or buffer already.
