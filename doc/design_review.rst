============================
duboisia-arc design review
============================

duboisia-arc, the attribute recoloring engine of four slices around a shared top, had its
specification reviewed before design work by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every finding below comes with the case that
fails, and the specification carries the fix of each. High severity marks a wrong result,
lost data, a hang or a missed target, and medium a narrower case or a lost margin. A planted
fault is a patch in tests/cases/faults that brings back a finding's failing case in a copy of
the RTL, and the sign-off's faults check requires the named testbench run to fail on it.
Section 4 gives the verdicts of the tests.

1 First review
==============

The findings of the first review are listed below.

=====  ==================================  ========  ==================================  ==========================
ID     Failing case                        Severity  Fix                                 Covered by
=====  ==================================  ========  ==================================  ==========================
DR-1   Batches that take only queries      high      A batch takes LANES consecutive     Slice cycle model for
       sharing one 2x2x2 block average 1             queries over the union of their     LANES 1 to 4 on the
       to 1.4 queries. Originals on a                blocks, and each cell is read once  workload and the planes.
       2-unit grid in the plane z = 65,              a batch. The cycle-level model      Testbench run workload,
       with reconstructed points on a                sets the phase budget before the    FIGURE tile_cycles.
       4-unit grid, then need at least               RTL.
       6,450 cycles at a cell edge of 4.

DR-2   The 2x2x2 block covers only half a  high      Both searches are exact over the    Testbench run limits, a
       cell edge around the query. At a              whole tile, with ties to the lower  nearer point just outside
       cell edge of 8 the query (11, 13,             index. The hardware widens by       the cells that each search
       98), with originals at squared                rings until the bound proves the    reads first. Planted
       distances 1, 16, 37 (just outside             result, and the model searches by   faults
       the block) and 50, gets 50 in                 brute force.                        forward_bound_skipped and
       place of 37, and a model that                                                     backward_bound_skipped.
       copied the rule would agree.

DR-3   The root gate closes when no tile   high      The root gate is held open while    Testbench runs core_reset
       is held, so the gated registers               rst_n is low and for 16 cycles      and fabric_reset, a
       get no edge during a synchronous              after. The handshake and status     transfer in the first
       reset. At power-up res_valid can              registers are clocked ahead of the  cycle after reset.
       stay high and pass a false word,              gate, and ld_ready rises only once  Four-state reset
       and a gated ld_valid flop can lose            the gated clock runs.               simulation, no control
       the first tile.                                                                   output unknown. Planted
                                                                                         fault
                                                                                         root_gate_closed_in_reset.

DR-4   A tile waits in staging with every  high      The configuration snapshot is       Testbench run
       slice busy, and a configuration               taken at the tile's header and the  configuration. Top unit
       packet and a register read follow             sequence number in stream order,    testbench run full.
       it. The tile was dispatched with              at the tile's tlast (DR-15). The    Planted fault
       the later configuration and the               header is kept in registers beside  configuration_at_dispatch.
       read was answered first. A full               staging.
       tile of 1,281 beats also overran
       the 1,280 staging words.

DR-5   Banking by x and y parity puts a    medium    Banks are selected by the parities  Slice cycle model on the
       wall at x = 65 at a cell edge of 4            of (x xor z) and (y xor z). A       planes. Testbench run
       (512 cells) into two banks of 256             block still reads each bank twice,  planes. No planted fault:
       entries, with no room left for a              and a plane normal to any axis      banks chosen by x and y
       collision.                                    spreads over all four banks.        parity fill the table on
                                                                                         two planes, and the scan
                                                                                         that follows is exact, so
                                                                                         only time grows.

DR-6   A tile with original points and no  high      Every tile's output packet ends     Testbench run limits. Top
       reconstructed points gives no                 with a status word that carries     unit testbench runs
       result word and no res_last. The              tlast, so such a tile gives a       traffic and full. Planted
       reorder buffer waits for it                   packet of one word.                 fault
       forever and holds every later tile                                                no_status_without_results.
       and read.

DR-7   A core reset alone, while           medium    The output side completes the word  Testbench run core_reset,
       m_axis_tvalid is high and                     on offer and closes an open packet  cases a to c. Top unit
       m_axis_tready low, drops tvalid               with a cut word that carries        testbench run core_reset.
       without a transfer and leaves the             tlast. The input side keeps its     Planted fault
       packet without tlast, so the                  packet-boundary state and drops     cut_word_dropped.
       receiver merges it with the next.             the rest of a cut packet.

