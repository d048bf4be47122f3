..
   ----------------------------------------------------------------------------
   interface.rst   Ports, registers, tables and descriptor of geneve_decap
   ----------------------------------------------------------------------------

=====================================
Geneve Decapsulation Engine Interface
=====================================

1. Overview
===========

``geneve_decap`` receives Ethernet frames on a 512-bit AXI4-Stream port, strips
the outer Ethernet, IP, UDP and Geneve headers and the Geneve options from every
tunnel frame that it accepts, and sends the inner frame, realigned to byte lane
0, on a second 512-bit AXI4-Stream port. For every frame that it sends it also
sends one 512-bit descriptor on a valid/ready channel. The descriptor carries the
frame's kind and flags, the VNI and its tenant context, and up to twelve 32-bit
metadata slots filled from matched Geneve options. Frames that are not Geneve
tunnels pass unchanged, with a descriptor that says so. Tables, drop rules and
counters are reached over a 32-bit AXI4-Lite slave.

This document gives everything that can be seen at the ports. It is the
reference for the testbench and the reference model.

2. Ports
========

2.1 Clocks and resets
---------------------

The following table lists the clock and reset ports.

=============== ===== ========================================================
Port            Dir   Description
=============== ===== ========================================================
``core_clk``    in    1.2 GHz stream clock
``cfg_clk``     in    600 MHz AXI4-Lite clock, rising edges on every second
                      ``core_clk`` rising edge
``core_rst_n``  in    asynchronous reset of the core domain, active low
``cfg_rst_n``   in    asynchronous reset of the AXI4-Lite domain, active low
=============== ===== ========================================================

2.2 Stream input
----------------

The stream input is an AXI4-Stream slave on ``core_clk``.

======================= ===== ===================================================
Port                    Dir   Description
======================= ===== ===================================================
``s_axis_tdata[511:0]`` in    beat data, byte lane *i* in bits 8i+7 to 8i
``s_axis_tkeep[63:0]``  in    byte enables
``s_axis_tlast``        in    last beat of a frame
``s_axis_tvalid``       in    beat valid
``s_axis_tready``       out   beat accepted when high with ``s_axis_tvalid``
======================= ===== ===================================================

2.3 Stream output
-----------------

The stream output is an AXI4-Stream master on ``core_clk``.

======================= ===== ==================================================
Port                    Dir   Description
======================= ===== ==================================================
``m_axis_tdata[511:0]`` out   beat data, byte lane *i* in bits 8i+7 to 8i
``m_axis_tkeep[63:0]``  out   byte enables
``m_axis_tlast``        out   last beat of a frame
``m_axis_tvalid``       out   beat valid
``m_axis_tready``       in    beat taken when high with ``m_axis_tvalid``
======================= ===== ==================================================

2.4 Descriptor output
---------------------

The descriptor output is a valid/ready master on ``core_clk``.

====================== ===== ===================================================
Port                   Dir   Description
====================== ===== ===================================================
``m_desc_data[511:0]`` out   descriptor, section 5
``m_desc_valid``       out   descriptor valid
``m_desc_ready``       in    descriptor taken when high with ``m_desc_valid``
====================== ===== ===================================================

2.5 Control
-----------

The control port is an AXI4-Lite slave on ``cfg_clk`` with 16-bit byte
addresses and 32-bit data. It has no PROT signals.

======================= ===== ===================================================
Port                    Dir   Description
======================= ===== ===================================================
``s_axil_awaddr[15:0]`` in    write address
``s_axil_awvalid``      in    write address valid
``s_axil_awready``      out   write address ready
``s_axil_wdata[31:0]``  in    write data
``s_axil_wstrb[3:0]``   in    write strobes, ignored
``s_axil_wvalid``       in    write data valid
``s_axil_wready``       out   write data ready
``s_axil_bresp[1:0]``   out   write response
``s_axil_bvalid``       out   write response valid
``s_axil_bready``       in    write response ready
``s_axil_araddr[15:0]`` in    read address
``s_axil_arvalid``      in    read address valid
``s_axil_arready``      out   read address ready
``s_axil_rdata[31:0]``  out   read data
``s_axil_rresp[1:0]``   out   read response
``s_axil_rvalid``       out   read data valid
``s_axil_rready``       in    read data ready
======================= ===== ===================================================

