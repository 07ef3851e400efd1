=======================================
duboisia-arc top micro-architecture
=======================================

The top of duboisia-arc (arc_top) takes packets from the 128-bit input stream, decodes them,
stages each tile until its tlast confirms its length, sends committed tiles in order to idle
slices, and returns tile results and register answers on the 64-bit output stream in
sequence-number order. Both streams run on fabric_clk and everything between the two FIFOs
runs on core_clk. The ports, packets, registers and resets are those of the interface
specification. This document describes the logic as built in rtl/top.

1 Units
=======

The units are listed below in the order in which data passes through them.

================  ==================  ============  ==================================================
Unit              Module              Clock         Function
================  ==================  ============  ==================================================
Input FIFO        stream_in_fifo      fabric, core  input register, 128 x 128-bit FIFO, tlast flops
Stream parser     stream_parser       core          decode, configuration, counters, output order
Tile staging      tile_stage          core          1,280-word ring and committed tile headers
Tile dispatcher   tile_dispatch       core          loads committed tiles into idle slices in order
Spine registers   slice_port          core          one register stage at each slice's pin group
Order collection  order_collect       core          takes output packets in sequence order
Reorder buffer    result_reorder      core          512-word elastic buffer ahead of the output FIFO
Output FIFO       stream_out_fifo     core, fabric  64 x 64-bit FIFO and the m_axis registers
Flush control     core_reset_ctrl,    core, fabric  two four-phase flush handshakes
                  fabric_reset_ctrl
Small queues      flop_fifo           core          queues in flip-flops, depth a power of two
================  ==================  ============  ==================================================

The memories of the top are listed below.

================  =================  =====  ==================================================
Memory            Wrapper            Count  Use
================  =================  =====  ==================================================
Input FIFO        rf_2p_128x64       2      side by side, bits [63:0] and [127:64] of a beat
Tile staging      sram_sp_256x128    5      1,280 words, interleaved word by word
Reorder buffer    sram_sp_256x64     2      512 words, even and odd words in separate banks
Output FIFO       rf_2p_64x64        1      64 words
================  =================  =====  ==================================================

Every macro input comes from a flip-flop through at most a bank select and an address
multiplexer, and every macro output goes to a flip-flop through at most a bank multiplexer.
s_axis_tdata, s_axis_tlast and s_axis_tvalid go straight into the input register, and
m_axis_tdata comes straight from a flip-flop.

2 Normal operation
==================

2.1 Input FIFO
--------------

An accepted beat enters the input register in the cycle of its transfer and is written into
both macros in the next cycle, with its tlast written into one of 128 flip-flops beside them.
The write and read pointers are 8 bits, 7 of address and a wrap bit, and each crosses to the
other clock as a Gray code through one synchronizer a bit. s_axis_tready is a flip-flop,
which is set while fewer than 126 entries are in use as seen through the read pointer's
synchronizer. That leaves room for the beat in the input register and the one taken in the
same cycle. On the core side the macros' read register holds the beat on offer to the
parser, so a read is issued when an entry is available and the beat on offer is empty or is
being taken.

2.2 Stream parser
-----------------

The parser registers each beat it takes and decodes it in the next cycle in one of three
states: header, tile body and discard. The actions on a header beat are listed below.

==============================  ===============================================================
Header                          Action
==============================  ===============================================================
configuration, with tlast       fields in range: the configuration registers take them
                                fields out of range: ERROR_COUNT + 1
register read, with tlast       answer word composed, sequence number taken
tile, in range, R = O = 0       with tlast: tile committed, sequence number taken
tile, in range, body expected   without tlast: body state with the expected beat count
any other header                ERROR_COUNT + 1, then discard up to tlast if it is absent
==============================  ===============================================================

A configuration or register read without tlast, a tile whose fields are out of range, a tile
header with tlast that expects a body, and an empty tile without tlast are malformed, as is
any unknown type. In the body state every beat is written to staging. The tile commits when
the expected last beat carries tlast. An early tlast rolls staging back and returns to the
header state, and a missing tlast on the expected last beat rolls back and discards up to
the next tlast. Each malformed or unknown packet adds one to ERROR_COUNT.

