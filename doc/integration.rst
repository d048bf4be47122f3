..
   ----------------------------------------------------------------------------
   integration.rst   Chip integration notes for geneve_decap
   ----------------------------------------------------------------------------

===========================================
Geneve Decapsulation Engine Integration
===========================================

1. Block
========

``geneve_decap`` is a flat hard block that removes the Geneve tunnel from the
frames of one 400 Gb/s receive port. The SmartNIC has two instances, one per
port. Each sits between MAC receive to the west and the receive classifier to the
east, on one clock spine with both. The ports, registers and frames are given in
the Geneve Decapsulation Engine Interface, and the floorplan, clocking and power
grid in the Geneve Decapsulation Engine Specification.

The outline is a rectangle at 1.5:1 with its long edges west and east, fixed
at RTL freeze as a core of 172.800 x 259.470 um in a die of 177.120 x 263.790
um. The block uses M1 to M7 for signals and M8 and M9 for power only, so the
chip routes nothing over it. It may be placed R0 or MX, but never mirrored west
to east.

2. Ports and edges
==================

The following table gives the edge, span and layers of each interface. Spans are
in die coordinates from the south-west corner, as the routed layout of run r13
places the pins.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 26 12 14

   * - Interface
     - Edge
     - Pins
     - Span (um)
     - Layers
     - Clock
   * - Stream in, ``s_axis_*``
     - west
     - 579
     - y 37 to 121
     - M4, M6
     - ``core_clk``
   * - Stream out, ``m_axis_*``
     - east
     - 579
     - y 20 to 154
     - M4, M6
     - ``core_clk``
   * - Descriptor out, ``m_desc_*``
     - east
     - 514
     - y 158 to 240
     - M4, M6
     - ``core_clk``
   * - Control, ``s_axil_*``
     - south
     - 114
     - x 10 to 163
     - M5, M7
     - ``cfg_clk``
   * - Test, ``scan_*``
     - south
     - 33
     - x 11 to 167
     - M5, M7
     - shift clock
   * - Clocks and resets
     - south
     - 4
     - ``core_clk`` at x 88.6, the others at x 25 to 34
     - M5, M7
     -

The stream input lies on the southern part of the west edge, below the block's
table macros, so the MAC receive outputs should be placed to reach it there.

3. Clocks
=========

``core_clk`` runs at 1.2 GHz and ``cfg_clk`` at 600 MHz. The chip must divide
``cfg_clk`` from the same source as ``core_clk``, with its rising edges on every
second ``core_clk`` rising edge and no offset between them at the block's pins.
The block times both clocks together with no exception, and it balances its own
``cfg_clk`` tree to its ``core_clk`` tree within 15 ps. The AXI4-Lite ports are
timed on ``cfg_clk``, so the fabric must launch and capture them on ``cfg_clk``
or on a clock in its phase.

The insertion delay of ``core_clk`` from the pin to the block's registers is at
most 350 ps at SS, with 300 ps as the target, so that the chip can balance the
block with its neighbours on one spine. In run r24 its mean at the registers
was 300.6 ps at SS and its largest 327.8 ps. The Liberty views carry the
insertion delay of both trees.

4. Resets
=========

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and are
synchronized inside the block. Each must stay low for at least four cycles of
its clock, with the clock running. Either domain can be reset alone, and no port
accepts a transfer while the logic behind it is in reset. The full behaviour is
in the Geneve Decapsulation Engine Interface, section 6. The following table
gives what the chip must know.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the chip sees
   * - ``core_rst_n`` alone
     - Frames in flight are lost. Registers return to their reset values and
       every table entry is cleared over 256 cycles after release, with
       ``s_axis_tready`` low until the clear ends. Software must load the seeds,
       drop rules and tables again. Open-frame flags close a part-sent frame or
       descriptor pair, so the east side stays paired.
   * - ``cfg_rst_n`` alone
     - The AXI4-Lite slave drops a response not yet taken. Traffic, tables,
       registers and counters are untouched.
   * - Both together for at least four ``core_clk`` cycles
     - As both alone, and the open-frame flags are cleared. Power-on reset must
       assert both together.