2.6 Test
--------

The scan ports are used only in the shift mode. In functional operation
``scan_en`` must be 0.

================== ===== ======================================================
Port               Dir   Description
================== ===== ======================================================
``scan_en``        in    scan shift enable
``scan_in[15:0]``  in    scan chain inputs
``scan_out[15:0]`` out   scan chain outputs
================== ===== ======================================================

3. Stream behaviour
===================

3.1 Input frames
----------------

A frame is a sequence of beats ending with ``s_axis_tlast``. Frames start at
byte lane 0 and carry no FCS. ``s_axis_tkeep`` must be all ones on every beat
but the last. On the last beat it must be nonzero and contiguous from lane 0.
Byte *k* of a frame is byte lane *k* mod 64 of beat *k* / 64. Multi-byte header
fields are in network order: the lower byte number is the more significant.

3.2 Classification
------------------

Every frame is classified by the following steps, in this order. *L* is the
frame's length in bytes and *b[k]* its byte *k*. ``be16`` and ``be24`` read two
or three bytes in network order. The first step that gives a result decides the
frame's kind: *tunnel*, *non-tunnel* or *malformed*.

1.  *e* = 12. VLAN is set if *L* >= 14 and ``be16(b[12])`` = 0x8100, and *e* is
    then 16.
2.  If *L* < *e* + 2, the frame is non-tunnel.
3.  The EtherType is ``be16(b[e])`` and the network header starts at *n* = *e* + 2.
4.  EtherType 0x0800 (IPv4):

    a. If *L* < *n* + 20, the frame is malformed.
    b. If the version ``b[n] >> 4`` is not 4 or the IHL ``b[n] & 15`` is below
       5, the frame is non-tunnel.
    c. FRAGMENT is set if the more-fragments bit (``b[n+6] & 0x20``) is set or
       the fragment offset (``be16(b[n+6]) & 0x1FFF``) is nonzero. Such a frame
       is non-tunnel.
    d. If the protocol ``b[n+9]`` is not 17, the frame is non-tunnel.
    e. The UDP header starts at *u* = *n* + 4 * IHL. The IP payload length *P*
       is ``be16(b[n+2])`` - 4 * IHL.

5.  EtherType 0x86DD (IPv6): IPV6 is set.

    a. If *L* < *n* + 40, the frame is malformed.
    b. If ``b[n] >> 4`` is not 6 or the next header ``b[n+6]`` is not 17, the
       frame is non-tunnel.
    c. *u* = *n* + 40 and *P* = ``be16(b[n+4])``.

6.  Any other EtherType: the frame is non-tunnel.
7.  If *L* < *u* + 8, the frame is malformed. If the UDP destination port
    ``be16(b[u+2])`` is not 6081, the frame is non-tunnel.
8.  The Geneve header starts at *g* = *u* + 8. If *L* < *g* + 8, the frame is
    malformed. If the version ``b[g] >> 6`` is not 0 or the protocol type
    ``be16(b[g+2])`` is not 0x6558, the frame is non-tunnel.
9.  The frame is a tunnel frame. The option area starts at *o* = *g* + 8 and is
    *A* = 4 * (``b[g] & 63``) bytes long. The strip offset is *S* = *o* + *A*.
    OAM is ``b[g+1]`` bit 7, CRITICAL is ``b[g+1]`` bit 6, and the VNI is
    ``be24(b[g+4])``.
10. If *L* <= *S*, the frame is malformed: it has no inner byte.
11. The options are walked from *p* = 0 while *p* < *A*. The option at *p* has
    class ``be16(b[o+p])``, type ``b[o+p+2]`` and length *N* = ``b[o+p+3] & 31``
    data words; its data word *j* is ``b[o+p+4+4j]`` to ``b[o+p+7+4j]`` with the
    first byte most significant. If *p* + 4 + 4 *N* > *A*, the frame is
    malformed. Otherwise *p* advances by 4 + 4 *N*.

The steps read no byte at or past *L*. Strip offsets are 2 mod 4 for every
encapsulation that these steps accept. The largest is 346 (VLAN, IPv4 with IHL
15 and 252 bytes of options). A frame carries at most 63 options.

3.3 Lookups
-----------

