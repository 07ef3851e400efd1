==========================================
duboisia-arc accumulator and blend units
==========================================

Two units of arc_slice turn the search results into result words. acc_update keeps the
backward accumulators of a tile, and blend_out computes each reconstructed point's color
from its forward neighbours and its accumulator entry and parks the point result word in
that entry. result_drain reads the parked words back in index order and sends them and the
tile status word to the result port. All three run on the slice's gated clock. Section 4
describes how result_collect keeps the lane results that feed acc_update and blend_out, and
section 5 the load FIFO. Their ports are fixed here so that arc_slice can instantiate them,
and a port is added or a field widened only by changing this document first.

Reset is rst_n, active low and synchronous, a buffered copy of the slice's port register.
It clears the control registers of the units. Datapath registers carry no reset.

1 Accumulator update
====================

1.1 Function
------------

acc_update holds n_i and S_i,c of the interface specification (section 6.2) for the 512
reconstructed points of a tile. Each accepted update adds one to n_i and the color to S_i,c
of the point it names, with the clamps of that section. Once blend_out has read an entry, the
entry holds the point's result word instead, until the next clear. The entries are held in
four banks of rf_2p_128x64, with both clocks on the slice clock. The bank is index[1:0] and
the address is index[8:2]. An accumulator entry is laid out below.

=========  ======  ===========================================
Bits       Field   Meaning
=========  ======  ===========================================
[9:0]      count   n_i, clamped at 1023
[27:10]    sum_r   S_i,r, clamped at 262143
[45:28]    sum_g   S_i,g, clamped at 262143
[63:46]    sum_b   S_i,b, clamped at 262143
=========  ======  ===========================================

1.2 Ports
---------

The ports of acc_update are listed below. All are synchronous to clk.

=================  =====  =====  =================================================================
Port               Dir    Width  Function
=================  =====  =====  =================================================================
clk                in     1      slice gated clock
rst_n              in     1      synchronous reset, active low
clear              in     1      one-cycle pulse at a tile's start
clear_busy         out    1      entries are being cleared
upd_valid          in     1      one backward hit
upd_index          in     9      reconstructed point index of the hit
upd_color          in     24     color of the original point, [7:0] r, [15:8] g, [23:16] b
upd_ready          out    1      the update is taken when upd_valid and upd_ready are high
upd_idle           out    1      every accepted update is written and no clear is running
rd_valid           in     1      read of one entry, only while upd_idle is high
rd_index           in     9      reconstructed point index to read
rd_data_valid      out    1      read data present, exactly 2 cycles after rd_valid
rd_count           out    10     n_i
rd_sum_r           out    18     S_i,r
rd_sum_g           out    18     S_i,g
rd_sum_b           out    18     S_i,b
park_valid         in     1      write of one point result word, from blend_out
park_index         in     9      entry of that word, from result_drain
park_word          in     64     the point result word
drain_valid        in     1      read of one parked word, only while upd_idle is high
drain_index        in     9      entry of that word
drain_data_valid   out    1      parked word present, exactly 2 cycles after drain_valid
drain_word         out    64     the parked word
saturated          out    1      some clamp acted since the last clear
=================  =====  =====  =================================================================

1.3 Operation
-------------

An update accepted in cycle t is read from its bank in cycle t+1, has its read data
registered in cycle t+2, is added in cycle t+3 and is written in cycle t+4. One update is
taken in every cycle, on any mix of entries. The read data of an entry that an earlier
update writes on the edge of the read or on the edge after it are replaced, as they are
registered, by that update's sum. The update just ahead, still in the add stage at that
time, passes its sum straight to the adder. Updates in consecutive cycles therefore give
the same entry as updates one at a time.

A sum or count is clamped when the addition would pass its bound, and saturated is then set.
saturated stays set until the next clear or reset. Because every step clamps and the values
only grow, both the entries and saturated are independent of the order of the updates.

A read presented with rd_valid in cycle t goes to its bank in that cycle and returns the
entry on rd_count and the sums in cycle t+2, with rd_data_valid high for that one cycle.
These outputs come from the register of the read data, so they change in other cycles. Reads use the banks' read port, so they
are only allowed while upd_idle is high and upd_valid is low.

A parked word presented with park_valid in cycle t is written on the edge that ends cycle t.
It takes the banks' write port, which is free because forward results start only after the
clear sweep and the last update, and the next clear comes only after the tile's status word. A
drain read presented with drain_valid in cycle t goes to its bank in that cycle, like a read,
and returns the entry on drain_word in cycle t+2 with drain_data_valid high for that one
cycle. drain_word is the same register as the read data. A drain read never comes in the cycle
of an rd_valid read, and must name an entry written in an earlier cycle, because a read on the
edge of the write returns the old contents (the interface specification, section 9). The unit
asserts these rules, and also that a read names an entry at or above park_index, which no
parked word has reached.

