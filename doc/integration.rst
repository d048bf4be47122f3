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
in die coordinates from the south-west corner, as the routed layout of
release 1.1 (run r34) places the pins. Pins are placed from the placement,
so their spans move between releases within their edges.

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
     - y 45 to 121
     - M4, M6
     - ``core_clk``
   * - Stream out, ``m_axis_*``
     - east
     - 579
     - y 24 to 158
     - M4, M6
     - ``core_clk``
   * - Descriptor out, ``m_desc_*``
     - east
     - 514
     - y 158 to 234
     - M4, M6
     - ``core_clk``
   * - Control, ``s_axil_*``
     - south
     - 114
     - x 10 to 162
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
     - ``core_clk`` at x 88.6, the others at x 33 to 36
     - M5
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
block with its neighbours on one spine. In release 1.1 (run r34) its mean
at the registers was 310.8 ps at SS, 240.1 ps at TT and 200.8 ps at FF, and
its largest 333.8 ps at SS. The mean of ``cfg_clk`` was 299.8 ps at SS. The Liberty views carry the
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
       descriptor pair, so the east side stays paired. The flags are kept when
       ``core_rst_n`` falls at least three ``core_clk`` cycles after
       ``cfg_rst_n`` last rose and rises no later than ``cfg_rst_n`` next
       falls. Resets closer than that may clear them.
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

A ready takes the budget of its direction. ``s_axis_tready`` leaves a flop,
whose input takes ``s_axis_tvalid`` and ``s_axis_tlast`` through logic, so a
neighbour that delivers those two late takes time from the block.
``m_axis_tready``, ``m_desc_ready``, ``s_axil_bready`` and ``s_axil_rready``
are used in the cycle in which they arrive, so a neighbour that delivers them
late takes time from the block, not only from its own path.

6. Power and IR drop
====================

6.1 Supply and bumps
--------------------

The block has no supply pins. It takes power from the bumps above it through
its M9 straps, and the chip's bump plan must meet the following requirements:

* Bumps stand on a 50 um array over the block, VDD and VSS alternating in a
  checkerboard, with 16 um pads.
* The array is centred on the block's die, with a bump row on the die's
  east-west centre line and the north-south centre line midway between two bump
  columns. At the frozen outline this gives 20 bumps, 10 per rail, whose
  centres are listed in ``signoff/bumps.toml``.
* Both instances are placed so that each meets the previous point.

6.2 Share of the drop limit
---------------------------

The limit is a static drop of 3% per rail at 1.25 times the power-virus power,
which equals 2.4% (16.8 mV of 0.7 V) at the power virus's own power. The
block is signed off flat, from its bumps down, so its own grid may use the
whole of it. If the block becomes one level of a hierarchy, or the drop of the
package and the chip's own grid is counted against the same limit, the limit
must be shared out between the levels, since their drops add. The block's
grid uses 2.18% of 0.7 V at its worst pin at 1.25 times the power (release
1.4, run r41), which leaves 0.82% (5.76 mV) for the levels above it. The
figure is solved at the bump plan of section 6.1 and at the power of the
workload run's traffic span, the power virus's own load (section 6.5).

6.3 Static drop at release
--------------------------

The following maps give the static drop of both rails of the released
database (release 1.4, run r41) at the power-virus workload's activity, coloured on a
scale from 0 to 16.8 mV, the limit at the workload's own power. The worst
pins are ringed and numbered. Each map gives the worst drop at 1 and 1.25
times the workload's power (``make ir-maps``, from the sign-off's pin
voltages).

.. image:: ../runs/images/r41_ir_vdd.png
   :width: 320
   :alt: VDD static drop, run r41

.. image:: ../runs/images/r41_ir_vss.png
   :width: 320
   :alt: VSS static rise, run r41

The following table gives the worst pins.

=========== ========== ========== =============================================
Rail        Drop       At 1.25x   Worst pin
=========== ========== ========== =============================================
VDD         12.19 mV   15.24 mV   SRAM clock tap of VNI bank 0, (52.9, 172.5) um
VSS         10.64 mV   13.30 mV   ``core_clk`` leaf buffer, (74.6, 97.7) um
=========== ========== ========== =============================================

6.4 Hot-spot changes
--------------------

