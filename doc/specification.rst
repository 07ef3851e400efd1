==========================
duboisia-arc specification
==========================

duboisia-arc is the attribute recoloring engine of a volumetric-video encoder. It gives every
reconstructed point of a tile a color taken from the original points near it. Four identical
slices run the searches, and a shared top parses the input stream, stages and dispatches
tiles, and returns the results in tile order. The block is built in the ASAP7 kit with
OpenROAD-flow-scripts. The core runs at 1.45 GHz at the slow corner, and both AXI4-Stream
interfaces run at 1.2 GHz on the fabric clock. Everything that can be seen at the ports,
including the bit-exact function, is given in the interface specification.

1 Design
========

1.1 Function
------------

A tile holds up to 2,048 original points with 8-bit RGB and up to 512 reconstructed points,
in 10-bit tile coordinates and Morton order. The engine runs two exact searches on every
tile. The backward search finds the nearest reconstructed point of each original point and
adds the original's color to that point's accumulator. The forward search finds the three
nearest original points of each reconstructed point and weights their colors by inverse
distance. The two results are then blended by contribution count. The orders, formulas and
clamps are those of the interface specification, sections 6.1 to 6.4.

1.2 Levels
----------

Two levels are hardened. The slice is hardened once and placed four times, and the top holds
the shared logic, its memories and the four slice instances. The levels are listed below.
Instance counts are estimates until the first synthesis.

==========  ======================  ======  ========================================
Level       Instances               Macros  Standard-cell instances (estimate)
==========  ======================  ======  ========================================
arc_slice   u_slice0 to u_slice3    13      about 70,000 each
arc_top     one                     10      about 27,000, slices aside
Total                               62      about 310,000
==========  ======================  ======  ========================================

The parameter LANES of arc_slice sets the query lanes per slice. Its default is the chosen
value of 3, because the top instantiates the slice with no override, and values from 1 to 4
are accepted. LANES moves the slice's size more than any other choice.

2 Clocks and modes
==================

The clocks, modes and resets are listed below. RTL, constraints, layout scripts and sign-off
limits use these names.

===========================  ==================================================================
Name                         Value
===========================  ==================================================================
core_clk                     689.655 ps (1.45 GHz) in func, 10 ns in shift
fabric_clk                   833.333 ps (1.2 GHz) in func, 10 ns in shift, asynchronous to
                             core_clk
func                         functional mode, scan_en and test_mode at 0
shift                        scan shift, scan_en and test_mode held at 1
core_rst_n, fabric_rst_n     top resets, active low, asynchronous at the ports (section 7.2)
rst_n                        slice reset, active low, synchronous to core_clk, driven by a top
                             register
===========================  ==================================================================

Setup is timed at SS (0.63 V, 100 C), and hold at both SS and FF (0.77 V, 0 C). Setup
uncertainty is 20 ps on core_clk and 25 ps on fabric_clk, and hold uncertainty is 8 ps in
every mode. Cells and nets are derated by 5% early and late. The macros, whose Liberty is a
typical view only, are derated by 10%.

3 Units and data flow
=====================

3.1 Top
-------

Data enters at the west edge, runs along the spine to its centre, goes up and down into the
slices, returns to the centre and leaves at the east edge. The top's units are listed below
in that order. The top micro-architecture gives their details.

================  ====================  ============  ==============================================
Unit              Module                Clock         Function
================  ====================  ============  ==============================================
Input FIFO        stream_in_fifo        fabric, core  128 entries of 128 bits, Gray-coded pointers
Stream parser     stream_parser         core          decodes packets, holds the configuration and
                                                      counters, gives sequence numbers
Tile staging      tile_stage            core          1,280-word ring, a tile committed at its tlast
Tile dispatcher   tile_dispatch         core          sends committed tiles in order to idle slices
Spine registers   slice_port            core          one register stage at each slice pin group
Order collection  order_collect         core          takes output packets in sequence order
Reorder buffer    result_reorder        core          512-word elastic buffer
Output FIFO       stream_out_fifo       core, fabric  64 entries of 64 bits, Gray-coded pointers
Flush control     core_reset_ctrl,      core, fabric  flush handshakes of the input and output
                  fabric_reset_ctrl                   sides
