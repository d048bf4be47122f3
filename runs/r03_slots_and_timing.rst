..
   ----------------------------------------------------------------------------
   r03_slots_and_timing.rst   Metadata slot sizing and placed timing
   ----------------------------------------------------------------------------

=========================================
Run r03: Metadata Slots and Placed Timing
=========================================

The restructured RTL was synthesized with eight and with four metadata slots.
Four comes nearest the plan's 47,000 cells, so ``METADATA_SLOTS`` was set to 4
(commit 11ac306). The same commit added setup repair on estimated wires to the
placement stage.

1. Sizing
=========

The following table gives both synthesis runs of the RTL of commit dd651ae.

=================== ============ ============= ===========
METADATA_SLOTS      Cells        Flops         Area (um2)
=================== ============ ============= ===========
8                   63,869       15,965        9,690.6
4                   62,933       15,833        9,557.3
=================== ============ ============= ===========

The slots are a small part of the block. Most flops are the two option
windows (about 4,700 bits with their per-word hashes and next offsets), so
the count stays about a third over the plan's estimate whatever the slot
count.

2. Placed timing
================

The floorplan from this netlist is a core of 172.7 x 259.2 um (die 177.0 x
263.5 um) at 53.4% with taps, 55.0% after placement. The following table gives
the worst slack of each path class after setup repair at placement.

===================== ========== ===============================================
Class                 Slack (ps) Worst path
===================== ========== ===============================================
register to register  +58.0      ``u_stream_input.main_keep`` to the walker
input to register     +149.6     ``m_desc_ready`` to the descriptor read pointer
SRAM read             +113.0     VNI bank 0 to ``vni_context``
SRAM write            +78.8      ``wanted_vni`` to VNI bank 0
register to output    +153.2     ``m_axis_tdata`` port register
cfg_clk               +166.9     core reset to ``u_axil_slave.request_valid``
===================== ========== ===============================================

TNS is 0. The placement meets the 5% bound (-42 ps) with margin, before the
clock tree and hold repair.

3. Congestion
=============

The following pictures are the router's congestion estimate and the cell
density of this placement.

.. image:: images/r03_congestion.png
   :width: 300
   :alt: Congestion estimate of run r03

.. image:: images/r03_density.png
   :width: 300
   :alt: Cell density of run r03

The global router's estimate leaves 250 tracks of overflow on 241 gcell edges,
all horizontal, most of them at x = 112 um between y = 100 and 110 um, which is
the pin edge of the skid-buffer column facing the realigner band. The pin
channel there was kept at one 5 um halo. The next floorplan change is a wider
channel at that edge, or a soft blockage that keeps logic out of the pin
escape, before the router runs.

4. Not run
==========

Hold, the clock tree, routing and extraction were not run. The SRAM views are
typical-only, so the SRAM path figures are estimates.
