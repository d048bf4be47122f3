..
   ----------------------------------------------------------------------------
   design_review.rst   Review findings on the geneve_decap specification
   ----------------------------------------------------------------------------

=========================================
Geneve Decapsulation Engine Design Review
=========================================

The first version of the specification was read against the customer's
requirements, apart from its writing. Concrete frames, budgets and layouts were
worked through it step by step, its figures were recomputed, and only faults
that could be shown with a failing case were kept. Every fault was fixed in the
specification before design work went on.

1. Findings of the first reading
================================

The following table gives each fault, its failing case, its severity, its fix
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Latency was budgeted from the parse. An IPv4 frame with a VLAN tag and
       IHL 15 has its options at bytes 94 to 345. With eight options whose
       last six headers end in beat 5, that beat reaches the input register in
       cycle 6 and the walk ends in cycle 8. The old tail put the first inner
       beat and descriptor on the ports in cycle 16 (15 for IPv6 with VLAN),
       over the bound of 14.
     - high
     - Latency is budgeted from the beat with the last option header. The hash
       is formed in the walk cycle, and the bucket read, way compare and action
       select fall in the SRAM's output cycle. The tail ends in cycle 13 with
       one cycle spare, and table commands are kept eight cycles apart so a
       walk loses at most one cycle (Geneve Decapsulation Engine
       Specification, section 5).
     - latency run, with this frame in its IPv4 and VLAN, IPv6 and VLAN and
       plain IPv4 forms and a table write during the walk
   * - D2
     - Beats were packed into two-beat words and written only as whole words,
       since the macros have no write mask. A lone one-beat frame followed by
       idle, or any frame ending in a word's lower half followed by idle,
       never left.
     - high
     - The two halves of a word (macros 0 and 1, macros 2 and 3) are written
       separately, each beat in its half's next write slot, and the pointers
       count beats (Geneve Decapsulation Engine Specification, section 8).
     - single_frames run, with frames of 1, 2, 3 and 7 beats each followed by
       idle, each leaving within 14 cycles
   * - D3
     - A busy walker never held off the input. A 6-beat frame with 63 empty
       options needs 32 walk cycles while later frames arrive. Their option
       windows were overwritten, and a following two-option frame left 38
       cycles after its first beat.
     - high
     - Two option windows. ``s_axis_tready`` falls while the walk owed by
       earlier frames would push a following frame past 14 cycles. Frames with
       more than two options per beat cost line rate, which the requirement
       allows.
     - overload run, with 63-option frames followed by back-to-back short
       frames, checking data, descriptors and the latency of every later frame
       with up to eight options
   * - D4
     - The IR budget gave 6 mV to the bumps, M9 and M8. A sheet solve of the
       checkerboard on the 158 x 237 um core at 3.2 to 5.4 uA/um2, with M8 and
       M9 half each per rail, gave 4.8 to 10.3 mV there and 17.3 to 19.3 mV in
       all at the top of the power estimate, over the 16.8 mV limit.
     - high
     - 10 mV goes to the bumps, M9 and M8. M8 and M9 are interleaved straps as
       dense as the kit's spacing rule allows (a third of each layer per rail),
       with a feed point on every strap under each pad, and the bump array is
       centred on the die. The east output stage is named as a hot spot beside
       the realigner (Geneve Decapsulation Engine Specification, section 9).
     - first static IR run at the workload's power, with its map, and the
       power from the workload run
   * - D5
     - With one hash into 256 two-way buckets, a random rule set puts a third
       rule in some bucket with a chance of about 7% at 32 rules and about 40%
       at 64. A VNI table with one entry per bank places only about half of 512
       keys.
     - medium
     - The option hash takes a programmable seed, software re-hashes when a
       rule does not fit, and the counts that place reliably are stated. Each
       VNI bank is read at two hashed addresses, four candidates in all, which
       loads about 90% by cuckoo insertion.
     - tables run, filling buckets to two rules, checking that a third key
       misses, changing the seed, and looking up about 460 VNI entries under
       traffic
   * - D6
     - ``core_rst_n`` alone on beat 3 of a 10-beat frame. After the reset the
       block took beat 4 as a frame start and passed payload as a non-tunnel
       frame, and the east side was left with a frame without ``tlast``. With
       one-stage reset timing a ready flop fell one cycle after its logic was
       in reset, so a beat or an AXI4-Lite address was accepted into logic in
       reset.
     - medium
     - Open-frame flags survive a reset of the core alone and are cleared only
       when both resets are asserted. The input discards to the next ``tlast``
       and the output closes a part-sent frame with a one-byte beat. Reset
       synchronizers have three flops and the ready flops reset from the
       second (Geneve Decapsulation Engine Specification, section 7).
     - core_reset and cfg_reset runs, in mid-frame and mid-transaction, with
       an access in the first cycle after each reset ends
   * - D7
     - With a registered ``s_axis_tready`` and no logic from the pins, the only
       safe way to keep frame starts two cycles apart was to drop ready after
       every start. 65-byte frames offered every 2.04 cycles were then taken
       every 3 cycles, a line rate of 68%.
     - medium
     - Ready falls for one cycle after a one-beat frame only, the one frame
       that a start can follow at once, so 2-beat frames offered every 2.04
       cycles keep line rate. Ready also falls when the input skid register
       is full.
     - workload run, which must print ``line_rate_pct`` 100, and spacing run,
       with one-beat frames offered every cycle
   * - D8
     - Across the descriptor queue's rows the table columns (about 40 um), the
       skid column and the queue (43 um each) left about 31 um of 158 for the
       input stage, walker, match, realigner and output. About 1,600 SRAM
       inputs needing 50 ps of hold would have taken about 7,900 hold buffers
       that no budget held.
     - medium
     - Each band of rows has a width budget (Geneve Decapsulation Engine Specification, section 4.2). The queue stands in
       the north-east corner, out of the realigner's rows, and the realigner
       band is at least 30 um. SRAM clock pins are tapped about 50 ps early to
       cover their hold, and the remaining hold buffers are in the area budget.
     - first placement, with its congestion map and picture, and the hold
       buffer count after the clock tree
   * - D9
     - After a late walk, the verdicts of two frames can come in consecutive
       cycles, while the descriptor queue takes one every two cycles.
     - low
     - A one-entry hold ahead of the descriptor queue.
     - latency run, with the late-walk frame followed at once by a short frame
   * - D10
     - The power virus was said to cover all 16 strip offsets. Two-beat frames
       with four options reach 13 of them.
     - low
     - The claim is removed. Another run covers all 16 offsets.
     - offsets run, which fails if any offset is missing