Library wrappers  reset_sync,           both          reset synchronizer, clock gate and two-flop
                  clock_gate, sync_bit                synchronizer
================  ====================  ============  ==============================================

A tile's configuration snapshot is the configuration in force when its header is accepted.
Its sequence number comes from the counter that register reads share, and is taken only when
the tile's tlast confirms the length that the header gave. No tile is dispatched before that,
so staging holds a whole tile and the header is kept in registers beside it. A truncated tile
is discarded without a number, and the output never waits for it. Output packets leave in
sequence-number order (interface specification, section 4.3). The 128-bit load bus fans out
from the spine's centre through the spine registers, placed across from each slice's pins.

3.2 Slice
---------

The slice's units are listed below.

=============================  ============  =================================================
Unit                           Module        Function
=============================  ============  =================================================
Slice control                  slice_ctrl    tile phases, root clock-gate enable and st_idle,
                                             on the free-running clock
Bucket scheduler               bucket_sched  builds the voxel hash while the tile loads, forms
                                             query batches, reads buckets, compares tags and
                                             issues point ranges
Candidate store and broadcast  cand_store    point stores, range reads and alignment, four
                                             candidates a cycle to every lane
Query lane (LANES copies)      query_lane    four dist_unit and one best3
Accumulator update             acc_update    four banks, read, add and write with forwarding
Blend and output               blend_out     forward color, blend by count, result words
                                             parked in the accumulator entries
Result drain                   result_drain  parked result words and the tile status word
                                             to the result port in index order
=============================  ============  =================================================

A tile passes through three phases. The reconstructed points load first and then the
original points, and the bucket table is built as the sorted points stream in. The backward
search needs the complete table, so it starts when the load has ended. The forward search
starts when the backward search and every accumulator update have ended. It reads each
point's accumulator entry, blends, and writes the result word back into that entry, from
which the results leave in index order as the output allows, so the search never waits for
the output. The slice micro-architecture gives the details, and the accumulator and blend
units document covers acc_update, blend_out and result_drain.

The backward search first reads the 2x2x2 block of cells nearest to its query, which covers
every point within half a cell edge of it. The forward search first reads the 3x3x3 cells
around its query's cell, which cover every point within one cell edge, because its results
leave in index order and a batch that had to widen would hold up every later batch. Where the
result is not closer than any point outside the cells read could be, the search widens by a
ring of cells. LANES consecutive queries form a batch over the union of their blocks. The
batch reads each of its cells once, and its candidates stream once to every lane, four a
cycle.

A batch that fails its bound at the ring level runs again as a scan of the whole candidate
list. A scan takes 512 cycles over the original points and 128 cycles over the reconstructed
points. A cell takes the first free slot at or after its home slot in its bank, and a lookup
reads taken slots from the home slot until it meets its cell or a free slot. The whole tile
is searched by scan when some cell has no complete table entry, because every slot of its
bank is taken or a field of the entry overflowed, and when some cell lies 32 or more slots
from its home slot, so that no lookup reads farther than 32 slots. It is also searched by
scan from its first batch when the table is sparse, that is, when fewer than one in sixteen
of the cells of either list also hold points of the other list, because the batches of such
a tile fail at the block and ring levels. A search also runs every batch as a scan when its
candidate list holds at most 128 points, and the rest of a tile does so once its batches
have gone on to a scan three times more often than they ended exact at the block or ring
level.

A batch at the block or ring level has a budget of the cycles of a scan of its list, or 508
if fewer, from the issue of its first cells to the close of its candidate ranges. A batch
that uses up its budget, or whose next range would stream for longer than the budget left,
is cut and runs again as a scan. A batch alone in the slice therefore takes at most its
budget and 24 cycles at each block or ring level and the cycles of its scan and 32 + LANES
at the scan, from the fetch of its queries to their retirement, however full the table or
sparse the tile. With three lanes and full lists that is 467 cycles backward and 1,079
forward, 0.9 and 2.1 times a scan of the original points. A smaller budget would cut the
ring levels of dense tiles at large cell edges, which stream up to 211 cycles of
candidates at a cell edge of 8. A tile searched wholly by scan
takes, with full lists and three lanes, about 177,000 cycles. The slice micro-architecture, sections 3, 4.3 and 8, gives the rules as built, the bound for
other lane counts and list lengths, and the measured times. Without these rules a full table
would lose points, and a sparse tile at a cell edge of 8 could widen over all 2,097,152
cells of the tile, which is 524,288 cycles at four cells a cycle. A list out of Morton order
is also searched by scan, and its tile's status word carries the unsorted flag.