The configuration snapshot and the R and O fields are kept in a header register from the
tile's header beat, and the sequence number is added when the tile commits. Configuration
registers are reset only by a core reset. The counters and the 16-bit sequence number are
reset with the stream path, so either reset clears them.

Every tile commit and every register read pushes one entry into the order queue (16 entries
of one bit, set for a register answer). A register answer's word is composed when the read is
decoded, from the registers as they stand after every earlier packet, and pushed into the
answer queue (8 entries of 64 bits).

The parser's ready is a flip-flop. Staging room is counted exactly, because a full tile fills
the whole ring: ready is set only while the free words exceed the words not yet counted in
staging's occupancy (the pending staging write, the beat in the input register and the beat
being taken). The order queue must hold at most 12 entries, the answer queue at most 4 and
the header queue at most 4, which covers the three packets that can still be decoded after
ready falls.

2.3 Tile staging
----------------

Staging is a ring of 1,280 words in five banks. Word n of the ring lies in bank n mod 5 at
row n div 5, and each pointer is kept as a row and a bank, so no division is needed. The
writer and the reader then meet in one bank only when their positions differ by a multiple
of five, and after one lost cycle they move in step.

Three pointers are kept. The fill pointer advances with every parser write, the start
pointer marks the first word of the uncommitted tile, and the read pointer advances with
every read granted to the dispatcher. On a commit the start pointer moves to the fill
pointer. On a rollback the fill pointer returns to the start pointer and the tile's words
are given back. The occupancy counts every word between the read and fill pointers.

A bank takes either the parser's write or the dispatcher's read in a cycle. The write wins,
because the parser cannot wait, and the read is retried. A committed tile's header, with its
sequence number, enters the header queue (8 entries of 60 bits) in the same cycle as its
last word is written, so a read of that word comes at least one cycle after the write. Read
data leaves through a five-way multiplexer one cycle after the grant.

2.4 Tile dispatcher
-------------------

The loader takes a header from the header queue, pushes the load header word of interface
section 7.1 into a prefetch queue (4 entries of 129 bits, tlast included) and then requests
the tile's ceil(R/2) + ceil(O/2) words from staging. A request is made only while the queue
has room for every word already on its way and one more. A header enters only when no read
word of the previous tile is on its way, so the queue keeps the stream's order.

The sender takes words from the head of the prefetch queue. For a header word it chooses the
lowest-numbered free slice, and keeps that slice until the tile's last word. A slice is free
when its registered st_idle is high and the dispatcher does not treat it as busy. From a
tile's header word on, the dispatcher treats that slice as busy until it has seen st_idle low
and then high. The chosen slice's number is pushed into the record queue (4 entries), which
tells order collection where each tile went.

A word is sent only in a cycle in which the chosen slice's ld_ready, as registered in the
spine, is high. That ld_ready was at the slice's pin one cycle earlier, and the word reaches
the pin two cycles later, through the dispatcher's load register and the spine register, so
every word is presented exactly three cycles after the ld_ready that allowed it. At most
three words follow a fall of ld_ready, as the handshake rule of interface section 7.2
requires, and a word can be sent in every cycle while ld_ready stays high.

2.5 Spine registers
-------------------

Each slice's pin group has its own slice_port, placed in the spine across from the pins. Its
registers are listed below. The 128-bit load word is loaded only when the word is for that
slice, so synthesis can gate the register's clock.

==============  ==========  ==============================================================
Register        Direction   Content
==============  ==========  ==============================================================
rst_n           to slice    the stream path's run signal, so the slice resets with a flush
ld_valid        to slice    load word present, cleared while the stream path is in reset
ld_last         to slice    last load word of a tile
ld_data         to slice    load word, loaded only with ld_valid
res_ready       to slice    permission from order collection
ld_ready        from slice  permission to send load words
st_idle         from slice  slice holds no tile
res_valid       from slice  result word present
res_last        from slice  last result word of a tile
res_data        from slice  result word, loaded only with res_valid
==============  ==========  ==============================================================

2.6 Order collection
--------------------

