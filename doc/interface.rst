=======================================
duboisia-arc interface specification
=======================================

duboisia-arc gives each reconstructed point of a tile a color taken from the original points
near it. A tile arrives as one packet on a 128-bit AXI4-Stream input, is searched in one of
four slices, and leaves as one packet on a 64-bit AXI4-Stream output, in the order in which
the tiles arrived. This document states everything that can be seen at the ports: packet and
word formats, registers, the function that gives each result, ordering and resets. It is
written to verify from, and the reference model in model/ computes exactly what it states.

1 Ports
=======

1.1 Top level
-------------

The ports of arc_top are listed below. Both streams run on fabric_clk. All ports are active
high except the resets.

=================  =====  =====  ============  ==============================================
Port               Dir    Width  Clock         Function
=================  =====  =====  ============  ==============================================
core_clk           in     1                    core clock, 1.45 GHz
fabric_clk         in     1                    stream clock, 1.2 GHz, asynchronous to core_clk
core_rst_n         in     1      asynchronous  core reset, active low
fabric_rst_n       in     1      asynchronous  fabric reset, active low
s_axis_tdata       in     128    fabric_clk    input stream data
s_axis_tvalid      in     1      fabric_clk    input stream valid
s_axis_tlast       in     1      fabric_clk    last beat of an input packet
s_axis_tready      out    1      fabric_clk    input stream ready
m_axis_tdata       out    64     fabric_clk    output stream data
m_axis_tvalid      out    1      fabric_clk    output stream valid
m_axis_tlast       out    1      fabric_clk    last word of an output packet
m_axis_tready      in     1      fabric_clk    output stream ready
test_mode          in     1      static        0 in functional operation
scan_en            in     1      scan shift    0 in functional operation
scan_in            in     36     per chain     scan chain inputs
scan_out           out    36     per chain     scan chain outputs
=================  =====  =====  ============  ==============================================

A transfer takes place on a rising edge of fabric_clk at which both tvalid and tready are
high. Both streams follow the AXI4-Stream rules: once tvalid is high, tdata, tlast and tvalid
hold until the transfer.

1.2 Slice
---------

The ports of arc_slice are listed below. All run on core_clk. The slice is instantiated four
times at the top (u_slice0 to u_slice3) with no parameter override.

=================  =====  =====  ==============================================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================================
core_clk           in     1      slice clock
rst_n              in     1      synchronous reset, active low
ld_valid           in     1      a load word is present
ld_last            in     1      the load word ends a tile
ld_data            in     128    load word (section 7.1)
ld_ready           out    1      permission to send load words (section 7.2)
res_valid          out    1      a result word is present
res_last           out    1      the result word ends a tile (the status word)
res_data           out    64     result word (section 7.1)
res_ready          in     1      permission to send result words (section 7.2)
st_idle            out    1      the slice holds no tile and is ready for one (section 7.2)
scan_en            in     1      scan shift enable
test_mode          in     1      test mode
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
=================  =====  =====  ==============================================================

2 Point and beat formats
========================

A point travels as one 64-bit word. Coordinates are tile coordinates in tile units.

=========  ======  =====================================================
Bits       Field   Meaning
=========  ======  =====================================================
[9:0]      x       x coordinate, 0 to 1023
[19:10]    y       y coordinate
[29:20]    z       z coordinate
[37:30]    r       red
[45:38]    g       green
[53:46]    b       blue
[63:54]            reserved, ignored on input, 0 on output
=========  ======  =====================================================

An input beat carries two points, the first in bits [63:0] and the second in bits [127:64].

The Morton code of a point is its coordinates interleaved bit by bit, x lowest: bit 3i of the
code is x[i], bit 3i+1 is y[i] and bit 3i+2 is z[i], for i from 0 to 9. A list is in Morton
order when the codes of consecutive points never decrease. Equal codes (coincident points) are
allowed.

3 Input packets
===============

3.1 Packet types
----------------

Every packet starts with a header beat whose bits [7:0] give its type. The types are listed
below. Bits of a header beat that the table does not name are ignored.

=======  ===============  ======================================  ==========================
Type     Packet           Header fields                           Length in beats
=======  ===============  ======================================  ==========================
0x01     configuration    [11:8] cell_shift,                      1
                          [13:12] weight_mode,
                          [23:16] forward_weight,
                          [31:24] backward_weight
0x02     register read    [15:8] register address                 1
0x03     tile             [17:8] R, reconstructed points,         1 + ceil(R/2) + ceil(O/2)
                          [29:18] O, original points
=======  ===============  ======================================  ==========================