The path from a hashed cell address through the bucket read and tag compare to the point read
and the broadcast into every distance unit takes at most six cycles without bank conflicts.
The slice micro-architecture, section 4.4, gives its stages as built. Bucket banks are
selected by the parities of (x xor z) and (y xor z) of the cell coordinates. The eight cells
of a block then hit each bank exactly twice and are read in two pipelined cycles, and a plane
of cells normal to any axis spreads over all four banks.

Each lane's best-three update is a one-cycle loop that merges four distances, sorted in the
stage before it, into the sorted three. An accumulator update reads in one cycle, adds in the
next and writes in the third, at one update a cycle in each bank. An update that meets an
entry still in flight takes the forwarded sum, so back-to-back hits on one entry are exact.

3.3 Slice interface
-------------------

The slice's ports are those of the interface specification, section 1.2. Every port is
registered inside the slice within 20 um of its pin, and the top registers each pin group in
the spine directly across from it, so every boundary path runs from flop to flop over a short
wire. Both handshakes are registered on both sides. Ready is therefore a permission to send.
A word may arrive only if ready was high in one of the three cycles before, and the receiver
lowers ready while it can still take three words (interface specification, section 7.2). The
handshake and status registers (ld_valid, ld_ready, res_valid, res_last, st_idle) are clocked
ahead of the root clock gate.

4 Memories
==========

The design holds 62 macros of the ASAP7 kit, 13 in each slice and 10 at the top. Each sits
behind a wrapper named by its shape. They are listed below.

====================  ===============  ===============  ==================  ===========  ============
Memory                Unit             Wrapper          Macro               Count        Size (um)
====================  ===============  ===============  ==================  ===========  ============
Bucket table          bucket_sched     sram_sp_256x64   fakeram_256x64      4 per slice  16.72 x 42.0
Original points       cand_store       sram_sp_256x128  fakeram_256x128     4 per slice  16.72 x 84.0
Reconstructed points  cand_store       sram_sp_64x256   fakeram7_64x256     1 per slice  33.25 x 46.8
Accumulators          acc_update       rf_2p_128x64     fakeregfile_128x64  4 per slice  8.36 x 33.6
Input FIFO            stream_in_fifo   rf_2p_128x64     fakeregfile_128x64  2            8.36 x 33.6
Tile staging          tile_stage       sram_sp_256x128  fakeram_256x128     5            16.72 x 84.0
Reorder buffer        result_reorder   sram_sp_256x64   fakeram_256x64      2            16.72 x 42.0
Output FIFO           stream_out_fifo  rf_2p_64x64      fakeregfile_64x64   1            8.36 x 28.0
====================  ===============  ===============  ==================  ===========  ============

An original-point word holds two points, so four banks hold 2,048. A reconstructed-point word
holds eight 30-bit coordinates, so 64 words hold 512. An accumulator entry holds 18-bit sums
of R, G and B and a 10-bit count, and both accumulator clocks are core_clk. A bucket entry
holds a tag and the original and reconstructed point ranges of one cell in 64 bits, and its
fields are given in the slice micro-architecture. Counts and sums clamp as the interface
specification, section 6.2, states, and a cell without a complete entry is searched by scan
(section 3.2).

The macros' Liberty is a typical view only, with 218 ps from clock to data and 50 ps of
setup and hold on every input, derated by 10%. Every figure in this document that rests on
it is marked as an estimate. The kit gives no behavioural model for fakeram7_64x256, and its
register-file models have other ports, so the project keeps its own model of each macro
beside the RTL. What a read returns when it meets a write on the same word is stated for
each macro in the interface specification, section 9.

5 Throughput
============