The grid of section 9 of the specification was first analysed at the
workload's activity in run r07, and every routed run since has its maps in
``runs/``. Four changes were made for the drop, or changed it, after the
layout of run r20, whose maps are the ones before any hot-spot change, and
releases 1.0 (run r30) and 1.1 (run r34) keep the grid of run r24. The
following table gives the figures of each layout, the releases' last
(r30, r34, r37, r39 and r41). Drops are the sign-off
command's worst pin at the workload's power, timing is the sign-off
command's, insertion delay the clock report's at SS, and overflow the global
router's before detailed routing.

=========================== ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
Figure                      r20       r21       r22       r23       r24       r30       r34       r37       r39       r41
=========================== ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
Static drop, VDD            7.46 mV   9.62 mV   8.01 mV   43.8 mV   10.7 mV   7.92 mV   7.55 mV   10.3 mV   9.14 mV   12.2 mV
Static drop, VSS            10.2 mV   9.82 mV   8.53 mV   44.0 mV   11.4 mV   8.63 mV   5.76 mV   9.84 mV   9.80 mV   10.6 mV
Worst rail at 1.25x power   1.83%     1.75%     1.52%     7.85%     2.04%     1.54%     1.35%     1.83%     1.75%     2.18%
Setup slack, SS             +42.1 ps  +32.0 ps  +34.8 ps  +33.1 ps  +38.3 ps  +45.0 ps  +47.8 ps  +33.7 ps  +36.5 ps  +3.2 ps
Hold slack, FF              +7.0 ps   +8.0 ps   +10.0 ps  +10.4 ps  +9.8 ps   +10.8 ps  +10.5 ps  +10.4 ps  +9.7 ps   +5.2 ps
core_clk insertion, mean    309.8 ps  306.8 ps  309.0 ps  \-        300.6 ps  298.4 ps  310.8 ps  310.9 ps  308.1 ps  314.6 ps
core_clk insertion, largest 333.8 ps  344.6 ps  341.9 ps  \-        327.8 ps  331.7 ps  333.8 ps  345.4 ps  330.1 ps  338.9 ps
Overflow before detailed    7         4         1         0         0         10        0         1         1         3
routing
=========================== ========= ========= ========= ========= ========= ========= ========= ========= ========= =========

Run r23 was stopped after its drop check, so its clock report was not made.
The changes were these.

1. Run r21, rows shorter than the M5 pitch. The worst pin of run r20 was a
   clock leaf buffer in the 3.3 um rows between the lane 1 action table's
   halo and the skid column's. One M5 strap set at their west end fed them
   from one side. Rows shorter than the 5.4 um pitch now hold no cells but
   their end caps. The worst pin fell from 10.2 to 9.82 mV and moved to the
   east core edge.
2. Run r22, M5 straps at the east edge. The core is 32 M5 pitches wide, so
   the last strap set stood 4.9 um inside the east edge, and the clock roots
   of the output stage in the rows beyond it were fed from one end. One more
   set now stands 0.3 um inside the east edge. The worst pin fell to 8.53 mV.
3. Run r23, M6 straps cut back over the skid macros, to give the wires that
   cross the skid column more M6 tracks. The M5 straps that feed the macros'
   M4 supply bars then took their current from the macro ends alone, and the
   drop at the skid macros reached 44 mV. The change was taken back.
4. Run r24, the M6 straps of run r22 restored, with the skid read-select
   gates padded in placement for routing. The grid equals that of run r22.
   The worst pins moved to an SRAM clock tap and an SRAM clock repeater at
   the west ends of the rows above the skid column, beside the lane 1
   tables' halo, at 10.7 and 11.4 mV.
5. No further change, for run r30's worst pins. Run r30 carries the exact
   header count and the skid column gaps of 5, 15 and 10 um, with the grid
   of run r24. Its worst pins are again clock buffers at the ends of rows
   beside macro halos: a ``core_clk`` leaf buffer beside the VNI tables'
   halo on VSS, where run r24's worst pins stood, and the SRAM clock
   repeater of the descriptor queue's second bank on VDD. A cure would be a
   full-height M5 strap set at every halo edge, which would take M5 tracks
   at the macro columns' pin edges, including the skid column's edge, where
   the wires that cross the column already run short of tracks (run r29).
   The worst pin stands at 51% of the limit, so no change was made.
