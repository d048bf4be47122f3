..
   ----------------------------------------------------------------------------
   units.rst   Unit partition and internal interfaces of geneve_decap
   ----------------------------------------------------------------------------

==========================
Geneve Decapsulation Units
==========================

1. Partition
============

The block is one flat level. Its units fall in three groups that meet at a few
narrow interfaces: the front end (input, parse, walk, match, extract, VNI
lookup, table access), the back end (frame control, descriptor queue, skid
buffer, realigner, output) and the control plane (AXI4-Lite slave, registers,
counters). The top module ``geneve_decap`` holds the two reset synchronizers and
connects the units.

The following table lists the modules of each group.

=========== ===================================================================
Group       Modules
=========== ===================================================================
front end   ``stream_input``, ``header_parser``, ``option_walker``,
            ``option_match``, ``metadata_extract``, ``vni_lookup``,
            ``table_access``
back end    ``frame_control``, ``descriptor_queue``, ``skid_buffer``,
            ``frame_realign``, ``stream_output``
control     ``axil_slave``, ``control_regs``, ``stat_counters``
primitives  ``sram_64x256``, ``sram_256x64``, ``sram_256x32``, ``clock_gate``,
            ``reset_sync``
=========== ===================================================================

2. Common rules
===============

Every core-domain module has ``clk`` (``core_clk``) and ``rst``, an active-high
synchronous reset from the third stage of the core reset synchronizer. A module
that drives a port ready flop also has ``rst_early`` from the second stage. Only
control state is reset. Data registers have no reset and are loaded under an
enable. Every SRAM is reached through its wrapper, every clock gate through
``clock_gate`` and every reset through ``reset_sync``. SRAM read data is used only
in the cycle after the read.

``open_flag_clear`` is high while both domains are in reset. It is the only
reset of the four open-frame flags.

3. Primitive wrappers
=====================

The following table gives the wrapper ports. Each SRAM is single-port with
full-word writes: ``ce`` high with ``we`` high writes ``wdata`` at ``addr``;
``ce`` high with ``we`` low reads, and ``rdata`` holds the word in the next
cycle. ``rdata`` is unknown in a cycle that follows no read. Each SRAM
wrapper clocks its macro through a ``clock_gate`` enabled by ``ce``, with
``test_enable`` as the gate's test enable.

================ ==============================================================
Module           Ports
================ ==============================================================
``sram_64x256``  ``clk``, ``test_enable``, ``ce``, ``we``, ``addr[5:0]``,
                 ``wdata[255:0]``, ``rdata[255:0]``; wraps ``fakeram7_64x256``
``sram_256x64``  ``clk``, ``test_enable``, ``ce``, ``we``, ``addr[7:0]``,
                 ``wdata[63:0]``, ``rdata[63:0]``; wraps ``fakeram_256x64``
``sram_256x32``  ``clk``, ``test_enable``, ``ce``, ``we``, ``addr[7:0]``,
                 ``wdata[31:0]``, ``rdata[31:0]``; wraps ``fakeram7_256x32``
``clock_gate``   ``clk``, ``enable``, ``test_enable``, ``gated_clk``; wraps
                 ``ICGx1_ASAP7_75t_R``; ``test_enable`` is ``scan_en``
``reset_sync``   ``clk``, ``rst_n_in``, ``rst_early``, ``rst``; three plain
                 flops, ``rst_early`` from the second and ``rst`` from the
                 third, both active high
================ ==============================================================

4. Front end to back end
========================

4.1 Beat bus
------------

``stream_input`` delivers accepted beats to the skid buffer and to the parser
and walker on one bus. At most one beat is delivered a cycle, and frame starts
on the bus are at least two cycles apart.

====================== ======= ================================================
Signal                 Width   Meaning
====================== ======= ================================================
``beat_valid``         1       a beat this cycle
``beat_data``          512     beat data
``beat_keep``          64      byte enables
``beat_first``         1       first beat of a frame
``beat_last``          1       last beat of a frame
====================== ======= ================================================

4.2 Frame result
----------------