On the reference workload a slice with three lanes must finish a tile within 6,000 core
cycles, from its first load word to its last result word. The reference workload is a set of
full tiles (2,048 original and 512 reconstructed points) sampled from smooth surfaces at the
cell size a host would choose for about five original points a cell, and is made by the
reference model's generator. The first estimate for three lanes is listed below. It assumes
batches over the union of three blocks, few widened searches and a backward search that
overlaps the load.

=====================================================================  ===========
Phase                                                                  Core cycles
=====================================================================  ===========
Load of the reconstructed points (256 words)                                   256
Load of the original points (1,024 words), overlapped with the
backward search                                                              2,500
Forward search with inline blend                                             1,800
Widened searches and drain                                                     400
Total                                                                        4,956
=====================================================================  ===========

The cycle-level model of the slice decides this budget before the RTL. It reports each phase,
the batch sizes and the widened searches for LANES from 1 to 4, on the reference workload and
on planes of points normal to each axis at two cell edges. It must show at most 6,000 cycles
with three lanes, and its one-lane figure is set beside the expected figure of about 15,000
cycles. If it misses, the micro-architecture changes and the workload stays. On the second
micro-architecture the model gave 17,039 to 23,162 cycles a reference tile with three lanes
and 34,105 on average with one (Slice cycle model on the reference tiles, section 3). The
limit was therefore missed by a factor of about 3.3, and the micro-architecture had to
change. The third micro-architecture, which was built, takes 15,239 cycles on the first
reference tile with three lanes (duboisia-arc slice micro-architecture, section 8). A fourth, whose lanes run cell jobs
of their own beside the load, was modelled and reviewed but not built, and gives 6,241
cycles on average with three lanes (Slice cycle model on the reference tiles, section 8).
The testbench's workload run measures the RTL's figure at the ports as FIGURE tile_cycles.

A full tile is 1,281 input beats, which take 1,067.5 ns at 1.2 GHz, or about 1,548 core
cycles. Four slices at 6,000 cycles each take a tile every 1,500 cycles on average, so the
engine keeps up with a full input stream, and the load path is busy about 83% of the time.
The output packet of a full tile is 513 words.

6 Timing budgets
================

6.1 Kit figures
---------------

The budgets are derived at SS from the kit's figures listed below. The flop figures are the
SDFHx1 LVT tables at the slews and loads of a placed design, and the budgets take their upper
end.

====================================  =============  ==========================
Figure                                At SS          Derated
====================================  =============  ==========================
SDFHx1 clock to QN                    70 to 90 ps    94.5 ps (5%)
SDFHx1 setup on D                     22 to 26 ps    27.3 ps (5%)
Macro clock to data (estimate)        218 ps         239.8 ps (10%)
Macro setup and hold (estimate)       50 ps          55 ps (10%)
====================================  =============  ==========================

6.2 Derived budgets
-------------------

Each budget takes the period less the setup uncertainty and any external delay, subtracts
the derated fixed costs, and divides the rest by 1.05 for the derate on logic and wire.
External delays count from the mean clock arrival at the registers, and the return signal of
each stream takes the same external delay as its data. The budgets are listed below, in ps.

=====================================  =========  ===========  ================================
Path                                   Available  Fixed costs  Logic and wire
=====================================  =========  ===========  ================================
Core flop to flop                          669.7        121.8  522
Flop into a macro (estimate)               669.7        149.5  495, about 365 after hold buffers
After a macro read (estimate)              669.7        267.1  383
Fabric flop to flop                        808.3        121.8  654
West input to its first flop               478.3         27.3  430
s_axis_tready to the west edge             478.3         94.5  366
East output from its flop                  388.3         94.5  280
m_axis_tready to its first flop            388.3         27.3  344
Slice boundary, flop to flop               669.7        121.8  522, less the skew between levels
=====================================  =========  ===========  ================================

Core stages, the distance units and the best-three merge included, are pipelined for about
520 ps of logic. A macro input needs 55 ps of derated hold and 8 ps of uncertainty at every
corner. At FF a flop's clock to QN covers most of it, and hold buffers give the rest and any
skew to the macro's clock pin. Room is kept for up to about five of them (110 to 150 ps at
SS), which lie on the setup path too, so a stage into a macro is planned for about 365 ps of
logic (an estimate). In the macro model the output slew grows from 9 ps unloaded to 227 ps
at the 0.5 pF limit, so the first cell after a macro output is placed in the macro's pin
channel. The first flop of the input stream lies within 30 um of its pin, and the output
stream is launched by flops next to the east pins.