1.4 Clear
---------

A clear pulse in cycle t writes zero to all 128 addresses of the four banks in cycles t+1 to
t+128, with clear_busy high in those cycles and saturated cleared. It also removes the parked
words of the tile before. upd_ready is low while clear_busy is high and while rst_n is low,
and at no other time. Updates still in flight when the pulse comes, and an update taken in the
cycle of the pulse, are discarded. A tile's first update can therefore follow the pulse by 129
cycles, which the 256 cycles of the reconstructed-point load cover.

2 Blend and output
==================

2.1 Function
------------

blend_out takes the forward result of each reconstructed point in index order, reads the
point's accumulator entry, and computes the forward color of the interface specification
(section 6.3) and the blend of section 6.4. It parks the point result word of section 5.2
for each forward result in order, in the accumulator entry that it has read.

2.2 Ports
---------

The ports of blend_out are listed below. All are synchronous to clk.

==================  =====  =====  ==============================================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================================
clk                 in     1      slice gated clock
rst_n               in     1      synchronous reset, active low
weight_mode         in     1      tile configuration
forward_weight      in     8      tile configuration
backward_weight     in     8      tile configuration
fwd_valid           in     1      a forward result is present, in index order
fwd_ready           out    1      the result is taken when fwd_valid and fwd_ready are high
fwd_coords          in     30     the reconstructed point's x, y and z, as in a point word
fwd_index           in     9      the reconstructed point's index
fwd_count           in     2      K = min(3, O)
fwd_dist            in     66     {d_3, d_2, d_1}, 22 bits each, d_1 the smallest (note 1)
fwd_color           in     72     {c_3, c_2, c_1}, 24 bits each, [7:0] r, [15:8] g, [23:16] b
acc_rd_valid        out    1      read of the accumulator entry, to acc_update
acc_rd_index        out    9      index of that entry
acc_rd_data_valid   in     1      from acc_update, 2 cycles after acc_rd_valid
acc_rd_count        in     10     n_i
acc_rd_sum_r        in     18     S_i,r
acc_rd_sum_g        in     18     S_i,g
acc_rd_sum_b        in     18     S_i,b
park_valid          out    1      a point result word leaves the last stage, to acc_update
park_word           out    64     the point result word of section 5.2
busy                out    1      some stage holds a result
==================  =====  =====  ==============================================================

Note 1: a distance below 65,536 is given exactly. A larger one may be given as any value of
65,536 or more, because it only makes the neighbour's weight zero.

2.3 Operation
-------------

blend_out is a pipeline in which every stage holds a result for two cycles. fwd_ready is
high in every second cycle, so the unit takes one forward result every two cycles. Nothing
holds the pipeline. The forward result ports come from the collector's head entry
through its read selects and reach the first weight stage through the weight decode alone.
Neighbours with index k of K or more are ignored, whatever their distance and color.

The divisions are restoring divisions of two quotient bits a cycle, so each stage of a
divider makes four. Each weight takes 16 steps, after d = 0 (weight 65536) and d of 65536 or
more (weight 0) are decoded apart. The first four steps come from a table of 16 / (d + 1) at
the input, and three divider stages make the other twelve.

The rounded quotients of the interface specification (sections 6.3 and 6.4) are formed
without a rounding term. The forward color is the sum of w_k (2c_k + 1) divided by 2W,
and the blend is f (2F_c + 1) + b (2S_c + n) divided by 2D, where f and b are the forward
and backward weights. Both give exactly the quotients of the specification, for odd and
even W and D alike.

A weight product takes both cycles of its stage. The first cycle multiplies by the low five
bits of 2c + 1 and the second adds the product of the upper four, and the three products of
a color are summed in the first cycle of the next stage. The forward color takes 8 steps,
because its quotient is below 256. The blend's quotient is checked for 256 or more as it
enters its division, which then takes 8 steps, and a flagged quotient gives 255. With the
accumulator values that acc_update can hold, the blend's quotient never exceeds 256.
blend_out relies on this and expects every sum to be at most 255 times the count unless the
count is 1023, and every sum to be zero when the count is zero. When D = 0 the blend takes
f as one, which gives F_c. The blend products also take both cycles of their stage, and
the blend's dividend is summed in the first cycle of the next stage.

A division step subtracts the divisor and three times the divisor side by side. The forward
color and blend divisions take three times their divisor from a register that moves with
the divisor, and the weight divisions form it from the distance.