The front end gives one result for every frame on the beat bus, in the order of
the frames, at most one a cycle, as a one-cycle ``result_valid`` with
``result`` of type ``frame_result_t`` (package ``geneve_decap_pkg``). The fields
follow the descriptor (Geneve Decapsulation Engine Interface, section 5); ``malformed`` marks rule 1.
Slot positions at and above ``METADATA_SLOTS`` are 0. A frame's result comes no
later than cycle 11, counting the cycle in which its first beat was accepted at
``s_axis`` as cycle 0, for any frame with up to eight options in a stream within
the line rate, plus one cycle for a control table access during its walk.

4.3 Hold
--------

``back_hold`` from the back end tells ``stream_input`` to stop. While it is high,
``s_axis_tready`` falls, and at most six more beats reach the beat bus. The
back end raises it while it has room for fewer than eight beats or fewer than
eight frames. Results are always accepted.

``option_walker`` gives ``stream_input`` three more signals, which act only on
the first beat of a frame, so that a frame is never held in its middle.

==================== ====== ==================================================
Signal               Width  Meaning
==================== ====== ==================================================
``walk_hold``        1      registered, high while the older option window
                            owes more than three walk cycles or the two
                            windows together owe more than five. It stops a
                            frame start behind a frame that was in a window
                            two cycles before.
``walk_hold_unseen`` 1      registered, high while the two option windows
                            together owe more than three walk cycles. It
                            stops a frame start behind a frame whose first
                            beat reached the bus since the count.
``lag_hold``         1      from ``frame_control``, high while the beats
                            owed to the realigner and the walk cycles still
                            owed exceed ten, or seven after a long walk.
``frame_start_ok``   1      the option window for the next frame is free or
                            closes this cycle. A first beat waits in the input
                            register while it is low.
==================== ====== ==================================================

``s_axis_tready`` falls in the cycle after a hold that applies, unless a frame
is open, and for one cycle after every one-beat frame that the port accepts. The owed walk is counted as the Geneve Decapsulation Engine
Specification, section 5, gives. The sum of the two windows adds each window's
owed cycles, rounded up on its own. The header counts of each beat are formed
while it is on the bus and registered with it, and the scout steps one beat a
cycle through them, so the count is exact for every beat that has arrived.

4.4 Back-end latency
--------------------

The back end transfers a passed frame's first output beat, with the sinks
ready and the frames ahead of it gone from the realigner, no later than the
second rising edge after the edge that ends the cycle in which
``result_valid`` is high. It offers the descriptor no later than that
beat.

5. Control plane
================

5.1 Registers to units
----------------------

=================== ===== ==================================== ===============
Signal              Width Meaning                              To
=================== ===== ==================================== ===============
``drop_rules``      4     ``DROP_RULES``                       frame control
``option_seed``     24    ``OPTION_SEED``                      front end
``vni_seed0``       24    ``VNI_SEED0``                        front end
``vni_seed1``       24    ``VNI_SEED1``                        front end
``count_event``     7     one pulse per counted frame, by      stat counters
                          counter index of the package
=================== ===== ==================================== ===============

5.2 Table command
-----------------

``control_regs`` runs a ``TABLE_CMD`` write as a command to ``table_access``.
``table_access`` keeps commands at least eight cycles apart, takes each lane's
table port for one cycle, and answers each command once.

====================== ===== ======= ==========================================
Signal                 Width Dir     Meaning
====================== ===== ======= ==========================================
``table_cmd_valid``    1     to TA   one-cycle pulse, a command
``table_cmd_read``     1     to TA   1 read, 0 write
``table_cmd_table``    2     to TA   table select of ``TABLE_CMD``
``table_cmd_index``    8     to TA   entry index
``table_cmd_data``     96    to TA   {``TABLE_DATA2``, ``TABLE_DATA1``,
                                     ``TABLE_DATA0``}
``table_cmd_done``     1     from TA one-cycle pulse, command done
``table_read_data``    96    from TA read result, valid with
                                     ``table_cmd_done``, same order
``table_clearing``     1     from TA high during the clear after reset
====================== ===== ======= ==========================================

The AXI4-Lite slave sees ``core_busy``, which is high while the core domain is
in reset or ``table_clearing`` is high.