A slice boundary path runs between a register in the spine and a register within 20 um of
the slice pin. Its wire is short, so its budget goes mostly to the skew between the two
levels' registers. The slice's registers sit behind the root clock gate and the slice's own
tree, whose insertion delay is measured at SS and FF from a clock-tree trial on the
slice's netlist. The top's boundary registers are then clocked late by that delay,
hold buffers in the spine cover what is left at FF, and the root gate's enable path is
budgeted from the same measurement. The project's flat timing run checks every boundary path
at SS and FF. For the slice's own timing each boundary port takes 400 ps as external delay,
which leaves 242 ps for the wire from an input pin to its flop after the flop's setup, and
175 ps for the wire from a flop to its output pin after the flop's clock to QN. Divided by
1.05 for the derate, as in the table, these leave 231 ps and 167 ps of wire and buffer delay.

Crossings between core_clk and fabric_clk are Gray-coded pointers and synchronized flags
only. Each is bounded by a maximum delay of one core period without clock latency and has no
hold check, and the two clocks are not declared as clock groups. A multicycle or false path
inside one clock needs a proof or a testbench assertion.

Flops and clock buffers are LVT. RVT is used where slack allows, and SLVT is placed only by
timing repair, at most 32% of the cells at each level.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

core_clk enters at the west edge. Its tree starts at the spine's centre and reaches the four
slice clock pins, at the middle of each slice's spine edge, over a symmetric H. Each slice's
tree starts at its root clock gate, placed at the clock pin. slice_ctrl, on the free-running
clock, enables the gate while the slice holds a tile or rst_n is low, and for 16 cycles after
rst_n rises, so that idle slices stop and a reset reaches every register. ld_ready rises only
after those 16 cycles (interface specification, section 7.3). Synthesis also infers clock
gates for register groups with an enable. fabric_clk serves the input FIFO's write side at the west end and the output FIFO's
read side at the east end over a trunk along the spine.

With both clocks running and no traffic the slices' trees stand still at their roots, and
only the top's trees toggle. Standard-cell power in this state must be at most 15% of that
at full load. Both figures are measured from the testbench's workload run, whose last part is
an idle window.

7.2 Resets
----------

Each reset acts on its own domain through a reset synchronizer, which asserts asynchronously
and releases on its clock. The other domain sees it only through two-flop synchronizers on
both edges. A fabric reset reaches the core that way, and a core reset reaches the fabric
side as the requests of two four-phase flush handshakes, one for the input side and one for
the output side. A reset of one domain therefore never acts asynchronously on the running
logic of the other or on s_axis_tready. Datapath registers carry no reset. What each reset
alone does at the ports is stated in the interface specification, section 8, and the slice
reset in section 7.3 there. No port accepts a transfer while the logic behind it is in reset.

On a core reset alone the core domain is cleared, configuration included. When the input
request arrives, a fabric_clk flop lowers s_axis_tready, within four fabric_clk cycles of the
reset, and the input handshake holds it low until the core has left reset. The input side
keeps its packet-boundary state in a fabric-domain flag that only a fabric reset clears, and
drops the rest of a packet that the reset cut. The output side stops within five fabric_clk
edges, completes the word then on offer, closes an open packet with a cut word, and clears
its read pointer (interface specification, section 8.2). The output FIFO's write
side stays in reset until the fabric side has acknowledged this over the output handshake. A
core reset shorter than an output stall therefore loses no word written after it.

On a fabric reset alone s_axis_tready and m_axis_tvalid fall at once. The core side sees the
reset through its synchronizer and flushes the stream path (both FIFOs' core sides, parser
state, staging, dispatcher, slices and reorder buffer), and keeps the configuration.
s_axis_tready stays low until the input handshake has completed.

Slices reset synchronously through rst_n, which a top register drives low on a core reset or
a flush. rst_n is registered at the slice's entry and buffered as a tree, and the root gate
stays open while it is low.