Order collection takes the order queue's head. A register answer is passed on with its word
from the answer queue. For a tile it takes the slice number from the record queue and raises
res_ready to that slice while its landing buffer (8 entries of 65 bits) holds at most two
words. Six words can still arrive after a decision to lower res_ready: the one in the spine
register, the one at the pin and the four that the rule allows after the last high ready, so
the buffer never overflows. res_ready falls as soon as the tile's res_last word lands,
because the slice may take its next tile while that word still waits in the buffer. Words
then leave the buffer, one a cycle, into a register in front of the reorder buffer, and the
word with res_last ends the tile.

2.7 Reorder buffer
------------------

The reorder buffer is a 512-word FIFO in two single-port banks, the even words in one and
the odd words in the other. A write wins a bank over a read. Order collection writes only
while at most 508 words are in use, which leaves room for the words already on their way. A
word is read when the output FIFO reports room, and enters the output FIFO's write register
one cycle after the read.

2.8 Output FIFO
---------------

The output FIFO holds 64 words. Its pointers are 7 bits and cross as Gray codes, like those
of the input FIFO. The core side writes only while at most 58 entries are in use as seen
through the read pointer's synchronizer, which covers the four words that can be between
the reorder buffer and the macro. The fabric side reads ahead into three slots, the first
of which is the m_axis register, and issues a read only while the slots and the word in
the macro's read register leave a slot free. tlast is not stored. It is set exactly for
words whose kind (bits [63:60]) is not 0, which interface section 5.1 gives.
m_axis_tvalid and m_axis_tlast are the slot's flip-flops ANDed with the fabric reset
synchronizer's output, so they fall at once on a fabric reset.

3 Resets and flush
==================

3.1 Reset distribution
----------------------

core_rst_n and fabric_rst_n each enter their own domain through reset_sync, which asserts
asynchronously and releases on its clock. The core domain sees the fabric reset through a
sync_bit on the fabric reset synchronizer's output. The fabric domain sees a core reset only
through the flush requests. All other flip-flops take their reset synchronously, and
datapath registers have none. s_axis_tready is its flip-flop ANDed with the fabric reset
synchronizer's output.

Three reset levels act in the core domain. A core reset clears the configuration. The input
handshake's run signal holds the whole stream path in reset: the input FIFO's core side,
parser state, counters and sequence number, staging, the dispatcher, the slices through
rst_n, order collection and the reorder buffer. The output handshake's run signal holds
the output FIFO's write side in reset.

3.2 Handshakes
--------------

The input side and the output side each have one four-phase handshake between a core
controller (core_reset_ctrl) and a fabric controller (fabric_reset_ctrl). The FIFO pointers
that cross are never reset directly. Each side clears its own pointers only while the other
side is stopped, so neither side ever sees a pointer jump while it runs. The core
controller's states are listed below.

=========  ===============================  ==========================================
State      Outputs                          Leaves for
=========  ===============================  ==========================================
REQUEST    request high, path in reset      CLEAR once the acknowledgement is seen and
                                            no reset is present
CLEAR      request high, pointer cleared    RELEASE after four cycles
RELEASE    request low, path in reset       RUN once the acknowledgement has fallen
RUN        path runs                        REQUEST on any reset
=========  ===============================  ==========================================

A core reset, or a fabric reset seen through its synchronizer, sends the controller to
REQUEST from any state. The core pointer stays cleared for four core cycles before the
request falls, so the fabric side sees it settled at zero before it runs again. The fabric
controller's states are listed below.

============  ==================================  ======================================
State         Outputs                             Leaves for
============  ==================================  ======================================
WAIT          side stopped                        FLUSH once the request is seen
FLUSH         side stopped, pointer cleared       ACKNOWLEDGE once the side is quiet
ACKNOWLEDGE   acknowledgement high                RUN once the request has fallen
RUN           side runs                           FLUSH once the request is seen
============  ==================================  ======================================

A fabric reset sends the fabric controller to WAIT, so after its own reset the fabric side
waits for a whole handshake before it runs. The input side is quiet at once. The output
side is quiet when no word is on offer and no output packet is open. The handshakes rely on
the minimum reset width of interface section 8.1, which lets every synchronizer settle
before a reset ends.

3.3 Core reset alone
--------------------