DR-8   Slices of 240 x 104 um left out     high      Starting utilization is counted     Floorplan check in CI.
       the 2 um halos. After 3,751 um2 of            over the core less the macro        Starting utilization
       halos, 10,102 um2 remain for 8,500            footprints and halos. The estimate  61.92% (run measure-6).
       um2 of cells, 84% before hold                 becomes 254 x 112 um a slice and
       buffers.                                      520 x 325 um for the die, derived
                                                     again from the first synthesis.

DR-9   A slice clock pin at the inner      high      The clock pin and root gate move    Slice clock-tree trial
       corner reaches flops up to 344 um             to the middle of the spine edge.    (arc_slice synthesis,
       away, about 300 ps of insertion               The insertion delay is measured at  placement and clock trial,
       delay. The top's boundary                     SS and FF from a clock-tree trial   section 5). Flat timing of
       registers must match it, which                on the first netlist, and the       every boundary path at SS
       costs hold buffers at FF on 524               crossing, its hold buffers and the  and FF, 844 endpoints met
       load-bus bits and delays the gate             enable path are budgeted from it.   (run measure-6).
       enable, and the timing budget had
       no line for it.

DR-10  The 62 macros draw 135.5 mW at the  high      The split becomes 0.5% in a slice   Sign-off ir check at both
       IR figures, about 0.8 W/mm2 over              and 2.5% at the top. Bumps feed     levels: slice 0.40%. The
       the die. A top share of 2.0% then             the M9 straps as points spread      top's check draws each
       left room for only about 45 mW of             across each pad, and the bump       slice's current at one
       standard-cell power.                          pitch is set from a first top IR    point and stays a listed
                                                     run at the measured full-load       tool row; the own check
                                                     power.                              reads 1.82% and 1.31% (run
                                                                                         top-ir-15).

DR-11  The timing budget counted 60 ps     medium    The budgets are rebased on the      Routed sign-off setup
       for a flop's clock to Q and setup.            library, with a line for a flop     slack at SS +17.2 ps in
       SDFHx1 LVT at SS takes 70 to 90 ps            into a macro. Core stages are       the slice and +14.0 ps at
       and 22 to 26 ps, up to 122 ps                 pipelined for about 520 ps of       the top. SLVT share 28.2%
       derated.                                      logic, and repair stays within the  of cells (run measure-6).
                                                     SLVT cap.
=====  ==================================  ========  ==================================  ==========================

2 Second review
===============

A second review of the revised specification gave the findings listed below. The interface
specification states the rules that settle DR-13 to DR-16, in sections 4.3, 7.2 and 8.

=====  ==================================  ========  ==================================  ==========================
ID     Failing case                        Severity  Fix                                 Covered by
=====  ==================================  ========  ==================================  ==========================
DR-12  A full hash table loses the points  high      A batch that fails at the ring      Testbench run limits, a
       of cells without an entry. A                  level, or whose work at the block   full table. Testbench run
       sparse tile widens its rings over             or ring level takes as long as a    planes. Testbench run
       the whole tile, 2,097,152 cells at            scan, runs again as a scan, and     search, crowded cells.
       a cell edge of 8, or 524,288                  the whole tile is searched by scan  Planted fault
       cycles at four cells a cycle.                 when some cell lacks a complete     full_table_ignored. Slice
                                                     table entry or the table is         unit testbench cases
                                                     sparse. A batch alone then takes    bound and sparse_twin.
                                                     at most 467 cycles backward and
                                                     1,079 forward with three lanes.

DR-13  A reset of one domain was asserted  high      Each reset reaches its own domain   Testbench runs core_reset
       asynchronously into the other                 through a reset synchronizer and    and fabric_reset. Sign-off
       domain's running logic and into               the other only through a two-flop   crossings check, passed at
       s_axis_tready, which could then               synchronizer of both edges. On a    the top.
       change at any point of a                      core reset a fabric_clk flop
       fabric_clk cycle.                             lowers s_axis_tready.

DR-14  A core reset shorter than an        medium    The write side stays in reset       Testbench run core_reset,
       output stall clears the output                until the fabric side               cases e and f. Planted
       FIFO's write side while the fabric            acknowledges, over a four-phase     fault
       side still holds its read pointer,            handshake, that it has closed the   output_write_before_acknowledge,
       so words written after the reset              packet and cleared its read         caught at the run's second
       are lost.                                     pointer.                            reset.

DR-15  A truncated tile takes a sequence   high      A tile takes its sequence number    Testbench run limits. Top
       number at its header that is never            when its tlast confirms the         unit testbench run full, a
       returned, so the output waits for             length, and no tile is dispatched   tile with an early tlast.
       it and hangs.                                 before that. Staging holds a whole  Planted fault
                                                     tile.                               sequence_at_header.

DR-16  Both sides of each slice handshake  high      Ready is a permission to send. A    Testbench runs
       are registered, with no rule for              word may arrive only if ready was   backpressure and workload.
       the words in flight when ready                high in one of the three cycles     Top unit testbench, whose
       falls, so a receiver can be                   before, and the receiver lowers     stand-in slice checks the
       overrun.                                      ready while it can still take       load rule. Planted fault
                                                     three words.                        load_ready_at_one_word.
=====  ==================================  ========  ==================================  ==========================

3 Findings after the freeze
===========================

The finding below came from a testbench run that failed on the frozen RTL.

=====  ==================================  ========  ==================================  ==========================
ID     Failing case                        Severity  Fix                                 Covered by
=====  ==================================  ========  ==================================  ==========================
DR-17  Four dense full tiles reach an      high      Each point's result word is         Testbench run parallel,
       idle engine. The top takes results            written into the point's own        fourth status word 4,385
       in tile order, so a slice whose               accumulator entry once the blend    core cycles after the
       tile is not next sees res_ready               has read it, and result_drain       first against 29,937.
       low, and its forward search stalls            sends the entries in index order    Testbench runs core_reset
       behind the two-word result buffer.            as the output allows, so the        and fabric_reset, resets
       The forward phases then run one               search never waits for the          and a long output stall
       after another, and the fourth                 output. The slice stays held until  while slices hold parked
       status word leaves 49,689 core                its status word has left, so the    words. Planted fault
       cycles after the first, against               next tile's clear cannot reach a    search_waits_for_output.
       the first tile's own 29,933.                  parked word.
=====  ==================================  ========  ==================================  ==========================

4 Test verdicts
===============

The testbench and the planted faults were last run on the RTL of commit a4cb924 with the
testbench and cases of commit 4289c11, in the whole sign-off runs of both levels, and the
four-state reset simulation on the RTL of commit e5c2e9f (run verify-4) and again in CI run
ci-13, which passed it without giving the count of edges. The unit testbenches of the top
and of the accumulator and blend units last ran on the RTL of commit 86c7644 with the
testbench of commit ca6cdd3, in Verilator 5.046 with the core clock at 0.68966 ns. The
verdicts are listed below.

=======================================  ==================================================
Test                                     Verdict
=======================================  ==================================================
Testbench, twelve runs                   passed, in the sign-off's bench check at both
                                         levels. FIGURE tile_cycles 19,094 against at most
                                         6,000, over twelve workload tiles
Top unit testbench, seven runs           passed (traffic twice, full, core_reset twice,
                                         fabric_reset twice)
Slice unit testbenches, six runs         passed (acc_update twice, blend_out four times)
Four-state reset simulation              passed, no control output unknown in 147,240
                                         watched edges (run verify-4)
Planted faults, fifteen                  each failed its named run, in the sign-off's
                                         faults check (5 of 5 at arc_top, 10 of 10 at
                                         arc_slice)
Slice cycle model, three lanes           14,015 cycles on the first reference tile (run
                                         model-2), against 14,123 in the slice's unit
                                         testbench (run slice-tb-5)
=======================================  ==================================================

DR-1 stays open. Its fix is built, and every result is exact, but a reference tile takes about
2.5 times the limit of 6,000 cycles after three built micro-architectures, and the fourth,
modelled and reviewed in section 5, still misses it.

The planted faults found one gap in the testbench, which was closed. The limits run's first
tile for DR-2 was written when the forward search first read a 2x2x2 block, and its points
all lie within the 3x3x3 cells that the search now reads first, so forward_bound_skipped
failed the limits run only on a tile of random packets. A tile with a nearer original just
outside those 3x3x3 cells was added, and the fault now fails it as well. DR-5 has no planted
fault, because a wrong choice of banks only costs time. This was tried once, when the planted
faults were added at commit d84d9cb, in a patched copy of the RTL with banks chosen by x and
y parity. The table filled on two of the plane tiles, the search fell back to a scan, and
every run still passed, the planes run taking 135 us of simulated time in place of 20 us.
That run has no record of its own, and only these times were kept.

5 Review of the fourth micro-architecture
=========================================

A fourth micro-architecture of the slice's search units, in which every lane runs cell jobs
of its own beside the load, was modelled before any RTL (Slice cycle model on the reference
tiles, section 8) and reviewed in the same way against the requirements and the
specification. Its findings are listed below. The micro-architecture was not built, so no
testbench covers them, and the model's figures are those of commit 378a9c8.

=====  ==================================  ========  ==================================  ==========================
ID     Failing case                        Severity  Fix                                 Covered by
=====  ==================================  ========  ==================================  ==========================
DR-18  A job's queries are read from the   high      A lane holds three jobs, so that    Cell-job model, mean 6,241
       original banks before its walker              the next job's read and walk        cycles with three lanes
       can look up their blocks. The                 overlap the current stream.         and every correction,
       model started the walk in the                                                     every tile over 6,000.
       cycle of the read. With the read's
       two cycles the mean is 6,098
       cycles and 7 of 8 reference tiles
       exceed 6,000.

DR-19  Neither cache is emptied between    high      Both caches' valid bits are         None, not built. The model
       tiles. After reference tile 0 the             cleared at each tile's header and   runs one tile from empty
       entry cache holds cell (90, 117,              while rst_n is low, as control      caches.
       133) with reconstructed range                 registers with a reset.
       (508, 1). A next tile with one
       reconstructed point at (361, 469,
       533) and an original in that cell
       streams the stale point 508,
       updates an entry the tile does not
       have, and gives (0, 0, 200) in
       place of (100, 0, 100).

DR-20  A failed table or an unsorted list  high      As in the slice as built, a failed  Cell-job model, which runs
       has no fallback. Reconstructed                or unsorted reconstructed build     full scans then.
       points (101, 101, 101), (200, 200,            makes every backward job a full
       200), (102, 102, 102) at cell                 scan, known before the backward
       shift 2: the second run of cell               search starts, and a failed or
       (25, 25, 25) overwrites its range,            unsorted original build makes
       and the original (100, 100, 100)              every forward job a full scan.
       takes point 2 at distance 12 as
       exact, where point 0 lies at 3.

DR-21  A full-scan retry that keeps its    high      A full scan starts from an empty    Cell-job model; not built.
       result counts points twice. One               result.
       reconstructed point (500, 500,
       500) and originals (501, 500,
       500), (502, 500, 500), (900, 900,
       900) at cell shift 2: block and
       ring find points 0 and 1, the scan
       starts from them and streams 0, 1
       and 2, held keys win the ties, so
       point 0 is weighted twice and
       point 2 is lost.

DR-22  acc_update takes one update a       medium    An update queue of 24 entries with  Cell-job model, one update
       cycle in all, and results retire              back-pressure to the lanes,         a cycle; its queue has no
       in bursts of up to four a job.                counted in the cost.                bound and peaks at 16 on
       The model's queue peaks at 137                                                    the reference tiles with
       on the plane normal to x at a                                                     three lanes.
       cell edge of 4 with three lanes,
       and at 149 on the reference tiles
       and 404 on that plane with four.

DR-23  Tiles without points. With no       medium    As in the slice as built, the       None, not built. The model
       originals the model stopped, and              backward search is skipped when     refuses such tiles.
       with no reconstructed points and              the tile has no reconstructed
       299 originals it ran every level              points, and the forward search
       of retry over an empty list.                  takes no candidates when it has no
                                                     originals.

DR-24  The cost. The six-port entry cache  medium    None within the fixed outline. The  Slice cycle model on the
       with its table of misses in flight            micro-architecture is not built.    reference tiles, section
       needs some 62,000 to 76,000                                                       8.3.
       two-input gates and the added
       registers about 9,500, which puts
       the slice's starting utilization
       above 90% and needs 13 scan chains
       where the slice has 8.
=====  ==================================  ========  ==================================  ==========================

DR-1 stays open. With every fix above in the model, a reference tile takes 6,241 cycles on
average with three lanes and every tile more than 6,000, and the micro-architecture fits
neither the slice's outline nor its scan chains.