The first reading also checked the following and found them sound: header
positions for all five encapsulations, strip offsets always 2 mod 4, skid buffer
bandwidth, port budgets, crossings between ``core_clk`` and ``cfg_clk``, the IR
conversion from 1.25 times to 1 times the power, the SRAM read to compare path,
the walker loop with next offsets computed ahead, 300 ps insertion with LVT
buffers, chain length, the ``cfg_rst_n`` request handshake, the table clear
length, jumbo frames, and the skid depth for a 63-option walk.

2. Findings of the second reading
=================================

A second reading of the revised specification found four more faults. They
were found by reading alone, and nothing was run. The following table gives
them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Registering the incoming readies (``m_axis_tready``, ``m_desc_ready``,
       ``s_axil_bready``, ``s_axil_rready``) makes a valid/ready output send a
       transfer twice or lose one, because its register cannot choose between
       holding and advancing without the current ready.
     - high
     - The four incoming readies are exempt from the rule of no logic ahead of
       the input flop. Each selects hold or advance of its own output register
       in its arrival cycle, budgeted after the 330 ps or 800 ps input delay
       (Geneve Decapsulation Engine Specification, section 2).
     - backpressure run, with random readies, a sink that waits for valid,
       and ``s_axil_bready`` and ``s_axil_rready`` held low
   * - R2
     - A 66-byte tunnel frame (Ethernet 14, IPv4 20, UDP 8, Geneve 8, 16 bytes
       of options) ends with its last option, ``tlast`` on beat 1 with two
       bytes kept. It has no inner byte, and a descriptor sent without a frame
       would mispair every later frame.
     - high
     - A tunnel frame with *L* <= *S* is malformed and dropped (Geneve
       Decapsulation Engine Interface, section 3.2, step 10).
     - corners run
   * - R3
     - Sending the first beat and the descriptor only when both sinks are
       ready can deadlock with a sink that waits for valid. With independent
       channels, a reset of the core can leave them mispaired.
     - high
     - The channels are independent, with at most one frame ahead on either
       (Geneve Decapsulation Engine Interface, section 3.6). Open-frame flags
       that survive a reset of the core alone send the missing half after it,
       an ABORTED descriptor or a one-byte frame (Geneve Decapsulation Engine Specification, section 7).
     - backpressure run and core_reset run
   * - R4
     - Fragmented outer IPv4 packets were decapsulated. The first fragment
       lost its outer header and the host could not reassemble the packet.
     - medium
     - IPv4 with MF set or a nonzero fragment offset is non-tunnel and passes
       unchanged, with FRAGMENT set in its descriptor (Geneve Decapsulation
       Engine Interface, section 3.2, step 4c).
     - corners run