Both tables are hashed by the function *H(k, s)* of a 24-bit key *k* and a
24-bit seed *s*:

.. code-block:: text

   x = k ^ s
   y = (x + {x[16:0], x[23:17]}) mod 2^24
   H = y[7:0] ^ y[15:8] ^ y[23:16]

An option's key is {class, type}. It is looked up in bucket
*H*\ ({class, type}, ``OPTION_SEED``) of the option table. Way 0 matches if
it is valid and its class and type equal the option's, and way 1 likewise. Way 0
wins when both match. A matched option takes the action of its way.

A tunnel frame's VNI is looked up at *a0* = *H*\ (VNI, ``VNI_SEED0``) and
*a1* = *H*\ (VNI, ``VNI_SEED1``) in both VNI banks. The candidates are taken in
the order bank 0 at *a0*, bank 0 at *a1*, bank 1 at *a0*, bank 1 at *a1*. The
first that is valid and holds the VNI gives the tenant context and sets
VNI_HIT. With no such entry, VNI_HIT is 0 and the context is 0.

3.4 Extraction
--------------

The slots start at zero for every frame. The options of a frame are taken in
frame order. A matched option copies its first *W* data words, *W* = min(*N*,
``WORDS`` of its action), into slots ``FIRST_SLOT`` to ``FIRST_SLOT`` + *W* - 1.
Words whose slot is ``METADATA_SLOTS`` or above are dropped. When two options
fill the same slot, the later option's word stays. ``METADATA_SLOTS`` is a
design parameter between 4 and 12 that the ``CONFIG`` register reports.

UNMATCHED_CRITICAL is set if any option of the frame has type bit 7 set and
does not match.

3.5 Verdict
-----------

Each frame gets exactly one verdict, from the first rule in this order that
applies. Rules 2 to 5 apply only while their bit in ``DROP_RULES`` is 1.

============ ==================================== ===================
Rule         Applies to                           Counter
============ ==================================== ===================
1 malformed  a malformed frame, always            ``DROP_MALFORMED``
2 non-tunnel a non-tunnel frame                   ``DROP_NON_TUNNEL``
3 OAM        a tunnel frame with OAM set          ``DROP_OAM``
4 VNI        a tunnel frame with VNI_HIT clear    ``DROP_UNKNOWN_VNI``
5 critical   a tunnel frame with                  ``DROP_CRITICAL``
             UNMATCHED_CRITICAL set
pass         any other frame                      ``FRAMES_DECAP`` or
                                                  ``FRAMES_BYPASS``
============ ==================================== ===================

A dropped frame leaves no beat and no descriptor. A passed tunnel frame leaves
as its bytes *S* to *L* - 1, so byte *S* is in lane 0 of the first output beat.
A passed non-tunnel frame leaves unchanged. Output ``m_axis_tkeep`` is all ones
on every beat but the last, and contiguous from lane 0 on the last. Output bytes
outside ``m_axis_tkeep`` are unspecified. Frames get their verdicts in the
order in which they arrived. Frames and descriptors leave in the
order in which the frames arrived. ``DROP_RULES`` is sampled once for each
frame, at its verdict, so a frame in flight during a write of that register
takes either the old or the new rules.

3.6 Flow control and rates
--------------------------

The block is cut-through: a frame starts to leave once its verdict is known,
before its end has arrived. A frame longer than the internal buffer passes.

At line rate the block accepts and sends one beat every cycle. This holds for a
stream in which frame starts are at least two cycles apart and every frame
holds at most two option headers per 64 bytes of its option area, taken over
the whole option area. It also holds for the power virus, whose 2-beat frames
carry four options, three of them in the first beat. Denser options can cost
line rate. One exception stands within that density: 5-beat frames whose
option headers are bunched at the start of the option area, back to back,
are taken at 83.8% of line rate (6-beat frames of that kind at 100%). The
hold of the next paragraph is decided before such a frame's last beats
arrive, so it owes each of them two option headers. After every one-beat
frame ``s_axis_tready`` is low for one cycle, so that frame starts are taken
at least two cycles apart. A start offered one cycle after a one-beat frame
is therefore taken one cycle later, and its latency counts from that cycle.