7.3 Scan
--------

Scan is full scan with muxed-D flops (SDFH cells, which have only a QN output). There are 36
chains, 8 in each slice and 4 at the top, of which 3 are on core_clk and 1 on fabric_clk. A
chain holds at most 2,000 flops and never mixes clock domains. Shift runs at 100 MHz on both
clocks with scan_en and test_mode held at 1. Flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after a first global placement. scan_in
is on the west edge and scan_out on the east edge, and a slice's scan pins are on its spine
edge. Each slice chain starts and ends at the flops nearest its own scan pins, so that the
slice's port budget meets only a short wire on its scan ports.

The kit has no scan flop with an asynchronous reset, so the reset synchronizers' flops are
the only flops off the chains, and in test mode the resets come straight from the ports. No
chain ends on a synchronizer's first stage. scan_en is buffered as a tree, and every clock
gate takes test_mode or scan_en on its test enable, so all gates are open in shift.

8 Floorplan
===========

8.1 Outline
-----------

Starting utilization is the standard-cell area of the netlist at the floorplan over the core
area less the macro footprints and their 2 um halos. The footprints and halos are taken as
one union inside the core, because a halo outside the core or over a neighbouring halo takes
no room from the cells. A slice's area is therefore its macro area, plus the halos, plus its
standard-cell area divided by 0.62. The first estimate, with every halo counted whole, is
listed below.

==========================================  ===========
Part of a slice                             Area (um2)
==========================================  ===========
Macros (4 bucket, 4 original, 1
reconstructed, 4 accumulator)                    11,107
Halos of 2 um, at most                            3,751
Standard cells, about 70,000 instances            8,500
Standard cells at 62%                            13,710
Slice                                            28,568
==========================================  ===========

The die holds two slices side by side, with a 12 um channel between them, above and below a
spine of about 100 um, which is set by the 84 um staging macros with rows above and below
them. Slices of w by h then give a die of (2w + 12) by (2h + 100). A ratio of 1.6 and a
slice area of 28,568 um2 give h = 112 um and w = 254 um, so the die is about 520 x 325 um
(0.169 mm2). These figures are estimates. The outline is derived again in the same way from
the cell area of the first synthesis.

8.2 Slice placement
-------------------

The slices are placed as listed below. Every slice's signal pins, at its inner corner on the
spine edge, then meet at the spine's centre.

==========  ============  ===========
Instance    Position      Orientation
==========  ============  ===========
u_slice0    upper left    R0
u_slice1    upper right   MY
u_slice2    lower left    MX
u_slice3    lower right   R180
==========  ============  ===========

The lower pair is flipped, and all slice pins face the spine. The channels between
side-by-side slices are at most 12 um wide and carry only wires and power straps.

8.3 Slice
---------

In the slice's own frame the spine edge is at the bottom and the inner corner at the bottom
right. The signal pins sit on M5 in the 60 um next to the inner corner, and core_clk sits at
the middle of the bottom edge with the root clock gate beside it. The bucket and point banks
form one cluster in the middle of the slice, which keeps the six-cycle path of section 3.2
short. Facing macros share a pin channel, one placed MY and the next R0, and the pairs stand
back to back. The query lanes are placed on both sides of the cluster, and the bucket
scheduler and candidate logic in the cluster's pin channels. The reconstructed-point store,
the accumulators, blend and output, and slice control lie between the cluster and the inner
corner. Every macro has a 2 um halo and room for about five hold buffers on each input pin.

8.4 Spine
---------

From west to east the spine holds the input FIFO macros with their pins facing east, the
parser, the five staging macros in facing pairs, the dispatcher, spine registers and order
collection at the centre under the slice pin groups, the two reorder macros, and the output
FIFO with its pins facing west. The stream inputs are on the west edge and the stream outputs
on the east edge. The root of the core clock is at the spine's centre.

The spine's height is set by its macros, so its standard-cell density is low. About 3,300 um2
of cells (27,000 instances) lie in about 39,700 um2 that the macros and halos leave free,
about 8% (an estimate). The spare area takes the load bus's fan-out registers, hold buffers
and decap.

