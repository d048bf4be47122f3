..
   ----------------------------------------------------------------------------
   specification.rst   Specification, floorplan and clocking of geneve_decap
   ----------------------------------------------------------------------------

=========================================
Geneve Decapsulation Engine Specification
=========================================

1. Design
=========

``geneve_decap`` removes the Geneve tunnel from every frame of one 400 Gb/s
receive port. It parses the outer Ethernet, IPv4 or IPv6, UDP and Geneve
headers, walks the Geneve options two at a time, matches each option against a
512-rule class and type table, copies the data of matched options into metadata
slots and looks the VNI up in a 512-entry tenant context table. The inner frame
leaves realigned to byte lane 0, and a 512-bit descriptor for each frame leaves
on its own channel. Frames that are not Geneve tunnels pass unchanged. What is
seen at the ports is given in the Geneve Decapsulation Engine Interface, and the
units and their internal interfaces in the Geneve Decapsulation Units.

The block is one flat level in ASAP7, clocked at 1.2 GHz, with 72,324
standard cells after synthesis and twelve SRAM macros (section 3.1). Sizes,
powers, drops and delays that were estimated before the first synthesis are
marked as estimates, and measured figures name the run that gave them.

Data flows west to east. The input stage registers each beat and hands it on
one beat bus both to the skid buffer and to the header parser and option walker.
The walker takes two option TLVs a cycle from one of two option windows. Each
walked option carries its hash to one of the two ``option_match`` lanes, which
read a bucket and an action row and select the matching way in the SRAM's output
cycle. The extractor fills the slots, the VNI lookup reads two candidates in
each of two banks, and ``frame_control`` turns the result of each frame into a
verdict and a descriptor. The realigner reads the frame back from the skid
buffer, drops the first *S* bytes and shifts the rest to lane 0. The output
stage sends beats and descriptors on the east edge.

The block is cut-through. A frame starts to leave once its verdict is known, so
frames longer than the 128-beat skid buffer pass. The walker keeps line rate
while a frame's option area holds no more than two option headers per 64
bytes, and in the power virus, with one exception. A 5-beat frame whose
headers are bunched at the start of its option area keeps 83.8% (run r27),
because the hold, decided two cycles ahead, must owe each beat still to come
two headers. The walker's loop is two chained selects, because the next offset of every option word (position + 1
+ length) is computed ahead, and it closes in about 430 ps of the 833 ps cycle.

The number of metadata slots, ``METADATA_SLOTS``, is the sizing parameter (8
planned, 4 to 12 accepted). It is 4, the accepted value whose cell count came
nearest the hand-off sheet's estimate of 47,000 cells (run r03).

2. Port registers
=================

Every port passes through exactly one flop inside the block, with no logic
between pin and flop, except the four incoming readies, the stream input's
first entry and the ``s_axis_tready`` flop, which takes ``s_axis_tvalid`` and
``s_axis_tlast`` through its frame-start holds. The following table gives the
register at each group of ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Register at the port
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - input register of two entries, whose first entry takes the pins or
       the second entry through a two-input select
   * - ``s_axis_tready``
     - flop, reset from the second synchronizer stage, whose input takes
       ``s_axis_tvalid`` and ``s_axis_tlast`` so that a frame start is held
       only where no frame is open and never in the cycle after a one-beat
       frame
   * - ``m_axis_*`` outputs, ``m_desc_data``, ``m_desc_valid``
     - output register, with a second entry behind it
   * - ``m_axis_tready``, ``m_desc_ready``
     - no flop, hold or advance of the output register in the arrival cycle
   * - ``s_axil`` address and write data inputs
     - input register
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - flop, reset from the second synchronizer stage of the cfg domain
   * - ``s_axil_b*`` and ``s_axil_r*`` outputs
     - output register
   * - ``s_axil_bready``, ``s_axil_rready``
     - no flop, hold or advance of the response register in the arrival cycle
   * - ``scan_in``, ``scan_out``
     - first and last flop of a chain

A valid/ready output register that sees only the previous cycle's ready cannot
tell whether its transfer has just happened, so it would send a transfer twice
or lose one. The four incoming readies therefore select hold or advance of their
own output registers in the cycle in which they arrive. The second entry behind
each stream output register gives the pipeline a registered ready, so no ready
reaches further than the output register.

The following table gives the time left for the ready logic, from the port
budgets, before derate and setup.

==================== ============ ============ ============== ==================
Ready                Period       Input delay  Setup margin   Loads
==================== ============ ============ ============== ==================
``m_axis_tready``    833.3 ps     330 ps       25 ps          578 flops
``m_desc_ready``     833.3 ps     330 ps       25 ps          513 flops
``s_axil_bready``    1,666.6 ps   800 ps       25 ps          3 flops
``s_axil_rready``    1,666.6 ps   800 ps       25 ps          35 flops
==================== ============ ============ ============== ==================

This leaves 478 ps for a buffer tree to 578 enables on the stream side, about
440 ps after the 5% derate and flop setup (estimate). ``s_axis_tvalid`` and
``s_axis_tlast`` have the same 478 ps to the ``s_axis_tready`` flop, through
the open-frame test and the hold select. The two output channels
are independent masters. The output stage counts the frames that each channel is
ahead and offers at most one frame ahead on either, as the Geneve Decapsulation
Engine Interface, section 3.6, requires. A frame can start on ``m_axis`` in
the cycle after the last beat of the frame ahead.

