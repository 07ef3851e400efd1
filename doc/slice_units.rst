==========================================
duboisia-arc accumulator and blend units
==========================================

Two units of arc_slice turn the search results into result words. acc_update keeps the
backward accumulators of a tile, and blend_out computes each reconstructed point's color
from its forward neighbours and its accumulator entry and sends the point result words and
the tile status word. Both run on the slice's gated clock. Section 3 describes how
result_collect keeps the lane results that feed both units, and section 4 the load FIFO. Their ports are fixed here so
that arc_slice can instantiate them, and a port is added or a field widened only by changing
this document first.

Reset is rst_n, active low and synchronous, a buffered copy of the slice's port register.
It clears the control registers of both units. Datapath registers carry no reset.

1 Accumulator update
====================

1.1 Function
------------

acc_update holds n_i and S_i,c of the interface specification (section 6.2) for the 512
reconstructed points of a tile. Each accepted update adds one to n_i and the color to S_i,c
of the point it names, with the clamps of that section. The entries are held in four banks
of rf_2p_128x64, with both clocks on the slice clock. The bank is index[1:0] and the
address is index[8:2]. An entry is laid out below.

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

===============  =====  =====  =================================================================
Port             Dir    Width  Function
===============  =====  =====  =================================================================
clk              in     1      slice gated clock
rst_n            in     1      synchronous reset, active low
clear            in     1      one-cycle pulse at a tile's start
clear_busy       out    1      entries are being cleared
upd_valid        in     1      one backward hit
upd_index        in     9      reconstructed point index of the hit
upd_color        in     24     color of the original point, [7:0] r, [15:8] g, [23:16] b
upd_ready        out    1      the update is taken when upd_valid and upd_ready are high
upd_idle         out    1      every accepted update is written and no clear is running
rd_valid         in     1      read of one entry, only while upd_idle is high
rd_index         in     9      reconstructed point index to read
rd_data_valid    out    1      read data present, exactly 2 cycles after rd_valid
rd_count         out    10     n_i
rd_sum_r         out    18     S_i,r
rd_sum_g         out    18     S_i,g
rd_sum_b         out    18     S_i,b
saturated        out    1      some clamp acted since the last clear
===============  =====  =====  =================================================================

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

1.4 Clear
---------

A clear pulse in cycle t writes zero to all 128 addresses of the four banks in cycles t+1 to
t+128, with clear_busy high in those cycles and saturated cleared. upd_ready is low while
clear_busy is high and while rst_n is low, and at no other time. Updates still in flight when the pulse comes, and an update taken
in the cycle of the pulse, are discarded. A tile's first update can therefore follow the
pulse by 129 cycles, which the 256 cycles of the reconstructed-point load cover.

2 Blend and output
==================

2.1 Function
------------

blend_out takes the forward result of each reconstructed point in index order, reads the
point's accumulator entry, and computes the forward color of the interface specification
(section 6.3) and the blend of section 6.4. It sends the point result word of section 5.2
for each forward result in order, and after the last one it passes the tile status word on
with out_last.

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
status_valid        in     1      the tile status word, after the last forward result
status_ready        out    1      the status word is taken when both are high
status_word         in     64     the tile status word of section 5.2
out_valid           out    1      a result word or the status word is present
out_last            out    1      the word is the status word
out_data            out    64     result word
out_ready           in     1      the word is taken when out_valid and out_ready are high
==================  =====  =====  ==============================================================

Note 1: a distance below 65,536 is given exactly. A larger one may be given as any value of
65,536 or more, because it only makes the neighbour's weight zero.

2.3 Operation
-------------

blend_out is a pipeline in which every stage holds a result for two cycles. fwd_ready is
high in every second cycle while the output is not blocked, so the unit takes one forward
result every two cycles. The forward result ports come from the collector's head entry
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
division, and the data are held in a two-entry buffer until the blend needs them two stages
later. The buffer keeps the count and 2S_c + n of each color, and its entries move towards
the head, so the blend products read a register. arc_slice wires acc_rd_valid and
acc_rd_index straight to rd_valid and rd_index of acc_update, and must not send a forward
result before upd_idle is high for the tile.

2.4 Output and stalls
---------------------

The last stage offers its word on out_valid in the cycle that would move it out, and the
pipeline moves only while out_ready is high, so no word is lost or sent twice. out_ready
comes from the result port's two-word buffer. The port drives it from a register set from
the buffer's next level, so it is high exactly when the buffer has room, and it reaches
every stage of blend_out straight from that register. A result taken in cycle t is offered on
out_valid from cycle t+24 when the output is not blocked.

status_valid and status_ready pass the status word straight to out_data, with out_last,
once no result is left in the pipeline, so it always follows the tile's last point result
word. status_ready is high only when rst_n and out_ready are high and no result is left. weight_mode,
forward_weight and backward_weight must hold from the tile's first forward result until its
status word is taken.

3 Result collection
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

4 Load FIFO
===========

load_fifo holds eight load words between the load port register and cand_store, as the load
handshake needs (the slice micro-architecture, section 7). It keeps bits [59:0] and
[117:64] of a word, which hold the header and both points' fields. The reserved bits of a
point word are read as zero. Words move one place towards the head on each read, so the read
data come straight from a register.