8.5 Layers
----------

The layers of each level are listed below.

==========  ==========  ===========================  ==========================
Level       Signals     Supply                       Pins
==========  ==========  ===========================  ==========================
arc_slice   M1 to M6    rails, straps on M5 and M6   M5 on the spine edge
arc_top     M1 to M7    straps on M7, M8 and M9      west and east edges
==========  ==========  ===========================  ==========================

M8 and M9 carry only power. The macros use M1 to M4, with their pins on M4, so M5 and the
layers above cross them.

9 Power grid and IR drop
========================

The static drop limit of 3% per rail is shared between the levels, because their drops add.
A slice takes 0.5%, from its M6 supply pins to its cells, and the top takes 2.5%, from the
bumps to the slice pins and the spine's cells. For IR analysis each macro draws the power
listed below at full rate.

==================  ==========  ============  ==========
Macro               Power (mW)  Count         Total (mW)
==================  ==========  ============  ==========
fakeram_256x128            3.0  16 + 5              63.0
fakeram_256x64             2.0  16 + 2              36.0
fakeram7_64x256            2.0  4                    8.0
fakeregfile_128x64         1.5  16 + 2              27.0
fakeregfile_64x64          1.5  1                    1.5
Total                           62                 135.5
==================  ==========  ============  ==========

The counts are those of the slices plus those of the top, 28 mW in each slice and 23.5 mW at
the top. The macros alone draw about 0.8 W/mm2 over the estimated die of section 8.1
(0.169 mm2), and the top's grid carries the whole die's current from the bumps, so the top
takes the larger share. Power enters on M9 from a bump array, and each bump feeds the M9
straps as points spread across its pad. The bump pitch and positions are set from a first
top IR run at the measured full-load power, starting from 50 um per rail. No pitch is fixed
before that run, and standard-cell power at full load is not known until the workload run's
activity is measured.

10 Targets
==========

The specification's limits are listed below with their values. None of them is relaxed.

==========================  ============================================================
Target                      Value
==========================  ============================================================
Core clock                  1.45 GHz at SS, 0.63 V, 100 C, hold also met at FF
Fabric stream clock         1.2 GHz, asynchronous to the core clock, for both streams
Scan shift                  100 MHz
Setup uncertainty           20 ps on the core clock, 25 ps on the fabric clock
Hold uncertainty            8 ps
Derates                     5% on cells and nets, 10% on typical-only macros
Input stream                330 ps input delay at the west edge
Output stream               420 ps output delay at the east edge
Modes                       functional and scan shift, with full scan and clock gating
Throughput                  at most 6,000 core cycles a tile with three lanes on the
                            reference workload
Size                        about 310,000 instances and 62 macros, LANES 3 (1 to 4)
SLVT share                  at most 32% of cells, LVT unrestricted
Idle power                  standard-cell power at most 15% of full load, both clocks
                            running with no traffic
Outline                     rectangle near 1.6:1, two slices above and two below a
                            horizontal spine, lower pair flipped, slice pins facing the
                            spine
Channels                    at most 12 um between slices
Starting utilization        62% in the slices
Routing layers              slices M1 to M6, top M1 to M7, M8 and M9 for the chip's power
Static IR drop              at most 3% per rail, 0.5% in a slice and 2.5% at the top
Macro power for IR          3 mW per 256x128, 2 mW per other single-port macro, 1.5 mW
                            per two-port macro, at full rate
Layer RC                    every signal layer within 5% of OpenRCX extraction on the
                            slice's routed nets
Slack correlation           post-global-route slack of the 500 worst setup paths within
                            15 ps of extracted slack on the same netlist
Stage margins               one table of setup and hold margins for placement, clock
                            tree and routing, each covering the slack lost on this block
                            up to the next stage
==========================  ============================================================

11 RTL freeze
=============

The RTL of this specification was frozen at commit b499eac, from which both levels were routed
and taken through their first whole sign-off runs. The bench run parallel failed on that RTL,
and the slice's result path was changed for it (DR-17 in the design review). The RTL is frozen
again at commit 86c7644. A later change to the RTL needs a reason from a report, a review
finding or a failing test.