The readies reach logic through a buffer at the port and nothing else, so
their hold paths are short. The port delays count from the register nearest
the mean arrival of the built tree, which the constraints choose when they are
read. The layout stages read them again whenever the wires are estimated
anew: chosen on unestimated wires, that register arrived 29 ps late, and
``m_axis_tready`` missed hold by 17.3 ps at the sign-off (run r12).

3. Size and outline
===================

3.1 Size
--------

The hand-off sheet estimated about 47,000 standard cells. At
``METADATA_SLOTS`` = 4 the synthesized netlist of release 1.4 has 72,324
cells, 16,628 of them flops, and the clock tree and hold repair add about
6,600 buffers after placement (5,842 hold cells in run r41). The following
table gives the cells of each unit, from a synthesis that keeps every module
whole (``make unit-cells``, at commit 3e0d429), which counts 1% more cells
than the flat netlist because no logic is shared across a unit's ports.
Since that commit the skid buffer has gained its 520-flop waiting register
(release 1.4).

======================= ========== ========== ======
Unit                    Cells      Flops      Share
======================= ========== ========== ======
``option_walker``       37,893     8,255      54.2%
``frame_realign``       8,415      1,568      12.0%
``stream_output``       4,973      1,677      7.1%
``frame_control``       3,182      997        4.5%
``stream_input``        2,932      1,162      4.2%
``skid_buffer``         2,224      358        3.2%
``header_parser``       1,955      273        2.8%
``vni_lookup``          1,694      270        2.4%
``metadata_extract``    1,439      260        2.1%
Other units and top     5,245      1,222      7.5%
All                     69,952     16,042
======================= ========== ========== ======

The estimate fell short in the option walker. Its two option windows hold 74
words each, with a 32-bit word, a 7-bit next offset and an 8-bit hash per
word, so 6,956 flops, and the walk's one-hot position takes every word from
up to 32 earlier words in each of two steps a cycle, for both windows. The
exact header count of the input hold (section 5) adds about 2,300 cells. The
realigner's 64-way byte shift of 512 bits and the registered output stage
come next. No logic was added to reach a size and none was cut to meet the
estimate.

3.2 Outline
-----------

The outline is a rectangle at 1.5:1 with its long edges west and east, sized
for a starting utilization of 53% that counts macros and cells. The following
table derives it from the plan's cell estimate and from the synthesized
netlist, which sets the floorplan now in use.

=============================== =============================== ============ ==============
Quantity                        Formula                         Plan         Synthesis
=============================== =============================== ============ ==============
Scan flops *F*                                                  10,000       15,833
Other cells *G*                                                 37,000       48,273
Cell area *A_C*                 with every flop at its scan     7,000 um2    10,883 um2
                                twin's area
Macro area *A_M*                6 x 33.25 x 46.8 + 4 x 16.72    12,848 um2   12,848 um2
                                x 42.0 + 2 x 8.36 x 42.0
Utilization *u*                                                 0.53         0.53
Core area *A*                   (*A_C* + *A_M*) / *u*           37,449 um2   44,835 um2
Core width *W*                  sqrt(*A* / 1.5)                 158.0 um     172.8 um
Core height *H*                 1.5 *W*                         237.0 um     259.5 um
Die                             core + 2.16 um on each side     162.3 x      177.1 x
                                                                241.4 um     263.8 um
=============================== =============================== ============ ==============

The synthesis column is the netlist of run r04 (64,106 cells with four metadata
slots). The width is rounded up to the 0.054 um site and the height to the 0.27 um row.
The outline is recomputed with the same formulas from the first synthesized
netlist, with every flop counted at the area of its scan twin, and is fixed at
RTL freeze. The bands of section 4 follow the width. SLVT cells are at most 35%
of all cells, and RVT and LVT are free.

4. Floorplan
============

4.1 Placement
-------------

The six table macros stand as one block in the north-west corner, in two
columns, with lane 0 in the west column and lane 1 in the east column. Each
column holds, from north to south, a VNI bank, the lane's hash table and the
lane's action table. Both columns face their pins into the channel between them,
where the walker loop, both match lanes and the VNI compare are placed. The west
column stands against the west core edge.

The skid buffer is a column of four 64x256 macros, standing on the south core
edge east of the table block, pins facing east. From the south it holds half 0
and half 1 of bank 0, then half 0 and half 1 of bank 1, because every bit of a
bank is written to both halves and read from either into one gate. The kit puts
the read pins at one end of the pin edge, so the lower macro of each pair is
turned R180, and the read pins of the pair face each other across the gap
between them. The middle gap then carries only nets that cross the column. The
descriptor queue is two 64x256 macros in the north-east corner, pins facing
east to the descriptor output strip, out of the rows that the realigner uses.
The realigner fills the rows below the queue east of the skid column, laid out
in byte-lane order towards the east pins, and the stream output stage lines the
east edge. The input stage, parser, option windows, table access and the
AXI4-Lite side stand in the south-west, below the table block and beside the
west pins.

Every macro has a 5 um halo. Macros that face each other with no pins between
them stand 5 um apart, so their halos coincide, and no halo is kept towards the
core edge. The kit's SRAMs have their pins on M4 along the west edge in R0, so
an east-facing macro is placed MY or R180. A macro turned R180 stands half an
M4 track higher than the grid, which brings its pins back onto the tracks.
Signals cross macros on M5 to M7. The following table gives the macro positions
at the estimated outline, in core coordinates from the south-west corner,
before snapping.