A frame with more options holds the input at the next frame start for the
extra walk cycles, so that the frames behind it keep the latency bound of
section 3.7. The input is also held at frame starts while the frames ahead
still owe the output more than that bound leaves room for, whatever put the
output behind, until the lag is worked off. The holds are decided two cycles
ahead of the start, and take the beats that arrive after that point to carry
at most two options each. A command on table 0 takes both walker lanes for one
cycle, so it can cost one input cycle while frames carry more than two options
per 64 bytes of option area, as the power virus does. A command on table 1 or 2
takes the VNI banks, which every frame reads for two cycles, so it can cost
one input cycle whenever frame starts are two cycles apart.

``s_axis_tready`` also falls while the internal buffer, frame record store or
descriptor queue is full, which happens only when a sink holds its ready low.
Nothing is lost or reordered by back pressure.

The two output channels are independent AXI4-Stream masters. Each asserts its
valid without waiting for its ready, and holds valid and data stable until the
transfer. At most one frame is ahead on either channel: the first beat of frame
*k* + 1 is not offered before descriptor *k* has been taken, and descriptor
*k* + 1 is not offered before the first beat of frame *k* has been taken.

3.7 Latency
-----------

The latency of a passed frame is the number of ``core_clk`` rising edges from
the edge that accepts its first beat to the edge that transfers its first
output beat, with both sinks ready in every cycle and the frame's beats offered
in consecutive cycles. It is at most 14 for every frame with up to
eight options, behind any stream, unless one of the three beats accepted just
before its first beat carries more than two option headers, whichever frame
that beat belongs to. A header that straddles two beats is carried by the later
one. The hold of section 3.6 cannot see those headers in time. Such a frame
leaves at most 14 + *E* cycles after its first beat, where *E* is half the
number of headers beyond two that each of those three beats carries, rounded
up. A beat carries at most 16 headers, so *E* is at most 21 and the latency at
most 35. This exception falls short of the bound of 14 and is a known
shortfall of the design. Every other frame keeps the bound of 14, the frames
right behind such a frame included.
A control table access during a frame's walk is included in the bound. The
descriptor of such a frame is offered no later than its first output beat.

4. Control registers
====================