6. No change of the grid, for release 1.1 (run r34). The SRAM clock gates
   of run r32 lower the workload run's mean power from 98.1 to 77.4 mW, and
   the drop falls with it, although the power of the traffic cycles does
   not. All twelve SRAM taps now hang on one ``core_clk`` tree buffer west
   of the skid column, which is the worst VDD pin at 7.55 mV, 45% of the
   limit.
7. No change of the grid, for release 1.2 (run r37). The drop is now solved
   at the chip's bump plan of section 6.1, 20 bumps against the 24 of the
   earlier plan, whose north and south rows stood on the die edge, and at
   the power of the workload run's traffic span, 112.7 mW against the whole
   run's mean of 77.4 mW in run r34. The worst pin is again the ``core_clk``
   leaf buffer west of the skid column, at 10.3 mV, 61% of the limit.
8. No change of the grid, for release 1.3 (run r39). Its RTL change is
   small and the layout was built again from it. The worst pin is the clock
   pin of VNI bank 0 on VSS, at 9.80 mV, 58% of the limit, and on VDD a pin
   of lane 1's action table at 9.14 mV, at the power of 109.6 mW.
9. No change of the grid, for release 1.4 (run r41). Its RTL adds the skid
   buffer's 512-bit waiting register beside the skid column, and the power
   rose to 118.8 mW. The worst pin is the SRAM clock tap of VNI bank 0 on
   VDD, at 12.19 mV, 73% of the limit, and on VSS a ``core_clk`` leaf
   buffer at (74.6, 97.7) um, at 10.64 mV.

The following pictures are the VSS maps of runs r20, r21, r22 and r24, and
the VDD map of run r23, each coloured from no drop (blue) to that run's worst
pin (red).

.. image:: ../runs/images/r20_ir_vss.png
   :width: 160
   :alt: VSS drop, run r20

.. image:: ../runs/images/r21_ir_vss.png
   :width: 160
   :alt: VSS drop, run r21

.. image:: ../runs/images/r22_ir_vss.png
   :width: 160
   :alt: VSS drop, run r22

.. image:: ../runs/images/r23_ir_vdd.png
   :width: 160
   :alt: VDD drop, run r23

.. image:: ../runs/images/r24_ir_vss.png
   :width: 160
   :alt: VSS drop, run r24

The plan expected the realigner, the densest logic in the centre of the
block, to show the largest drop. It does not. In release 1.1 (run r34) its
registers see at most 2.98 mV on VDD and 3.65 mV on VSS (means 2.02 mV and
2.18 mV), against the block's worst pins of 7.55 mV and 5.76 mV,
because the M8 and M9 straps feed the centre from the bumps directly above
it, while the worst pins lie at row ends beside macro halos that one M5
strap side feeds.

6.5 Power
---------

The block draws 118.8 mW at TT on the power-virus workload in release 1.4
(run r41), and drew 109.6 mW in release 1.3 (run r39). The figure is the
sign-off command's, from the workload run's activity on the routed netlist
with its extracted parasitics, taken over the run's traffic span of 2,800
``core_clk`` cycles of back-to-back two-beat frames that read every table in
every cycle. It is the power for the drop of section 6.2 and the figure for a
chip's budget. The following table splits it (``make power-breakdown``).

=============================== ============== ==============
Group (mW)                      1.3 (run r39)  1.4 (run r41)
=============================== ============== ==============
SRAMs, Liberty views            34.76          38.28
SRAMs, access power             23.00          23.00
Registers                       18.72          21.03
Combinational logic             13.14          15.44
Repair and port buffers         12.30          12.60
Clock tree                      6.53           7.38
Hold cells                      0.87           0.74
Clock gates                     0.27           0.32
Total                           109.59         118.79
=============================== ============== ==============

Both halves of the skid buffer are now enabled in nearly every cycle of the
traffic, where half 0 was enabled in every other cycle in release 1.3, since
reads now take either half. This adds 3.4 of the 3.5 mW rise in the SRAMs'
Liberty power. SLVT cells are 19.6% of the standard cells and draw
89.0% of their leakage, 0.23 of 0.26 mW.