3. Findings during implementation
=================================

Two more faults of the specification were found while the design was built
and tested. The following table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5
     - The table hash summed the key and its 12-bit rotation. That sum repeats
       its lower half in its upper half, so the folded hash reached only 128
       of the 256 buckets for any seed, one bucket took 3.2% of keys, and the
       VNI table could hold at most half its 512 entries. The reference model's
       own placement helper loaded only 175 of 460 VNI entries.
     - high
     - The rotation is 7 bits. Every bucket is reached, a collision under one
       seed does not carry over to another, and 64 types of one class never
       share a bucket three ways (Geneve Decapsulation Engine Interface,
       section 3.3).
     - tables run, which loads 460 VNI entries by cuckoo insertion, fails if
       any of them is not placed, and looks each one up under traffic. Its
       insertion placed 175 entries before the fix, and all 460 once the
       bench's own retry bound was corrected (run r15)
   * - R6
     - The input hold bounds the walk still owed by half the unwalked option
       words. The power virus carries four options in up to 72 bytes of option
       area, for which the bound reads 8 or 9 cycles while the walk takes 2.
       A limit of 7 cost the workload 0.3% of line rate. A limit of 8 keeps
       line rate, but a frame behind 63-option frames then left after 15
       cycles in one stream.
     - medium
     - The hold counts only the words that a frame has delivered and allows 8
       owed cycles. The workload keeps line rate and the overload run passes
       with seed 1. A stream that puts a frame with few options right
       behind a long walk can still exceed 14 cycles, because the bound cannot
       tell long options from short ones before the walk. The fix is an
       owed-walk count that runs ahead of the walk along the stored next
       offsets.
     - overload run and workload run. Over seeds 1 to 32 each of the two
       runs failed with 10 seeds: a frame with up to six options left after
       15 or 16 cycles, and the workload lost one cycle in 2800 (run r16).
       The hold was replaced after RTL freeze (section 4), and both runs now
       pass with seeds 1 to 40

4. Findings on the scouted input hold
=====================================