======================= ================ ================ ========
Macros                  x (um)           y (um)           Orient
======================= ================ ================ ========
VNI bank 0              0 to 16.72       195.0 to 237.0   MY
Hash table, lane 0      0 to 16.72       148.0 to 190.0   MY
Action table, lane 0    8.36 to 16.72    101.0 to 143.0   MY
VNI bank 1              45.78 to 62.50   195.0 to 237.0   R0
Hash table, lane 1      45.78 to 62.50   148.0 to 190.0   R0
Action table, lane 1    45.78 to 54.14   101.0 to 143.0   R0
Skid buffer 0 to 3      67.50 to 100.75  0 to 202.2       R180, MY
Descriptor queue 0, 1   105.75 to 139.00 138.4 to 237.0   MY
======================= ================ ================ ========

The skid macros are stacked from the south edge with gaps of 5, 15 and 10 um,
and the queue macros 5 um apart from the north edge. Every net between the
west half and the realigner crosses the skid column through the gaps or over
the macros on M6 (run r08), and most cross level with the bottom of the table
block, where the option windows and the walker meet the beat bus. The middle
gap, at that level, is therefore 15 um and its rows hold no cells, so the
whole gap carries wires. The gap between the halves of bank 0, which few nets
cross, gives up 5 um to it (run r28).

4.2 Width budget
----------------

Each band of rows must fit its macros, halos, channels and logic into the core
width. The table channel takes what is left in the north rows, and must not
fall below 24 um. The realigner band must be at least 30 um wide. The following
table gives the budget of each band at the estimated width of 158.0 um.

=============================== ============ ============ ============
Item (um)                       Tables and   Tables below Skid column
                                queue,       the queue,   below the
                                y 133 to 237 y 101 to 133 tables,
                                                          y 0 to 101
=============================== ============ ============ ============
Table columns, 2 x 16.72        33.44        33.44
Halos on the channel side       10.00        10.00
Walker and match channel        19.06        19.06
Input and front-end logic                                 62.50
Gap west of the skid column     5.00         5.00         5.00
Skid column                     33.25        33.25        33.25
Gap or halo east of the skid    5.00         5.00         5.00
Descriptor queue                33.25
Queue halo, pin side            5.00
Descriptor output strip         14.00
Realigner, at least 30                       30.00        30.00
Stream output, spill                         22.25        22.25
Total                           158.00       158.00       158.00
=============================== ============ ============ ============