The core controllers enter REQUEST on the first core edge of the reset, and the input
request reaches the fabric side through two synchronizer flip-flops. The fabric controller
then leaves RUN, and s_axis_tready falls from its flip-flop on the same edge, three or four
fabric cycles after core_rst_n falls. A beat still in the input register is dropped. The
input side keeps packet_open, a flag that only a fabric reset clears. On entering FLUSH it
copies the flag into a discard flag, and after the handshake the rest of a cut packet is
accepted and dropped up to its tlast.

The output side stops reading the FIFO and keeps only its first slot, the word on offer. If
that word is taken at the edge at which the output side stops, the word behind it moves up
first and becomes the word on offer. The word on offer stays until it is taken, however long m_axis_tready stays low. If the output packet
is then open, the cut word is loaded into the m_axis register. The output acknowledgement
rises only when that word has also been taken. Meanwhile the input handshake completes on
its own, so s_axis_tready rises a few cycles after the core reset ends, and results wait in
the reorder buffer until the output handshake completes.

3.4 Fabric reset alone
----------------------

The fabric side resets at once. s_axis_tready, m_axis_tvalid and m_axis_tlast fall through
their gates, the input register and the slots are cleared and both fabric controllers wait.
The fabric pointers keep their values until FLUSH, so the core side never reads a cleared
pointer while it runs. The core side sees the reset two or three core cycles later and
flushes the stream path, keeping the configuration. After the fabric reset ends, both
handshakes complete, and s_axis_tready rises only after the core has acknowledged the flush
by lowering the input request.

4 Clock-domain crossings
========================

Every signal that crosses between the two clocks is listed below. Each synchronizer is a
sync_bit with one foreign flip-flop at its input.

==========================  ============  =====  ===========================================
Signal                      Direction     Bits   Scheme
==========================  ============  =====  ===========================================
input FIFO write pointer    fabric, core  8      Gray code, one synchronizer a bit
input FIFO read pointer     core, fabric  8      Gray code, one synchronizer a bit
input FIFO words, tlast     fabric, core  129    held by the pointers, read after the write
                                                 pointer's synchronizer
output FIFO write pointer   core, fabric  7      Gray code, one synchronizer a bit
output FIFO read pointer    fabric, core  7      Gray code, one synchronizer a bit
output FIFO words           core, fabric  64     held by the pointers, read after the write
                                                 pointer's synchronizer
fabric reset                fabric, core  1      synchronizer on the reset synchronizer's
                                                 output
input request               core, fabric  1      synchronizer, four-phase handshake
input acknowledgement       fabric, core  1      synchronizer, four-phase handshake
output request              core, fabric  1      synchronizer, four-phase handshake
output acknowledgement      fabric, core  1      synchronizer, four-phase handshake
==========================  ============  =====  ===========================================

A pointer changes by one step of its Gray code at a time, except when it is cleared, and it
is cleared only while the other side is stopped by the handshake.

5 Verification
==============

tb/unit/arc_top_tb.sv tests the top with a behavioural stand-in of the slice
(tb/unit/arc_slice_standin.sv), which checks the load handshake rule at its pins, presents
results only as the rule allows, randomizes both readies and returns each point with a color
derived from its tile's configuration. The testbench checks every output word against its
own reference of the top, AXI stability on m_axis, tlast against the word kind, and that no
control output is unknown after reset. Its runs are listed below.

==============  ==================================================================
Run             Content
==============  ==================================================================
traffic         400 mixed packets with malformed and unknown packets, empty tiles
                and back-pressure on both streams, then TILE_COUNT and ERROR_COUNT
full            six full tiles with four slices busy, then a configuration and a
                read queued behind a tile waiting in staging, empty tiles and a
                full tile with an early tlast
core_reset      a core reset with m_axis_tready held low in an open output packet,
                then a core reset in the middle of an input packet
fabric_reset    a fabric reset in mid-traffic, then a CONFIG read in the first
                cycle after it
==============  ==================================================================

tb/unit/run_top.sh lints the RTL with Verilator's -Wall and runs seven cases of these four
runs. When this section was written, at commit fc09f4d, all seven passed, the same four runs
passed in the four-state simulator with no assertion failure (tools/ names the simulator),
and with the dispatcher ignoring ld_ready, or without the cut word, the runs failed. These
runs have no record of their own. The design review's test verdicts give the latest run of
the seven cases (duboisia-arc design review, section 4).