A tile packet is its header, then the reconstructed points and then the original points,
each list packed two to a beat from its first point on. When R is odd, the upper half of the
last reconstructed beat is ignored, and the original list starts on the next beat. The same
holds for O at the end of the packet. Each list is expected in Morton order. A full tile
(R = 512, O = 2048) is 1,281 beats. Points are numbered from 0 within their list in the order
in which they arrive.

3.2 Field ranges
----------------

The accepted values of the header fields are listed below.

================  ============  =========================================================
Field             Range         Meaning
================  ============  =========================================================
cell_shift        2 to 7        cell edge of the search hash, 2^cell_shift tile units
weight_mode       0 or 1        0: inverse squared distance, 1: equal weights
forward_weight    0 to 255      weight of the forward result in the blend
backward_weight   0 to 255      weight of each backward contribution in the blend
R                 0 to 512      reconstructed points of a tile
O                 0 to 2048     original points of a tile
================  ============  =========================================================

3.3 Malformed and unknown packets
---------------------------------

A packet is malformed when a field lies outside its range, when tlast comes before the beat
that the header makes the last, or when that beat comes without tlast. A packet of any other
type is unknown. Malformed and unknown packets are discarded up to and including the next
beat with tlast, and each adds one to ERROR_COUNT. A discarded packet has no other effect: a
malformed configuration changes nothing, and a malformed tile takes no sequence number and
gives no output. When the expected last beat lacks tlast, the discard runs on through the
beat that carries it, so the packet that follows is never merged with the cut one.

4 Configuration and registers
=============================

4.1 Configuration
-----------------

A configuration packet sets all four configuration fields at once. It applies to every tile
whose header is accepted after it, and never to a tile whose header came before it, even if
that tile still waits in staging. The values after a core reset are listed below. A fabric
reset alone keeps the configuration.

================  ==========
Field             Reset value
================  ==========
cell_shift        3
weight_mode       0
forward_weight    16
backward_weight   16
================  ==========

4.2 Register map
----------------

A register read packet is answered with one output word (section 5.3). The value is taken
when the read packet is accepted, so it reflects every packet before it in the stream and
none after it. The registers are listed below. All are 32 bits and read only.

=======  ============  ================================================================
Address  Name          Value
=======  ============  ================================================================
0x00     ID            0x41524301
0x01     CONFIG        [3:0] cell_shift, [5:4] weight_mode, [15:8] forward_weight,
                       [23:16] backward_weight, other bits 0
0x02     TILE_COUNT    tiles accepted since the last reset of either domain, modulo 2^32
0x03     ERROR_COUNT   packets discarded since the last reset of either domain, modulo 2^32
0x04     GEOMETRY      [7:0] query lanes per slice, [15:8] slices (4), other bits 0
other                  0, with the unknown-address flag set in the answer
=======  ============  ================================================================

4.3 Sequence numbers and output order
-------------------------------------

A 16-bit sequence number, starting at 0 after a reset of either domain and wrapping at 2^16,
is taken by every accepted tile when its last beat (with tlast) is accepted and by every
register read when it is accepted. Configuration packets and discarded packets take none.
Output packets leave in sequence-number order: every tile's packet and every register answer
leaves after all those with lower numbers. A register read that follows a tile in the stream
is therefore answered only after that tile's results, even when the tile still waits for a
slice. Which slice serves a tile, and when, is free and cannot be seen at the ports.

5 Output words
==============

5.1 Word kinds
--------------

Every output word carries its kind in bits [63:60]. The kinds are listed below.

=====  ================  =============================================  ======
Kind   Word              Sent                                           tlast
=====  ================  =============================================  ======
0x0    point result      once for each reconstructed point of a tile    0
0x1    tile status       once after the point results of a tile         1
0x2    register answer   once for each register read                    1
0x3    cut               after a core reset cut an output packet        1
=====  ================  =============================================  ======

A tile's output packet is its R point results in index order followed by its status word. A
tile with no reconstructed points gives a packet of one word, its status word.

5.2 Point result and tile status
--------------------------------

A point result word is the reconstructed point with its coordinates unchanged, its color
replaced by the result of section 6, and bits [63:54] zero. The tile status word is laid out
below.

=========  ===============  ==============================================================
Bits       Field            Meaning
=========  ===============  ==============================================================
[15:0]     sequence         the tile's sequence number
[25:16]    R                reconstructed points of the tile
[37:26]    O                original points of the tile
[48]       saturated        some accumulator count or sum was clamped (section 6.2)
[49]       unsorted         a list of the tile was not in Morton order
[50]       no_originals     O was 0
[59:51]                     0
[63:60]    kind             0x1
=========  ===============  ==============================================================