The input hold of item R6 was replaced after RTL freeze by a count of owed
options with a scout in each option window (run r17). The change was read
against the requirements and the specification in the same way, and the
following table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The scout read headers only up to word 46, and every word past it was
       owed as one option. A stream of 5-beat frames with two 24-word options
       each, every one followed by a 2-beat frame, took 140 beats in 159
       cycles, and 6-beat frames with seven 9-word options took 200 in 240,
       although both keep to two options per 64 bytes of option area.
     - high
     - The scout also reads the headers of the previous beat from a
       registered copy of its next offsets, so it keeps up over the whole
       option area, and the beats still to come are counted from the next
       known header (run r18). Both streams then kept line rate.
     - spacing run, whose rate phase sends 1- to 6-beat frames at that
       density. It failed with seeds 24 and 31 before the fix
   * - H2
     - A frame directly behind one whose last two beats carry many one-word
       options is accepted before the count has seen them. A 2-beat frame
       with two options behind a 6-beat frame with 23 one-word options in its
       last two beats left after 17 cycles.
     - high
     - None in the hold. The count of cycle -2 cannot see beats that reach
       the bus in cycles -1 and 0, and the ready is registered. Counting such
       beats as one option a word would hold every frame start behind a
       frame whose option area is still arriving, and lose line rate within
       the specified density. The Geneve Decapsulation Engine Interface,
       section 3.7, states the exception.
     - dense_tail run, outside the sign-off bench, which fails with every
       seed at 16 cycles. The miss stands open
   * - H3
     - At the power virus's density the count sits at its limit at every
       frame start, so a table command, which takes both lanes for a cycle,
       cost one input cycle. Twenty commands cost 15 cycles in 815.
     - medium
     - None. Both lanes are busy in every cycle at that density. The
       Geneve Decapsulation Engine Interface, section 3.6, states the cost
       above two options per 64 bytes of option area.
     - not covered by a run
   * - H4
     - The holds' limits read as if each window were compared with them,
       which would leave the second term of ``walk_hold`` dead.
     - low
     - The text says that the sum of both windows' owed cycles is compared.
     - review only
   * - H5
     - The latency table walked the last options in cycles 6 to 8. The
       windows load at the end of the bus cycle, so the walk runs in cycles 7
       to 9 and the frame closes in cycle 10.
     - low
     - Table corrected. The result in cycle 11 and the first beat in cycle
       13 stand.
     - latency run, probed cycle by cycle

The refined count of run r18 was read again. Streams with no more than two
option headers in any 64 bytes of option area kept line rate in every case
tried, and no cycle was found in which the count owed less than the walk that
followed. The following table gives the findings of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H6
     - The count cannot see the three beats accepted just before a frame's
       first beat, which may belong to the frame two ahead. A 4-beat frame
       with 16 one-word options in its third-to-last beat put the 2-beat
       frame behind it at 16 cycles, and a dense 2-beat frame two ahead put
       a late-walk frame at 15.
     - medium
     - None in the hold, as for H2. The exception in the Geneve
       Decapsulation Engine Interface, section 3.7, now names any of the
       three beats, whichever frame it belongs to.
     - dense_tail and dense_ahead runs, outside the sign-off bench, which
       fail with every seed at 16 and 15 cycles. The miss stands open
   * - H7
     - Five one-word options at the start of a 5-beat frame's option area,
       followed by two long options, keep two options per 64 bytes on
       average but took 150 beats in 237 cycles, because each arriving word
       past the scout is owed as an option while the scout crosses the
       bunch.
     - medium
     - The line-rate condition is two option headers per 64 bytes taken
       over the frame's option area, as the requirements give it. The hold
       now counts the headers of every arrived beat exactly, by doubling the
       next-offset links over the beat's sixteen words (run r27), and the
       6-beat frames keep line rate. 5-beat frames lose a cycle in six,
       because the hold owes each beat still to come two headers. Three
       attempts are recorded: a refined count (run r18), a second
       look-ahead header (missed the clock) and the exact count. The miss
       stands open, and the Geneve Decapsulation Engine Interface, section
       3.6, states it.
     - bunched run, outside the sign-off bench: 83.8% and 100% (63.3% and
       86.1% before the exact count). It fails
   * - H8
     - Two table commands eight cycles apart, at cycles -1 and 8 of a
       frame's wait and walk, cost it two cycles and gave 15, with the
       walker's stall forced in a scratch copy of the testbench.
     - low
     - Not reachable at the port. The AXI4-Lite slave spends eight
       ``cfg_clk`` cycles on each request, so even a master with no idle
       cycles brings table commands 16 cycles apart. A command costs a
       frame a cycle only at cycles 7 to 9 of the late walk (5 to 8 for the
       IPv6 and plain IPv4 forms), so two cannot meet one walk. No design
       change.
     - table_burst run, beside the sign-off bench: the fastest master's
       commands, swept over 48 offsets against the late-walk frame in its
       three forms, keep every frame within 14 cycles
   * - H9
     - The interface called the power virus two options a beat, but its
       first beat carries three option headers.
     - low
     - Text corrected.
     - workload run