The earlier releases took the power over the whole workload run instead.
Release 1.1 drew 77.4 mW (run r34) and release 1.0 98.1 mW (run r30). Both figures are the
sign-off command's, from the workload run's activity on the routed netlist
with its extracted parasitics, averaged over the whole run of 5,466
``core_clk`` cycles, of which 2,800 carry traffic and the rest load the
tables and reset the block. The following table splits them
(``make power-breakdown``).

=============================== ============== ==============
Group (mW)                      1.0 (run r30)  1.1 (run r34)
=============================== ============== ==============
SRAMs, Liberty views            41.10          21.37
SRAMs, access power             23.00          23.00
Registers                       13.59          13.50
Combinational logic             6.81           6.85
Repair and port buffers         6.57           6.45
Clock tree                      5.73           5.59
Hold cells                      1.22           0.47
Clock gates                     0.04           0.15
Total                           98.06          77.37
=============================== ============== ==============

The access power is the specification's figure for each SRAM accessed in
every cycle (2.5, 1.5 and 1.0 mW), added to each macro's own Liberty power.
Each SRAM's clock now stops in cycles without an access, so its Liberty
power follows its enable, and the SRAM saving of 1.1 lies in the idle
cycles of the run. Every SRAM is enabled in each cycle of back-to-back
traffic, so the gates save nothing there. The SRAM views are typical only,
so every power figure is an estimate.

7. Test
=======

The block has full scan in 16 chains, balanced to within one flop, with
1,039 or 1,040 flops each (release 1.4, run r41). The project's shift
check, whose locked testbench takes chains of at most 1,024 flops, does not
shift these chains (section 4 of the README). ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``
are on the south edge. Shift runs at 100 MHz with ``scan_en`` at 1 and both
clock ports carrying the tester clock in phase. ``scan_en`` must be 0 in
functional operation. Lockup latches are inside the block, where a chain
changes clock domain. At-speed capture uses the functional clocks.

8. Hand-off views
=================

``make views`` writes the views of the routed block into
``build/layout/views`` from committed files, after ``make finish``. The
following table lists each view, how it is made and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - File
     - Made by
     - Leaves out
   * - GDS
     - ``geneve_decap.gds``
     - the final DEF streamed with the cells' GDS by KLayout
       (``flow/gds_merge.py``), with fill cells
     - the SRAMs' layout, which the kit does not ship; they stay as their
       LEF abstracts, so DRC and LVS inside the macros are the kit's
   * - LEF
     - ``geneve_decap.lef``
     - an abstract of the routed block, with every metal layer that the
       block uses blocked over the die, and the supply grid's shapes as the
       VDD and VSS pins
     - any route-through, since M1 to M9 are all taken
   * - Liberty
     - ``geneve_decap_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - a timing model of the routed block with extracted parasitics, one
       corner per session, from the ``func`` constraints without their
       driving cell
     - the ``shift`` mode, internal paths between registers, and power
   * - Netlist
     - ``geneve_decap.v``
     - the routed database, with scan chains, lockup latches, clock tree,
       hold buffers, and the fill, tap and end-cap cells that LVS needs
     - supply connections, which the cells take from the grid
   * - SPEF
     - ``geneve_decap.spef``
     - extraction of the routed block with the kit's single rule set
     - coupling capacitance, which the rule set does not model
   * - SDC
     - ``geneve_decap_func.sdc``, ``geneve_decap_shift.sdc``
     - the constraints of each mode as the layout used them, with the
       propagated clocks of the built trees
     - the chip-level clocks and budgets, which the chip's own constraints
       give

A fast view written with the slow corner loaded takes the slow
clock-to-output and hides hold misses, so each corner has its own session.
The Liberty views carry the insertion delay of both trees, which the chip
balances against its neighbours (section 3). The chip's own drivers and
loads apply, since no driving cell is named in the views.

The SRAM views of the kit are typical only and take a 10% derate. The
following figures rest on them and are estimates: timing on paths through
the SRAMs inside the block, the SRAM share of the power and so the drop
maps and the share of the drop limit (section 6), and the hold margins at
the SRAM inputs. Every port is registered, except the four incoming readies,
which reach no SRAM, so the port timing in the Liberty views does not rest
on them.