The gaps add up to 30 um, as with three 10 um gaps before run r28, so the
skid column ends at 219.4 um, and the rows above its halo
(224.4 um to the core's top) have its width free for logic. The table block is 136 um tall, which leaves the input
band 96 um of rows below its halo. Outside macros, gaps and halos about 18,200
um2 is left for 7,000 um2 of cells, a mean placement density of about 38%.

The upper two skid macros face the descriptor queue across one 5 um gap. Their
pins escape on M4 into that gap and climb to M5 to M7 over the skid column on
their way to the realigner. Along the pin edge of the skid column, below the
descriptor queue's halo, a strip of 6 um beyond the halo is kept free of
cells, so that the read-data and write-data wires find tracks beside the pins
(runs r08 and r19). Global placement also swells cells wherever the routes of a
trial placement fill more than 90% of their capacity (run r12).

Each gate that selects between the two halves of a skid bank takes one bit
from each half. The descriptor queue covers the rows between the halves of
bank 1, so that bank's 256 gates stand in the corner below the queue's halo.
These gates get two empty sites on each side in placement, which spreads
them over more rows of the corner (runs r23 and r24).

4.3 Pins
--------

The following table gives the pins of each edge, which match the port lists of
the Geneve Decapsulation Engine Interface, section 2, and the pitch that each
span needs. Spans keep 10 um from the die corners and are in die coordinates.

================ ============== ===== ============ ======= ===== ================
Edge             Ports          Pins  Span (um)    Layers  Mean  Tracks per pin
                                                           pitch and layer
                                                           (um)
================ ============== ===== ============ ======= ===== ================
West             ``s_axis_*``   579   y 10 to 98   M4, M6  0.152 6.3 M4, 4.8 M6
East, south part ``m_axis_*``   579   y 10 to 136  M4, M6  0.217 9.0 M4, 6.8 M6
East, north part ``m_desc_*``   514   y 136 to 231 M4, M6  0.186 7.8 M4, 5.8 M6
South            ``s_axil_*``,  151   x 10 to 152  M5, M7  0.94  19.6 M5 alone
                 ``scan_*``,
                 clocks, resets
================ ============== ===== ============ ======= ===== ================

The west edge carries 579 pins, the east edge 1,093 and the south edge 151
(AXI4-Lite 114, scan 33, clocks and resets 4), 1,823 in all. The stream input
stays below the table block, because its west column covers M4 at the edge.
``core_clk`` enters at the centre of the south edge on M5. Every pitch is at
least 4.8 tracks of its layer, so pin placement has room on every edge.

5. Latency
==========

The latency bound of 14 cycles is budgeted from the beat that carries a frame's
last option header, not from the parse. The worst case is an IPv4 frame with a
VLAN tag and IHL 15, whose option area lies at bytes 94 to 345, with its last
option headers ending in beat 5. The following table counts cycles from the
cycle in which the first outer beat is accepted.

====== ========================================================================
Cycle  Step
====== ========================================================================
0      first outer beat accepted at ``s_axis``
5      beat 5 accepted
6      beat 5 on the beat bus, written into its option window
7 to 9 last six options walked two a cycle, each hash formed in its walk cycle
       and presented to its lane's tables
10     bucket and action rows read, way compare, action select and
       extraction into the slots in the SRAM's output cycle, frame closed
11     ``result_valid``, verdict from the drop rules, descriptor assembled,
       queue bypassed
12     output registers loaded
13     first inner beat and descriptor on the ports, transferred at the end
       of the cycle
14     bound, one cycle spare
====== ========================================================================

The spare cycle covers one control table access during the walk, which takes a
lane's table port for one cycle. Table commands are carried out at least eight
cycles apart. The AXI4-Lite slave takes one request at a time and spends eight
``cfg_clk`` cycles on each, so commands reach the core at least 16 cycles
apart, and only one can fall in the three or four cycles of a walk in which
it costs the frame a cycle (table_burst run). The realigned data
waits at the output stage for its verdict. The same frame with IPv6 and a VLAN
tag, or plain IPv4, ends its option headers in beat 5 as well. The front end's
result is due by cycle 11 and the back end's first beat by the second edge after
it, as the Geneve Decapsulation Units, sections 4.2 and 4.4, give.

A frame with more options than its beats can carry at line rate would delay the
frames behind it, so the walker holds the input at frame starts. The hold
counts the option headers of each beat exactly. While a beat is on the bus,
every one of its sixteen words is taken as an option header, and its next
offset (position + 1 + length) is followed through the beat by doubling the
links four times, so that each word gets the number of headers from it to the
beat's end or the option end, and the first header past them. The links stay
one-hot, so each doubling step is one level of AND-OR selects, and a step adds
a count below its span, which sets a bit rather than needing an adder. The
table is registered with the previous beat.

Each option window has a scout that steps a whole beat a cycle, from the cycle
in which the parser's header record arrives. It enters the previous beat at
its header word, takes the count and the next header from that beat's table,
and so stays on the last beat that has arrived, ahead of the walk. The first
beat is stepped in the header cycle from its three option words (12 to 14),
which are followed in the window, because the option end arrives only with
the second beat. The following table gives the options that each window is
taken to owe.

================================= ============================================
Window                            Options owed
================================= ============================================
no frame, a frame already walked  none
or a frame without a walk
before its header record          one for each option word that has arrived,
                                  from word 12 to word 16 *b* - 2 after *b*
                                  beats
after its header record           those counted by the scout and not yet
                                  walked, those of the scout's step in this
                                  cycle, and two for each beat still to come
                                  from the next header's beat to the option
                                  end
================================= ============================================

An option that spans whole beats leaves no header in them, so the beats still
to come are counted from the beat of the next header, and none are owed once
that header is at or past the option end. No word that has arrived is owed as
an option of its own, so frames whose option headers are bunched at the start
of a long option area are held only for the headers they carry (run r27).

A window owes half its options in walk cycles, rounded up. The next frame to
reach the bus takes the window of the older frame. The count of cycle -2
decides a first beat accepted in cycle 0, because the holds and the ready are
both registered. The following table gives the two holds, which compare the
older window's owed cycles or the sum of both windows' owed cycles with a
limit.

====================== ============================== ==========================
Hold                   High while                     Used for a first beat
====================== ============================== ==========================
``walk_hold``          the older window owes more     behind a frame that was in
                       than three cycles, or the two  a window in cycle -2
                       windows together more than
                       five
``walk_hold_unseen``   the two windows together owe   behind a frame whose first
                       more than three cycles         beat reached the bus in
                                                      cycle -2 or later
====================== ============================== ==========================

Under ``walk_hold`` the frame ahead holds the younger window. The older frame
is walked by cycle 0 and closes by cycle 1, when the new frame's first beat
reaches the bus, and the frame ahead is walked by cycle 2, before the new
frame's header is parsed in cycle 3. Under ``walk_hold_unseen`` the frame ahead
still has to take the older window, so both frames in the windows are walked by
cycle 0 and the younger one closes by cycle 1. A table access in those cycles
moves both one cycle later and takes the spare cycle of the table above. The
beats that the count has not seen, of the frame ahead or of the frame two
ahead, are taken to carry at most two option headers each, and so are the
beats of an option area still to come. A beat with more headers among them
can delay the new frame past the bound (Geneve Decapsulation Engine
Interface, section 3.7).

No hold decided in cycle -2 can close that gap. The ready is registered, so
the decision for cycle 0 is made from the count of cycle -2, and the beats
accepted in cycles -2 to 0 reach the bus only after it. Their headers are
known only once they are on the bus. A hold that owed each unseen beat its
largest count, 16 one-word options or eight walk cycles, would stop every
frame start behind a frame whose option area was still arriving, including
the 2-beat frames of the power virus, whose four options are within the
specified density. Line rate within that density is a requirement and the
latency bound is stated for it, so the hold keeps the density's two headers
a beat for unseen beats. Each header beyond two in those beats costs the
walk half a cycle, so a frame behind a denser beat in those three cycles
leaves within 14 cycles plus that half a cycle a header, rounded up, at most
35 cycles (30 at most in the dense_tail run with seeds 1 to 32, run r41).

The count of cycle -2 holds the beats that reached the bus by cycle -3. The
last beat of the frame ahead reaches the bus by cycle 0, so at most three of
its beats are still to come, on the bus in cycles -2 to 0, and the options of
each can be walked from the cycle after. Walked two a cycle from cycle -2, the
options that both windows owe are done by cycle 2 when the sum is at most five
cycles, and this covers the walk that is busy when the beats arrive. A walk that
is free when a beat arrives takes its two options in the next cycle and keeps
pace with the beats, so it ends by cycle 1. A header whose first data words lie
in the next beat is walked a cycle later, by cycle 2. The frame ahead is thus
walked by cycle 2 in every case.

The walk holds cover the walk, not the output. The path from the skid buffer
through the realigner moves at most one beat a cycle, the input's own rate.
Once the output is behind, after a late verdict, a table command's cycle or a
dropped frame, a stream at full rate would never let it catch up, and every
frame behind would inherit the lag and add its own. Two measures keep the
bound. The skid buffer passes over stored beats that the realigner would only
drop, without reading them (section 8), so the output gains on the input
during dropped frames and outer header beats. ``frame_control`` counts the
beats on the bus that the realigner has not used and the skid buffer has not
dropped or passed over. Once the walks ahead have ended, these drain at about
a beat a cycle, because the skid buffer gives a beat every cycle while it
holds one, even while beats arrive every other cycle, and a cycle in which it
passes over beats removes one to four of them (section 8). Their sum with the
walk cycles still owed thus estimates the cycles until the output is free,
whatever made it late, and ``lag_hold`` stops a frame start while the sum
exceeds ten. The estimate runs short in two ways that the limit must cover.
A read can lose one cycle when the window gets room again after it was full,
because a beat that arrived meanwhile waits to be written into the half that
the read wants. One-beat frames leave at most one every two cycles (section
8), so the sum counts a backlog of them at half the cycles that it takes.
The lag_backlog run, whose streams put one-beat frames back to back behind
late verdicts, meets 14 cycles with seeds 1 to 32. The sum runs low after a long walk,
whose verdict and drops come later than it counts, so from a frame of more
than eight options, or a walk owing more than six cycles, the limit is seven
until the sum is back within it. With the limit of ten alone, a frame behind
a long walk left after 15 cycles (overload run). A limit of nine cost the
sign-off bench's spacing run one input cycle (200 beats in 201 offered
cycles), and eight up to 0.6% of line rate.
With both limits the overload, spacing, dense_tail, dense_ahead, lag_exempt
and lag_stream runs pass with seeds 1 to 32. The frames right behind exempt
frames meet 14 cycles, and streams within the rates with table reads and
dropped frames leave every frame within 14 cycles.