5. Findings on the output catch-up
==================================

In release 1.3 the skid buffer passes over stored beats that the realigner
would only drop, and the lag hold acts on every frame start. The change was
read against the requirements and the specification in the same way, without
the RTL, and the following table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The memories section named one frame index, at the buffer's read side,
       as the source of strips and verdicts. A one-beat tunnel frame that
       takes the bypass into an empty window leaves the read side before its
       strip is stored, so that index has moved on to the next frame while
       the window still needs the strip. A lone such frame would never
       leave, and one followed by a non-tunnel frame would leave unstripped.
     - high as written
     - The realigner keeps its own head frame, whose strip and verdict come
       from the head registers that advance as it takes each frame. The
       read-side index serves only the passing over. The memories section now
       states both.
     - single_frames run (1, 2, 3 and 7 beats each followed by idle),
       spacing run's one-beat groups
   * - L2
     - The specification still said that a frame right behind an exempt frame
       can leave after 15 cycles, while the Geneve Decapsulation Engine
       Interface, section 3.7, gives it 14.
     - medium
     - Text corrected. With the passing over, these frames meet 14 with
       seeds 1 to 32.
     - dense_tail, dense_ahead and lag_exempt runs
   * - L3
     - The passing over relies on header beats from the third up to the beat
       before the strip offset never being written, which the memories
       section did not say. Followed as written, a frame with strip offset
       346 would be cut at byte 154. The rule needs a last beat to be written
       even where it lies before the strip (a malformed frame of 200 bytes
       with strip offset 346 ends in its fourth beat), and no unwritten beat
       to take the bypass.
     - low
     - Stated in the memories section. The skid buffer already keeps both
       conditions.
     - offsets run (strip offsets into the sixth beat), corners run


6. Findings on the skid drain and start spacing
===============================================

In release 1.4 a skid buffer read takes its half ahead of an arriving beat,
which waits a cycle in a register, and ``s_axis_tready`` falls for one cycle
after every one-beat frame. The change was read against the requirements and
the specification in the same way, without the RTL, and the following table
gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A one-beat frame accepted in cycle 0 must hold ready low in cycle 1,
       so the ready flop's input takes ``s_axis_tvalid`` and
       ``s_axis_tlast`` of cycle 0. The port register section allowed logic
       from the pins only for the four incoming readies and the stream
       input's first entry, and the integration notes told the neighbour the
       same.
     - medium
     - The exception is stated in the port register section, with its
       budget of 478 ps, and in the integration notes. The frame-start holds
       already took these pins before the change.
     - sign-off timing (input to register paths), spacing run
   * - S2
     - A frame with strip offset 346 stores beats 0 and 1, and its beat 5
       arrives in the half of beat 0 while the read side passes over beats
       0 and 1, so beat 5 waits. If the bypass judged an empty buffer from
       written beats, beat 6 would bypass ahead of beat 5.
     - medium as written
     - The memories section states that the write pointer and the count of
       stored beats advance on arrival, so a waiting beat closes the bypass.
       The skid buffer already counts that way.
     - offsets run (strip offsets into the sixth beat), corners run
   * - S3
     - The lag hold's derivation said the owed beats drain at a beat a cycle.
       After the window was full, a beat that arrived meanwhile waits for
       the half that the next read wants, so that read loses one cycle, and
       one-beat frames leave one every two cycles.
     - low
     - The derivation states both shortfalls and the run that covers them.
       No stream of the bench takes a frame past 14 cycles through them.
     - lag_backlog, lag_exempt and lag_stream runs