4.1 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses; address bits 1 and 0
are ignored. Writes always write all 32 bits, whatever ``s_axil_wstrb`` holds.
A read or write of an address that is not in the map is answered with SLVERR
(``2'b10``). Every read answered with SLVERR returns 0. A write to a read-only
register is ignored and answered with OKAY. Fields marked reserved read 0. A
request is answered at most six ``cfg_clk`` cycles after it is taken, except
while the core domain is in reset or clearing.

The following table gives the map.

======= ==================== ====== ========== ===================================
Address Name                 Access Reset      Fields
======= ==================== ====== ========== ===================================
0x0000  ``ID``               RO     0x47440100 block identifier
0x0004  ``CONFIG``           RO     see text   [3:0] ``METADATA_SLOTS``
0x0010  ``DROP_RULES``       RW     0          [0] non-tunnel, [1] OAM,
                                               [2] unknown VNI, [3] unmatched
                                               critical
0x0014  ``OPTION_SEED``      RW     0          [23:0] option table seed
0x0018  ``VNI_SEED0``        RW     0          [23:0] first VNI seed
0x001C  ``VNI_SEED1``        RW     0x9E3779   [23:0] second VNI seed
0x0020  ``TABLE_DATA0``      RW     0          table data, word 0
0x0024  ``TABLE_DATA1``      RW     0          table data, word 1
0x0028  ``TABLE_DATA2``      RW     0          table data, word 2
0x002C  ``TABLE_CMD``        WO     \-         [7:0] index, [9:8] table,
                                               [16] read; reads 0
0x0100  ``FRAMES_DECAP``     RO     0          tunnel frames passed
0x0104  ``FRAMES_BYPASS``    RO     0          non-tunnel frames passed
0x0108  ``DROP_MALFORMED``   RO     0          frames dropped by rule 1
0x010C  ``DROP_NON_TUNNEL``  RO     0          frames dropped by rule 2
0x0110  ``DROP_OAM``         RO     0          frames dropped by rule 3
0x0114  ``DROP_UNKNOWN_VNI`` RO     0          frames dropped by rule 4
0x0118  ``DROP_CRITICAL``    RO     0          frames dropped by rule 5
======= ==================== ====== ========== ===================================

Only the bits named are stored; other bits of a register read 0. Counters are
32 bits and wrap. A counter counts a frame at its verdict. A read returns the
count as it stood in one cycle and never loses an increment made in the same
cycle. Frames discarded by a reset are not counted.

4.2 Table commands
------------------

A write of ``TABLE_CMD`` runs one table command. Its write response is sent
once the command is done, so a read of ``TABLE_DATA0`` to ``TABLE_DATA2`` after
the response sees a read's result. The following table gives the commands.

===== ===================== ==================================================
Table Name                  Write (read = 0) and read (read = 1)
===== ===================== ==================================================
0     option bucket *index* write: hash bucket = {``TABLE_DATA1``,
                            ``TABLE_DATA0``} and action row = ``TABLE_DATA2``
                            in both lanes, in one cycle. Read: the same three
                            words from lane 0 into ``TABLE_DATA0`` to
                            ``TABLE_DATA2``.
1     VNI bank 0 *index*    write: entry = {``TABLE_DATA1``, ``TABLE_DATA0``}.
                            Read: the entry into ``TABLE_DATA0`` and
                            ``TABLE_DATA1``. ``TABLE_DATA2`` keeps its value.
2     VNI bank 1 *index*    as table 1
3     none                  no action, answered with SLVERR
===== ===================== ==================================================

A bucket write replaces both ways and the action row at once, so a lookup sees
either the whole old bucket or the whole new one. A lookup made before the
command's cycle sees the old entry, and a later one sees the new entry; the
options of one frame can fall on both sides. A command takes a lane's table
port for one cycle. Commands are carried out at least eight ``core_clk`` cycles
apart; a closer one waits.

4.3 Table entry formats
-----------------------

The following table gives the entry formats.

=================== ========= ================================================
Entry               Bits      Field
=================== ========= ================================================
option way          [31]      valid
(way 0 in bits      [30:24]   reserved, stored
31:0 of a bucket,   [23:8]    class
way 1 in 63:32)     [7:0]     type
option action       [3:0]     ``FIRST_SLOT`` (0 to 15)
(way 0 in bits      [5:4]     ``WORDS`` - 1 (1 to 4 words)
15:0 of a row,      [15:6]    reserved, stored
way 1 in 31:16)
VNI entry           [63]      valid
                    [62:56]   reserved, stored
                    [55:32]   VNI
                    [31:0]    tenant context
=================== ========= ================================================

After a reset of the core domain every table entry is 0, so every way and VNI
entry is invalid.

4.4 Table capacity
------------------

A bucket holds two rules. With a random seed, a set of 16 rules places in its
buckets without a third rule in any bucket with a chance of about 99%, 32 rules
with about 93% and 64 rules with about 57%. The hash reaches all 256 buckets,
and for any seed the 64 types 64\ *m* to 64\ *m* + 63 of one class never
share a bucket three ways. When a rule does not fit, software
chooses a new ``OPTION_SEED``, clears the table and loads it again. VNI entries
are placed by cuckoo insertion over the four candidates, which loads about 90%
of the 512 entries.

5. Descriptor
=============

The following table gives the descriptor layout. Reserved bits are 0.

==================== ====================== ===========================================
Bits                 Field                  Meaning
==================== ====================== ===========================================
[0]                  TUNNEL                 tunnel frame, decapsulated
[1]                  VLAN                   outer 802.1Q tag present
[2]                  IPV6                   EtherType 0x86DD
[3]                  FRAGMENT               IPv4 fragment, passed as non-tunnel
[4]                  OAM                    Geneve O bit
[5]                  CRITICAL               Geneve C bit
[6]                  VNI_HIT                VNI found
[7]                  UNMATCHED_CRITICAL     a critical option did not match
[8]                  ABORTED                descriptor sent after a reset, section 6
[21:16]              OPTION_COUNT           options walked
[29:24]              MATCH_COUNT            options matched
[55:32]              VNI                    virtual network identifier
[95:64]              CONTEXT                tenant context
[111:96]             INNER_LENGTH           (*P* - 16 - *A*) mod 2^16
[120:112]            STRIP_OFFSET           *S*, bytes stripped
[128+32i+31:128+32i] SLOT *i*               metadata slot *i*, *i* = 0 to 11
==================== ====================== ===========================================

For a tunnel frame every field is as section 3 gives it. For a non-tunnel
frame only VLAN, IPV6 and FRAGMENT are set as found, and every other bit is 0.

6. Resets
=========

Each reset pin is asynchronous and must stay low for at least four cycles of
its clock, with the clock running. A domain's logic enters reset at the fourth
rising edge of its clock after its pin falls and leaves it at the fourth after
its pin rises. Its ready outputs are low from the third rising edge after the
pin falls, so no port accepts a transfer while the logic behind it is in reset.
The valid outputs of a domain are low while it is in reset.

The following table gives what a reset of one domain alone does.

=============== ==============================================================
Event           Effect
=============== ==============================================================
``core_rst_n``  Frames in flight are discarded. Registers, counters and the
alone           three-word table data return to their reset values. After the
                reset a table clear runs for 256 cycles and writes 0 into
                every table entry. ``s_axis_tready`` stays low until the clear
                has ended. The AXI4-Lite slave holds ``s_axil_awready``,
                ``s_axil_wready`` and ``s_axil_arready`` low while the core
                domain is in reset or clearing, and answers a request that it
                had already passed to the core domain with SLVERR; whatever
                that request wrote is undone by the reset and the clear.
``cfg_rst_n``   The AXI4-Lite slave returns to idle and drops a response that
alone           was not yet taken. A write accepted before ``cfg_rst_n`` falls
                takes effect, unless a reset of the core domain meets it. A
                write accepted after the fall can be lost. Traffic, tables,
                registers and counters are untouched.
=============== ==============================================================

Four open-frame flags survive a reset of the core domain alone. They are
cleared when both reset pins are low together for at least four ``core_clk``
cycles. A reset of the core domain keeps them when ``core_rst_n`` falls at
least three ``core_clk`` cycles after ``cfg_rst_n`` last rose and rises no later
than ``cfg_rst_n`` next falls. Resets closer than that may clear them. After a
reset of the core domain that keeps them, they act as follows, ahead of any new
frame on the same channel:

=================================== ==========================================
Flag set at the reset               Action after the reset
=================================== ==========================================
a frame was partly accepted at the  the input accepts and discards beats up to
input                               and including the next beat with
                                    ``s_axis_tlast``
a frame was partly sent             one beat with ``m_axis_tkeep`` = 0x1,
                                    ``m_axis_tlast`` = 1 and data 0 ends it
the first beat of a frame was sent  a descriptor with only ABORTED set is sent
and its descriptor was not
a descriptor was sent and the first a one-beat frame with ``m_axis_tkeep`` =
beat of its frame was not           0x1 and data 0 is sent
=================================== ==========================================

These beats and descriptors are sent from the end of the reset on, during the
table clear, and are not counted. With them the two output channels again hold
the same number of frames and descriptors.

7. Ordering where requests meet
===============================

The following table gives the outcome where two requests meet on one address or
resource.

=========================================== ==================================
Case                                        Outcome
=========================================== ==================================
table command against a lookup of the same  lookups before the command's
bucket or VNI entry                         cycle see the old entry, later
                                            ones the new; order inside a frame
                                            is free
two options of one frame on one slot        the later option's word stays
                                            (section 3.4)
counter read against an increment           the read sees the count before or
                                            after it; the increment is kept
``DROP_RULES`` write against a frame's      the frame takes the old or the new
verdict                                     rules
``OPTION_SEED``, ``VNI_SEED0`` or           the lookup uses the old or the new
``VNI_SEED1`` write against a lookup        seed; the options of one frame can
                                            use both
AXI4-Lite write and read both waiting       a write is not taken while a read
                                            has been waiting for three
                                            ``cfg_clk`` cycles or more, and
                                            that read is taken first
AXI4-Lite request across ``core_rst_n``     SLVERR if it was already passed to
                                            the core domain, else held until
                                            the clear has ended
AXI4-Lite request across ``cfg_rst_n``      response dropped if not yet taken;
                                            a write accepted before
                                            ``cfg_rst_n`` falls takes effect
                                            unless a reset of the core domain
                                            meets it
=========================================== ==================================