The power virus of section 11 meets ``walk_hold_unseen`` at every frame start
and owes exactly three cycles there, so it keeps line rate with no margin: the last two options of the frame being
walked, which the scout has already counted, and two cycles for the three option
words in the first beat of the next frame.

6. Clocks
=========

6.1 Clock trees
---------------

``cfg_clk`` is divided outside the block from the source of ``core_clk``, so
its rising edges coincide with every second ``core_clk`` rising edge. Both
clocks are timed together with no exception, and a path between the domains
gets one ``core_clk`` period. The following table gives the plan for each tree.

========================= ============================ ========================
Item                      ``core_clk``                 ``cfg_clk``
========================= ============================ ========================
Frequency                 1.2 GHz                      600 MHz
Period in the constraints 833.3 ps                     1,666.6 ps
Entry                     south edge centre, M5        south edge
Loads                     every core flop, clock gate  AXI4-Lite slave
                          and SRAM
Insertion delay at SS     300 ps target, 350 ps cap    within 15 ps of
                                                       ``core_clk``
Buffers                   LVT                          LVT
Trunk                     M5 and M6, twice the width   as ``core_clk``
                          and spacing
SRAM clock pins           about 50 ps ahead of the
                          register leaves
Uncertainty               setup 25 ps, hold 10 ps      setup 25 ps, hold 10 ps
========================= ============================ ========================

The 350 ps cap lets the chip balance the block with its neighbours on one clock
spine. The 300 ps target is only reached with LVT buffers around twelve
macros. Moving clock buffers out of hot spots lengthens the tree, so they are
moved only as far as the cap allows.

SRAM inputs need 50 ps of hold at every corner. The SRAM clock pins are tapped
from the tree about 50 ps ahead of the register leaves, which gives every SRAM
input that hold and gives the read paths into the compare and the realigner the
same 50 ps. The paths into the SRAM inputs lose it, and they are the short ones
(one register to the pin). Without the early tap about 1,600 SRAM inputs would
need about 7,900 hold buffers. Those that remain are counted in the 7,000 um2
of cells. Each tap is placed beside a tree buffer, where the tree's net
already runs, so that the net gains a pin and no wire, and the buffers that
drive tapped nets are BUFx24. The SRAM's own clock gate (section 8) stands
beside its tap and drives the wire to the macro, sized ICGx8DC. The gate's
clock pin loads a net five times as much as the tap buffer's, so it follows
the tap rather than taking its place (run r32). A pin far from every early
net of the tree, such as that of the descriptor queue's first bank in the
north-east corner, gets a repeater behind its gate. A tap moved out toward its pin instead loads
the tree net with its stub and delays every register behind that net, which
cost 13 ps of mean insertion delay (run r15). In release 1.1 (run r34) the
SRAM clock pins led the registers by 31.0 to 100.0 ps. The tenant context
table's banks led by 31.0 and 48.4 ps and the descriptor queue's first bank
by 39.4 ps, and for these the hold repair covers the rest of their inputs'
hold. All twelve taps of that run hang on one early tree net, which carries
28 loads. Spread over more nets, they left the mean insertion delay as it
was and made four SRAM pins late (run r35).