Bits [47:38] are 0. An unsorted list still gives exact results, because the search then
reads the whole point store.

5.3 Register answer and cut word
--------------------------------

The register answer and the cut word are laid out below.

==========  ===============  =================================================
Bits        Field            Meaning
==========  ===============  =================================================
[31:0]      value            register value
[39:32]     address          register address of the read
[55:40]     sequence         the read's sequence number
[56]        unknown          the address names no register
[59:57]                      0
[63:60]     kind             0x2
==========  ===============  =================================================

A cut word has kind 0x3 in bits [63:60], bit 0 set, and all other bits 0.

6 Function
==========

6.1 Searches
------------

The squared distance between two points p and q is
d(p, q) = (px - qx)^2 + (py - qy)^2 + (pz - qz)^2, an integer below 2^22. Points are
ordered by the pair (distance, index): a smaller distance comes first, and at equal distance
the lower index.

The backward search takes each original point o_j in turn and finds the reconstructed point
nearest to it, first by this order. It needs R of at least 1.

The forward search takes each reconstructed point r_i and finds its K = min(3, O) nearest
original points, first by the same order, with squared distances d_1 <= d_2 <= d_3.

Both searches are exact over the whole tile. The slices find them through a hash of cells of
edge 2^cell_shift, but the cell size, the order of points inside a cell, the fill of the hash
table and a list out of Morton order change only the time taken, never a result.

6.2 Accumulation
----------------

Every original point o_j adds its color to the accumulator of the reconstructed point that
the backward search found for it. For reconstructed point i, n_i is the number of such
original points and S_i,c their summed color on channel c (r, g or b). Both are clamped:

- n_i = min(number of hits, 1023)
- S_i,c = min(sum of channel c over the hits, 262143)

Because the bounds are clamps, the result does not depend on the order of the updates. A
clamp sets the saturated flag of the tile's status word.

6.3 Forward color
-----------------

The weight of the k-th forward neighbour is w_k = floor(65536 / (d_k + 1)) in weight mode 0,
and w_k = 1 in weight mode 1. If every w_k is 0 (every squared distance at least 65,536), all
are set to 1. With W the sum of the K weights, the forward color on channel c is

  F_c = floor((sum over k of w_k * c_k + floor(W / 2)) / W)

where c_k is the neighbour's color on channel c. With K = 0 (no original points), F_c = 0.

6.4 Blend
---------

The blend weighs the forward color by forward_weight and each backward contribution by
backward_weight. With a = forward_weight when K is at least 1 and a = 0 when K = 0,
b = backward_weight and D = a + b * n_i, the result on channel c is

- F_c, when D = 0
- min(255, floor((a * F_c + b * S_i,c + floor(D / 2)) / D)), otherwise.

Every value in sections 6.3 and 6.4 is an exact integer. The reference model computes the
same formulas, and every result word must equal it bit for bit.

7 Slice interface
=================

7.1 Load and result words
-------------------------

The dispatcher sends a tile to a slice as a header word, then the tile's beats as they came
in the stream (reconstructed points, then original points), with ld_last on the last word.
A tile with R = O = 0 is a header word alone with ld_last. The load header word is laid out
below.

==========  ===============  =================================================
Bits        Field            Meaning
==========  ===============  =================================================
[9:0]       R                reconstructed points
[21:10]     O                original points
[25:22]     cell_shift       the tile's configuration snapshot
[27:26]     weight_mode
[35:28]     forward_weight
[43:36]     backward_weight
[59:44]     sequence         the tile's sequence number
[127:60]                     0
==========  ===============  =================================================

The slice returns the tile's output packet (section 5.1): R point result words in index
order, then the status word with res_last. The top passes them to the output stream
unchanged.

7.2 Handshake
-------------

Both slice interfaces use the same rule, with the slice as receiver on ``ld_*`` and the top as
receiver on ``res_*``. Ready is a permission to send, and every word presented with valid high is
taken. A word may be presented at the receiver's pin in cycle t only if ready was high at
that pin in at least one of the cycles t-3, t-2 and t-1. The receiver therefore lowers ready
while it can still take three more words. With this rule both sides may register the
handshake, and a word can be sent in every cycle while ready stays high.

st_idle is high when the slice holds no tile, its ld_ready is high, and its result port
holds nothing. st_idle is low from the second cycle after a tile's first load word until its
status word has left. The dispatcher sends a tile only to a slice whose st_idle it has seen
high. From a tile's header word on, the dispatcher treats that slice as busy until it has
seen st_idle low and then high.

7.3 Slice reset
---------------