The accumulator entry is read as the result enters the last stage of the forward color
division. Its data arrive one stage later, in the cycle in which the result ahead finishes its
blend products, and are held in one register until the blend products of their own result have
used them. The register keeps the count and 2S_c + n of each color. Because the pipeline never
holds, the data always come exactly one stage after the read, which the unit asserts.
arc_slice wires acc_rd_valid and acc_rd_index straight to rd_valid and rd_index of acc_update,
and acc_rd_valid also to result_drain, which then leaves the read port to blend_out. arc_slice
must not send a forward result before upd_idle is high for the tile.

2.4 Parked words
----------------

The last stage raises park_valid for one cycle in the cycle that moves its word out, and
acc_update writes the word into the entry at park_index, which result_drain counts from zero
in each tile. Because results come in index order, that entry is the point's own, and
blend_out read it twelve cycles earlier. A result taken in cycle t is parked in cycle
t+24. busy is high while any stage holds a result, and result_drain sends the status word
only once it is low. weight_mode, forward_weight and backward_weight must hold from the
tile's first forward result until busy falls after its last.

3 Result drain
==============

3.1 Function
------------

result_drain reads the parked words of a tile from acc_update in index order and passes them
to result_port, and then the tile status word with out_last. It keeps three counts: the words
parked, the words read, and the words read or sent that result_port has not yet taken. The
first gives park_index. The first two return to zero as the status word is passed on.

3.2 Ports
---------

The ports of result_drain are listed below. All are synchronous to clk.

==================  =====  =====  ==============================================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================================
clk                 in     1      slice gated clock
rst_n               in     1      synchronous reset, active low
park_valid          in     1      blend_out parks a word in this cycle
park_index          out    9      entry of the next parked word
blend_read          in     1      blend_out reads the banks in this cycle
blend_busy          in     1      blend_out holds a result
drain_valid         out    1      read of one parked word, to acc_update
drain_index         out    9      entry of that word
drain_data_valid    in     1      from acc_update, 2 cycles after drain_valid
drain_word          in     64     the parked word
status_valid        in     1      the tile status word, after the last forward result
status_ready        out    1      the status word is taken when both are high
status_word         in     64     the tile status word of section 5.2
out_valid           out    1      a result word or the status word goes to result_port
out_last            out    1      the word is the status word
out_data            out    64     the word
out_taken           in     1      result_port sends a word in this cycle
==================  =====  =====  ==============================================================

3.3 Operation
-------------

A read is made in a cycle in which blend_read is low, some parked word has not been read, and
fewer than two words are counted against result_port. A word is counted from its read until
out_taken, and result_port holds two words, so out_valid never meets a full buffer and no
ready is needed. The read data arrive two cycles after the read and go straight to
out_valid. A word parked in cycle t is read in cycle t+1 at the earliest, reaches result_port
in cycle t+3 and leaves on res_valid in cycle t+5 when res_ready allows. With res_ready high
the count limits the drain to one word every two cycles, which is the rate of blend_out.

status_ready is high when blend_out is empty, every parked word has been read, no read data
are still to come and fewer than two words are counted. The status word then goes to out_data
with out_last in the cycle that status_valid meets status_ready, and counts like a result
word. The next tile's header is taken only after this, so its clear never meets an unread
parked word.

4 Result collection
===================

result_collect keeps the lane results of the batches in flight in batch order and hands
them to acc_update and blend_out (the slice micro-architecture, section 6). Up to eight
batches are in flight, but the collector keeps the results of only two. Each of the two
entries holds, for every lane, the nearest point's index and the three neighbours' colors
and distances. A distance is kept as a far flag (65,536 or more, or a masked slot) and its
low 16 bits, which is all that the bound test and the weights use.

A batch whose results arrive while both entries are taken is marked lost. When it reaches
the head it runs again at its own level, through the same rewind and retry ports as a batch
that failed its bound, which run again one level wider. The results are therefore the same
as with an entry for every batch, and only the time differs. More than two results wait
only in short bursts of small batches.

The bound test of the head batch takes four registered steps: the margin of each axis, the
least margin of each query, the K-th distance of each lane less part of the margin's
square, and the compare with the rest of the square. The block reaches at most one cell
beyond the query's own on each side, so a margin is below 2^(cell_shift+1), at most 255,
and its square at most 65,536. The result ports are driven from the head entry and the
batch queue through read selects, without an output register.

5 Load FIFO
===========

load_fifo holds eight load words between the load port register and cand_store, as the load
handshake needs (the slice micro-architecture, section 7). It keeps bits [59:0] and
[117:64] of a word, which hold the header and both points' fields. The reserved bits of a
point word are read as zero. Words move one place towards the head on each read, so the read
data come straight from a register.