The ``cfg_clk`` tree is balanced to ``core_clk`` by a chain of buffers at its
root, sized at the tree stage on estimated wires. Extraction reads the
``cfg_clk`` tree later against ``core_clk`` than that estimate, so the chain
aims below the mean of ``core_clk`` by that lag. The lag depends on the tree:
-0.8 ps in run r17, 10.4 ps in run r18, 12.7 ps in run r22 and 21.4 ps in
run r26 (-14.3 ps at the tree's estimate, +7.1 ps extracted at SS). The aim
is therefore 21.4 ps, the extracted lag of run r26, in place of a first
guess of 14 ps. In run r34 the extracted balance was -11.0 ps, -8.0 ps
and -8.4 ps at SS, TT and FF, within the 15 ps limit.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with a 5%
derate early and late. The SRAM views are typical only and take a 10% derate,
so timing on SRAM paths is an estimate. The read path from a table SRAM through
the way compare takes about 570 ps of 833 ps.

6.2 Constraints and exceptions
------------------------------

The following table lists every constraint that departs from plain clocks and
port budgets, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraint
     - Reason
   * - ``cfg_clk`` period of 1,666.6 ps
     - exactly two ``core_clk`` periods, so that the timer's edge pairing does
       not drift into a false setup window
   * - ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``
     - selects the mode
   * - Reset pins bounded by 833.3 ps to the first synchronizer stage, with no
       hold check
     - the pins are asynchronous and the synchronizer resolves them, and the
       bound keeps the wire short instead of cutting it
   * - SRAM cell delays derated by 10%
     - the SRAM views are typical only
   * - Scan ports timed at the stream budgets in ``func``
     - no port is left unconstrained in ``func``

There are no false paths and no multicycle paths.

7. Resets
=========

Each domain has its own ``reset_sync``, three plain flops on its clock. The
second stage drives ``rst_early`` to the port ready flops and the third drives
``rst`` to the rest of the domain, so the readies fall one cycle ahead of the
logic behind them and no port accepts a transfer while that logic is in reset.
Resets act synchronously, because the kit's scan flops have no reset pin. Only
control state is reset (valid bits, pointers, state machines, counters,
registers). Data registers are loaded under an enable and have no reset. A
reset pin must stay low for at least four cycles of its clock with the clock
running. The edges at which a domain enters and leaves reset are given in the
Geneve Decapsulation Engine Interface, section 6.

The following table gives what each reset does inside the block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Action
   * - ``core_rst_n`` alone
     - Every core unit returns to idle and frames in flight are dropped. After
       release ``table_access`` writes 0 into one address of all six table
       macros each cycle for 256 cycles, and ``s_axis_tready`` stays low until
       it ends. ``core_busy`` holds the AXI4-Lite address and data readies low,
       and a request already passed to the core is answered with SLVERR.
       The open-frame flags are kept when ``core_rst_n`` falls at least three
       ``core_clk`` cycles after ``cfg_rst_n`` last rose and rises no later
       than ``cfg_rst_n`` next falls. Resets closer than that may clear them,
       because ``open_flag_clear`` is the AND of both domains' ``rst`` and the
       cfg domain leaves reset only at the fourth ``cfg_clk`` edge after its
       pin rises.
   * - ``cfg_rst_n`` alone
     - ``axil_slave`` returns to idle and drops a response not yet taken. A
       request already passed to the core completes there and its answer is
       discarded.
   * - Both together for at least four ``core_clk`` cycles
     - As each alone, and ``open_flag_clear`` also clears the four open-frame
       flags.

The four open-frame flags survive a reset of the core alone. They record a frame
partly accepted at the input, a frame partly sent, a first beat sent without its
descriptor, and a descriptor sent without its first beat. After the reset the
input discards beats up to the next ``s_axis_tlast``, and the output closes a
part-sent frame with a one-byte beat and sends the missing half of a pair (an
ABORTED descriptor or a one-byte frame). These go out during the table clear, so
both output channels again hold the same number of frames and descriptors.
Every valid output is low while its domain is in reset, and no control output is
unknown after reset.

8. Memories
===========

All twelve macros are single-port, with full-word writes and one cycle of read
latency. Their read data is used only in the cycle after the read. The
following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 7 33 18

   * - Use
     - Macro
     - Count
     - Organisation
     - Accesses
   * - Option hash table, one per lane
     - ``fakeram_256x64``
     - 2
     - 256 buckets of two 32-bit ways (valid, class, type)
     - one read a cycle
   * - Option action table, one per lane
     - ``fakeram7_256x32``
     - 2
     - one row per bucket, a 16-bit action per way (first slot, extract
       length of 1 to 4 words)
     - one read a cycle
   * - Tenant context table, two banks
     - ``fakeram_256x64``
     - 2
     - 64-bit entries (valid, VNI, context)
     - two reads a frame
   * - Skid buffer
     - ``fakeram7_64x256``
     - 4
     - 64 words of two beats (1,024 bits)
     - one write and one read a cycle
   * - Descriptor queue
     - ``fakeram7_64x256``
     - 2
     - 64 descriptors of 512 bits
     - one write or one read a cycle

The two lanes hold identical copies of the option tables. A bucket write
commits the hash bucket and its action row in both lanes in one cycle, so a
lookup sees either the whole old bucket or the whole new one. A control access
takes a lane's port for one cycle and a lookup in that cycle waits one cycle.

The skid buffer is split into two halves, macros 0 and 1 (half 0) and macros 2
and 3 (half 1). Beat *n* of the stream goes to half *n* mod 2 at word (*n* / 2)
mod 64, and each macro of a half holds 256 bits of the beat. Consecutive beats
take alternate halves, so a write and a read go to different halves in most
cycles and the buffer takes one beat and gives one beat every cycle. Where an
arriving beat is due in the half that the read wants, the read goes first and
the beat waits one cycle in a 512-bit register (``wait_data``). It is written
in the next cycle, to the half that the next arriving beat does not use, and a
read of that half waits for it. Beats that arrive every other cycle would
otherwise take the half that the read wants each time, and a backlog would
drain no faster than it builds. The read side therefore gives a beat every
cycle while it holds one, except in a cycle in which it passes over beats
(below) or in which both halves are written. No beat ever waits for a
following beat, so a lone one-beat frame leaves as soon as its verdict is
known. Pointers count beats, not words. The write pointer and the count of
stored beats advance when a beat arrives, so a beat in ``wait_data`` counts as
stored, closes the bypass and counts toward the full mark.

Header beats from the third up to the one before the beat holding the strip
offset are never written, because the strip is known by the time the third
beat arrives. A frame's last beat is always written, even where it lies before
the strip (a malformed frame), and a beat that is not written never takes the
bypass.

The read side also passes over stored beats that the realigner would only
drop. In a cycle without a read it advances its pointer by up to four beats of
a frame whose verdict is a drop, or by the first and second beats of a frame
whose strip is known, where they lie before the strip. A frame's last beat is
always read, because the realigner ends the frame on it. ``frame_control``
gives the strip and verdict of the frame of the next beat to leave, which it
finds by counting the last beats that have left, read or bypassed. This index
runs ahead of the realigner's head frame, whose strip and verdict still come
from the head registers that advance as the realigner takes each frame. Each
beat carries its position in its frame into the realigner's window, so that a
beat after passed-over header beats is not taken for a header beat.

The descriptor queue writes in even cycles and reads in odd ones. It is
bypassed while empty, so a descriptor goes straight to the output register when
nothing waits ahead of it. Descriptors come at most one every two cycles on
average. A one-entry hold in ``frame_control`` takes a second verdict that
follows a late walk in the next cycle. The output stage starts a frame as soon
as its descriptor is loaded, in consecutive cycles where the frame ahead has
one output beat, because a tunnel frame can lose its header beat in the
realigner and so take one cycle fewer at the output than at the input.
One-beat frames leave at most one every two cycles, the queue's rate, which is
also the closest spacing of frame starts. A backlog of them, left by a stalled
sink or by a late verdict ahead, is therefore worked off only while frame
starts are further apart or held by ``lag_hold`` (section 5). A full skid
buffer, frame record store, option window pair or descriptor queue deasserts
``s_axis_tready`` through ``back_hold`` and never overflows.

Each SRAM is reached through its wrapper (``sram_64x256``, ``sram_256x64``,
``sram_256x32``). The kit ships no simulation model for ``fakeram7_64x256``, so
the project writes its own behind ``sram_64x256``.

Each wrapper clocks its macro through a clock gate of its own, enabled by the
macro's chip enable and by ``scan_en`` on its test enable. The macros' Liberty
views charge their clock pin on every edge, accessed or not, so an ungated
macro draws about 3.2 mW at TT whether it works or idles. The gate holds the
macro's clock in every cycle without an access. A macro that is not enabled
does nothing on an edge, and its read data is used only in the cycle after a
read, so the gate changes no port or register of the block. Note that the
simulation models set the read data unknown on an edge without an access. With
the gate that edge never comes, so the read data keeps its last value and a
use of read data outside the cycle after a read no longer shows as an unknown
in simulation.

9. Power grid and IR drop
=========================

9.1 Budget
----------

The limit is a static drop of 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so this equals 2.4% at the workload's own
power, 16.8 mV of 0.7 V. The following table shares it out and gives the
estimate of each share at the upper power estimate.

=================================== ========= =================================
Part                                Share     Estimate
=================================== ========= =================================
Bumps, M9 and M8                    10.0 mV   3.4 to 5.9 mV, bump itself
                                              excluded
M7, M6, M5 and their vias           4.0 mV    about 2 mV at mean density
Rails and via stacks to M5          2.8 mV    about 0.5 mV at mean density
Total                               16.8 mV
=================================== ========= =================================

9.2 Bumps
---------

Bumps sit on a 50 um array centred on the die, VDD and VSS alternating in a
checkerboard, so each rail has a bump about every 71 um. A bump serves the
block only where its pad lies wholly over the die. Along each side the array
takes the phase (a bump on the centre line, or the centre line midway between
two bumps) that puts more such bumps over the die. At the frozen outline, a die
of 177.12 x 263.79 um, that gives four columns at ±25 and ±75 um from the
centre and five rows at 0, ±50 and ±100 um, 20 bumps and 10 per rail. The
integration notes, section 6.1, ask the chip for this plan, and the sign-off
solves the drop for it. Each bump has a 16 um pad and feeds
every M9 strap of its net under the pad at three points along it. The block has
no supply pins.

9.3 Grid
--------

The following table gives the grid, layer by layer.

====== ========== ========= ============== ============ =======================
Layer  Direction  Width     Pitch per rail Share per    Role
                  (um)      (um)           rail
====== ========== ========= ============== ============ =======================
M1     vertical   0.018     every row      rail         cell rails
M2     horizontal 0.018     every row      rail         followpins over M1
M5     vertical   0.12      5.4            2.2%         feeds the rails and the
                                                        macros' M4 supply bars
M6     horizontal 0.288     5.4            5.3%         straps
M7     vertical   0.544     10.8           5.0%         straps
M8     horizontal 2.0       6.0            33%          interleaved, power only
M9     vertical   2.0       6.0            33%          interleaved, power only
====== ========== ========= ============== ============ =======================

The M5 sets start 0.3 um inside the west core edge. The core is a whole
number of M5 pitches wide, so one more set stands 0.3 um inside the east
edge, where the rows' last 5 um were otherwise fed from one end (run r22).
Rows shorter than the M5 pitch, between two halos or a halo and the core
edge, hold no cells but their end caps, since at most one set feeds them
(run r21).

The M6 straps run over the macros too, although M6 is the only horizontal
signal layer there. The M5 straps that feed a macro's M4 supply bars take
their current from the M6 straps that cross them. With the M6 straps cut
back to the outline of the skid macros, those M5 straps were fed from the
macro ends alone, and the drop at the skid macros reached 44 mV (run r23).

M8 and M9 are nearly solid, VDD and VSS straps alternating. A strap is at most
2.0 um wide, and the kit's rules require 1.0 um of space beside any M8 or M9
edge of 1 um or more, so 2.0 of every 6.0 um per rail, a third of each layer,
is the most a long-strap grid can hold. Straps on M5 to M7 take tracks that the
realigner needs, and they are kept at these pitches.

9.4 Sheet estimate
------------------

The power virus is estimated at 60 to 120 mW for the cells at TT, plus 23 mW
for the SRAMs at the specification's figures (2.5, 1.5 and 1.0 mW per macro),
83 to 143 mW in all. Over the 37,449 um2 core that is 119 to 204 mA per rail,
or 3.2 to 5.5 uA/um2.

The kit gives no resistance for M8 and M9, so 0.34 and 0.36 ohm/sq are
assumed. At a third of each layer a rail sees about 1.04 ohm/sq. A sheet of that
resistance, loaded evenly and held at its 10 bumps over 16 um pads, was solved
on a 1 um grid. Its largest drop is 3.4 mV at the lower power and 5.9 mV at the
upper, in the south corners, which lie farthest from the bumps. The same
estimate for M5 to M7 with one via array at each crossing gives about 2 mV, and
for the rails with their via stacks about 0.5 mV, both at the mean density of
the upper power.

The realigner band and the stream output stage along the east edge are the
expected hot spots, with the skid buffer read path beside them. Their local
density can be about twice the mean before the M5 to M7 share runs out. The
first answer to a hot spot is to spread its cells, not to add straps that take
the realigner's tracks. These estimates are replaced by the first static IR run
at the workload's activity.

10. Scan
========

Every flop is a scan flop, and every clock gate takes ``scan_en`` on its test
enable. The following table gives the scan plan.

=============================== ===============================================
Item                            Plan
=============================== ===============================================
Chains                          16, balanced to within one flop
Flops per chain                 1,002 or 1,003 (run r34)
Stitching                       by location after global placement
Order                           behind the clock tree, each chain in groups of
                                flops that share a clock net
Ports                           ``scan_in[15:0]``, ``scan_out[15:0]`` and
                                ``scan_en`` on the south edge
Domain changes                  each chain keeps each clock domain together and
                                changes clock at most once, through a lockup
                                latch
Synchronizers                   no chain ends on a synchronizer's first stage
Shift                           100 MHz, both clock ports carrying the tester
                                clock in phase
Shift port budget               3.0 ns in and out
=============================== ===============================================

At-speed capture is timed by the ``func`` mode. Because resets are synchronous,
the scan select bypasses them during shift.

A shift between two flops on one clock net has almost no skew, while most
shifts between two leaves of the tree need a hold buffer or more. Each chain
keeps the flops, the first and the last flop that it got at placement, and
behind the tree takes the others in groups by clock net, in the order in which
the groups first appear along it. Together with the hold repair on global
routes at the tree stage, this cut the links between two clock nets from
9,875 to 1,599 and the hold buffers from 15,724 to 6,071 (run r13).

11. Power-virus workload
========================

The power virus is the testbench's workload run. It loads every table and the
realigner in every cycle, and its activity sets the power for the IR run. The
run loads the tables and resets the block before its traffic, so power is
averaged over the traffic alone, from ``traffic_start_ns`` to
``traffic_end_ns``, which the run prints. The
following table defines it.

=============================== ===============================================
Item                            Definition
=============================== ===============================================
Frames                          back-to-back two-beat tunnel frames, one start
                                every two cycles
Encapsulations                  IPv4 and IPv6, with and without a VLAN tag,
                                varied from frame to frame
Options                         four per frame, every one matching a rule, so
                                each lane's hash and action tables are read
                                every cycle
VNI                             a hit in every frame, each bank read at two
                                addresses
Strip offset                    changes every frame, so the realigner shifts
                                every beat
Inner frame                     at least 14 bytes, random payload
Sinks                           always ready
Control port                    idle
=============================== ===============================================

Strip offsets are always 2 mod 4, so the requirement's odd offsets are read as
offsets that are not a multiple of four. With a 14-byte inner frame the offsets
of a two-beat frame run from 66 to 114 bytes, 13 of the 16 values of *S* mod 64.
The offsets run covers all 16.

The workload run prints ``FIGURE line_rate_pct``, the input beats accepted per
cycle offered in percent, which must be 100. The latency run prints ``FIGURE
first_beat_latency_cycles``, the largest latency of any frame with up to eight
options, which must be at most 14.