rst_n is sampled on core_clk. ld_ready, res_valid and st_idle are low from the first rising
edge of core_clk at which rst_n is sampled low. While rst_n is low the slice takes no load
word, and its tile, if any, is dropped. A single cycle of rst_n low resets the slice. The
slice's clock runs while rst_n is low and for 16 cycles after it rises, so that every
register takes the reset. ld_ready and st_idle rise at the 17th rising edge of core_clk after
the first one at which rst_n is sampled high.

8 Resets
========

8.1 Both resets
---------------

Both clocks must run while a reset is asserted, and each reset must stay low for at least 16
cycles of each clock. After both resets have risen, s_axis_tready rises within 64 cycles of
fabric_clk. The first beat after that is the first beat of a packet, and may be presented in
the first cycle in which s_axis_tready is high.

8.2 Core reset alone
--------------------

While fabric_clk and the stream partners keep running, a low core_rst_n has these effects:

- s_axis_tready falls within 4 cycles of fabric_clk. Beats accepted before it falls are lost
  with the rest of the core's state, and the packet they belong to counts as open.
  s_axis_tready stays low until the core has left reset, and rises within 64 cycles of
  fabric_clk after the reset rises.
- If an input packet was open (some beats accepted, no tlast yet), the rest of it, up to
  and including its tlast beat, is accepted and dropped after the reset without counting as
  an error, and the next packet is parsed normally.
- Words of the old output stream may still be transferred normally up to and including the
  fifth rising edge of fabric_clk after core_rst_n falls. After that edge only the word then
  on offer completes, even if m_axis_tready stays low across the reset. If that word or an
  earlier one had opened an output packet without closing it, a cut word with tlast follows.
  No other word of the old output stream is sent.
- The core domain is cleared, configuration, counters and sequence number included, and
  every tile in flight is lost. Nothing written by the core after the reset can be lost to
  the output side's clearing, however long m_axis_tready stays low.

8.3 Fabric reset alone
----------------------

While core_clk keeps running, a low fabric_rst_n has these effects:

- s_axis_tready, m_axis_tvalid and m_axis_tlast fall at once, without completing a
  transfer, so an output packet on offer is abandoned. s_axis_tready rises within 64 cycles
  of fabric_clk after the reset rises.
- A fabric reset ends the output stream, so no cut word follows it, even when a core reset
  overlaps it.
- The stream path is flushed: both FIFOs, the parser, staging, the dispatcher, the slices
  and the reorder buffer. Counters and the sequence number are cleared.
- The configuration registers keep their values. A configuration packet accepted before a
  fabric reset takes effect only if the parser has taken it from the input FIFO by the time
  the core sees the reset, and is flushed otherwise. A CONFIG read after the reset shows
  which.

9 Memories
==========

Every memory sits behind a wrapper and each macro has a behavioural model in rtl/macros. The
behaviour on a read that meets a write is listed below. The design never depends on an entry
marked as undefined.

====================  ===========================  ==========================================
Macro                 Use                          Read that meets a write on the same word
====================  ===========================  ==========================================
fakeram_256x64        bucket table, reorder        a write cycle returns the old contents
fakeram_256x128       original points, staging     a write cycle returns the old contents
fakeram7_64x256       reconstructed points         a write cycle returns the old contents
fakeregfile_128x64    accumulators (one clock)     old contents on the same edge
fakeregfile_128x64    input FIFO (two clocks)      undefined, prevented by the FIFO pointers
fakeregfile_64x64     output FIFO (two clocks)     undefined, prevented by the FIFO pointers
====================  ===========================  ==========================================

A single-port macro's read data holds while its chip enable is low. Accumulator updates read
an entry, add in the next cycle and write in the third. An update to an entry whose earlier
update is still in flight takes the forwarded sum rather than the stale read, so
back-to-back hits on one entry give the same sums as one-at-a-time updates. In the forward
phase each point's result word is written into its accumulator entry once the blend has read
it, and is read back for the result port only in a cycle after the write.

10 Throughput
=============

On the reference workload (tests/cases, made by the model's generator) a slice with three
query lanes must finish a tile within 6,000 core cycles, from its first load word to its last
result word. The testbench sees only the ports, so its workload run reports a bound from above
instead, as FIGURE tile_cycles: for each tile, the core cycles from the later of its tlast
acceptance and the departure of the status word of the tile four earlier, to the departure of
its own status word, and the largest of these over the run. The workload run fails when this
bound exceeds 21,000 core cycles for any of its tiles, about 1.25 times the figure of the
eight reference tiles alone.

The four slices work at once. When four tiles have been accepted while every slice was idle
and no output is held back, each of the four is served by its own slice. The last of their
status words then leaves less than one slice tile time after the first, and never a whole
slice tile time later.