5. Timing budgets
=================

Port budgets are counted from the mean clock arrival at the block's registers.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
10 fF. The following table gives the budgets in the functional mode and in scan
shift.

================================== ============ ============ ===========
Ports                              Input delay  Output delay Clock
================================== ============ ============ ===========
``s_axis_*``                       330 ps       375 ps       ``core_clk``
``m_axis_*``, ``m_desc_*``         330 ps       375 ps       ``core_clk``
``s_axil_*``                       800 ps       800 ps       ``cfg_clk``
``scan_*`` in shift                3.0 ns       3.0 ns       100 MHz
================================== ============ ============ ===========

A ready takes the budget of its direction. ``s_axis_tready`` leaves a flop.
``m_axis_tready``, ``m_desc_ready``, ``s_axil_bready`` and ``s_axil_rready``
are used in the cycle in which they arrive, so a neighbour that delivers them
late takes time from the block, not only from its own path.

6. Power and IR drop
====================

The block has no supply pins. It takes power from the bumps above it through
its M9 straps, and the chip's bump plan must meet the following requirements:

* Bumps stand on a 50 um array over the block, VDD and VSS alternating in a
  checkerboard, with 16 um pads.
* The array is centred on the block's die, with a bump row on the die's
  east-west centre line and the north-south centre line midway between two bump
  columns. At the estimated outline this gives 20 bumps, 10 per rail.
* Both instances are placed so that each meets the previous point.

The limit is a static drop of 3% per rail at 1.25 times the power-virus power,
which equals 2.4% (16.8 mV of 0.7 V) at the power virus's own power. The whole
of it is the block's, measured from its bumps, because the block is signed off
flat. If the block becomes one level of a hierarchy, or the drop of the package
and the chip's own grid is counted against the same limit, the limit must be
shared out between the levels, since their drops add.

On the testbench's workload the routed block of run r24 draws 97.6 mW at TT,
and its largest static drop is 11.4 mV on VSS (1.63%, or 2.04% at 1.25 times
that power). Both figures are estimates, because the SRAM views are typical
only.

7. Test
=======

The block has full scan in 16 chains, balanced to within one flop, with about
625 flops each (estimate). ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``
are on the south edge. Shift runs at 100 MHz with ``scan_en`` at 1 and both
clock ports carrying the tester clock in phase. ``scan_en`` must be 0 in
functional operation. Lockup latches are inside the block, where a chain
changes clock domain. At-speed capture uses the functional clocks.

8. Hand-off views
=================

``make views`` writes the views of the routed block into
``build/layout/views``. The following table lists them.

=========== ===================================================================
View        Content
=========== ===================================================================
GDS         full layout with the cells merged; the SRAMs are left as their
            abstracts, because the kit ships no layout for them
LEF         outline, pins, and each metal layer blocked over the die
Liberty     one per corner (SS, TT, FF), each written in a session of its own,
            with port timing and the clock trees' insertion delay
Netlist     Verilog of the routed block, with scan chains and lockup latches
SPEF        parasitics of the routed block, from the kit's single extraction
            rule set
SDC         constraints of the ``func`` and ``shift`` modes as the layout used
            them
=========== ===================================================================

The Liberty views are written from the ``func`` constraints without their
driving cell, since a driver named there would be counted into every arc of
the view. The chip's own drivers and loads then apply. A fast view written
with the slow corner loaded takes the slow clock-to-output and hides hold
misses, so each corner has its own session.

The SRAM views of the kit are typical only and take a 10% derate, so timing
figures on SRAM paths inside the block are estimates. Every port is registered,
except the four incoming readies, so the port timing in the Liberty views does
not depend on the SRAMs.
