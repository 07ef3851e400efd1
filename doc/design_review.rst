============================
duboisia-arc design review
============================

duboisia-arc, the attribute recoloring engine of four slices around a shared top, had its
specification reviewed before design work by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every finding below comes with the case that
fails, and the specification carries the fix of each. High severity marks a wrong result,
lost data, a hang or a missed target, and medium a narrower case or a lost margin. A test
marked "planned:" is not written yet or has not run yet.

1 First review
==============

The findings of the first review are listed below.

=====  ==================================  ========  ==================================  ==========================
ID     Failing case                        Severity  Fix                                 Covered by
=====  ==================================  ========  ==================================  ==========================
DR-1   Batches that take only queries      high      A batch takes LANES consecutive     planned: cycle-level model
       sharing one 2x2x2 block average 1             queries over the union of their     for LANES 1 to 4 on the
       to 1.4 queries. Originals on a                blocks, and bucket entries that     workload and the planes.
       2-unit grid in the plane z = 65,              the next batch needs are kept. The  planned: testbench
       with reconstructed points on a                cycle-level model sets the phase    workload run, FIGURE
       4-unit grid, then need at least               budget before the RTL.              tile_cycles at most 6,000.
       6,450 cycles at a cell edge of 4.

DR-2   The 2x2x2 block covers only half a  high      Both searches are exact over the    planned: testbench limits
       cell edge around the query. At a              whole tile, with ties to the lower  run, a nearer point just
       cell edge of 8 the query (11, 13,             index. The hardware widens by       outside the block for each
       98), with originals at squared                rings until the bound proves the    search.
       distances 1, 16, 37 (just outside             result, and the model searches by
       the block) and 50, gets 50 in                 brute force.
       place of 37, and a model that
       copied the rule would agree.

DR-3   The root gate closes when no tile   high      The root gate is held open while    planned: four-state reset
       is held, so the gated registers               rst_n is low and for 16 cycles      simulation with no control
       get no edge during a synchronous              after. The handshake and status     output unknown. planned:
       reset. At power-up res_valid can              registers are clocked ahead of the  testbench reset runs, a
       stay high and pass a false word,              gate, and ld_ready rises only once  load in the first cycle
       and a gated ld_valid flop can lose            the gated clock runs.               after reset.
       the first tile.

DR-4   A tile waits in staging with every  high      The configuration snapshot is       planned: testbench
       slice busy, and a configuration               taken at the tile's header and the  configuration run, a
       packet and a register read follow             sequence number in stream order,    change and a read queued
       it. The tile was dispatched with              at the tile's tlast (DR-15). The    behind a tile that waits
       the later configuration and the               header is kept in registers beside  in staging.
       read was answered first. A full               staging.
       tile of 1,281 beats also overran
       the 1,280 staging words.

DR-5   Banking by x and y parity puts a    medium    Banks are selected by the parities  planned: cycle-level model
       wall at x = 65 at a cell edge of 4            of (x xor z) and (y xor z). A       on the planes. planned:
       (512 cells) into two banks of 256             block still reads each bank twice,  testbench planes run.
       entries, with no room left for a              and a plane normal to any axis
       collision.                                    spreads over all four banks.

DR-6   A tile with original points and no  high      Every tile's output packet ends     planned: testbench limits
       reconstructed points gives no                 with a status word that carries     run, an empty
       result word and no res_last. The              tlast, so such a tile gives a       reconstructed list
       reorder buffer waits for it                   packet of one word.                 followed by tiles and a
       forever and holds every later tile                                                read.
       and read.

DR-7   A core reset alone, while           medium    The output side completes the word  planned: testbench core
       m_axis_tvalid is high and                     on offer and closes an open packet  reset run, m_axis_tready
       m_axis_tready low, drops tvalid               with a cut word that carries        low across the reset and a
       without a transfer and leaves the             tlast. The input side keeps its     reset inside an input
       packet without tlast, so the                  packet-boundary state and drops     packet.
       receiver merges it with the next.             the rest of a cut packet.

DR-8   Slices of 240 x 104 um left out     high      Starting utilization is counted     planned: floorplan check
       the 2 um halos. After 3,751 um2 of            over the core less the macro        script in CI, utilization
       halos, 10,102 um2 remain for 8,500            footprints and halos. The estimate  at the floorplan.
       um2 of cells, 84% before hold                 becomes 254 x 112 um a slice and
       buffers.                                      520 x 325 um for the die, derived
                                                     again from the first synthesis.

DR-9   A slice clock pin at the inner      high      The clock pin and root gate move    planned: slice clock-tree
       corner reaches flops up to 344 um             to the middle of the spine edge.    trial. planned: flat
       away, about 300 ps of insertion               The insertion delay is measured at  timing run of every
       delay. The top's boundary                     SS and FF from a clock-tree trial   boundary path at SS and
       registers must match it, which                on the first netlist, and the       FF.
       costs hold buffers at FF on 524               crossing, its hold buffers and the
       load-bus bits and delays the gate             enable path are budgeted from it.
       enable, and the timing budget had
       no line for it.

DR-10  The 62 macros draw 135.5 mW at the  high      The split becomes 0.5% in a slice   planned: sign-off ir check
       IR figures, about 0.8 W/mm2 over              and 2.5% at the top. Bumps feed     at both levels, with the
       the die. A top share of 2.0% then             the M9 straps as points spread      bump map as sources.
       left room for only about 45 mW of             across each pad, and the bump
       standard-cell power.                          pitch is set from a first top IR
                                                     run at the measured full-load
                                                     power.

DR-11  The timing budget counted 60 ps     medium    The budgets are rebased on the      planned: placed timing at
       for a flop's clock to Q and setup.            library, with a line for a flop     SS within 5% of the
       SDFHx1 LVT at SS takes 70 to 90 ps            into a macro. Core stages are       period. planned: SLVT
       and 22 to 26 ps, up to 122 ps                 pipelined for about 520 ps of       share script.
       derated.                                      logic, and repair stays within the
                                                     SLVT cap.
=====  ==================================  ========  ==================================  ==========================


2 Second review
===============

A second review of the revised specification gave the findings listed below. The interface
specification states the rules that settle DR-13 to DR-16, in sections 4.3, 7.2 and 8.

=====  ==================================  ========  ==================================  ==========================
ID     Failing case                        Severity  Fix                                 Covered by
=====  ==================================  ========  ==================================  ==========================
DR-12  A full hash table loses the points  high      The search reads the whole point    planned: testbench limits
       of cells without an entry. A                  store instead when the next ring    run with a full table.
       sparse tile widens its rings over             would take longer than a scan, or   planned: testbench planes
       the whole tile, 2,097,152 cells at            when a cell lacks a complete table  run.
       a cell edge of 8, or 524,288                  entry. A batch then takes at most
       cycles at four cells a cycle.                 about 512 cycles.

DR-13  A reset of one domain was asserted  high      Each reset reaches its own domain   planned: testbench core
       asynchronously into the other                 through a reset synchronizer and    reset and fabric reset
       domain's running logic and into               the other only through a two-flop   runs. planned: sign-off
       s_axis_tready, which could then               synchronizer of both edges. On a    crossings check.
       change at any point of a                      core reset a fabric_clk flop
       fabric_clk cycle.                             lowers s_axis_tready.

DR-14  A core reset shorter than an        medium    The write side stays in reset       planned: testbench core
       output stall clears the output                until the fabric side               reset run, a short core
       FIFO's write side while the fabric            acknowledges, over a four-phase     reset during a long output
       side still holds its read pointer,            handshake, that it has closed the   stall.
       so words written after the reset              packet and cleared its read
       are lost.                                     pointer.

DR-15  A truncated tile takes a sequence   high      A tile takes its sequence number    planned: testbench limits
       number at its header that is never            when its tlast confirms the         run, a truncated tile
       returned, so the output waits for             length, and no tile is dispatched   followed by tiles and a
       it and hangs.                                 before that. Staging holds a whole  read.
                                                     tile.

DR-16  Both sides of each slice handshake  high      Ready is a permission to send. A    planned: testbench back-
       are registered, with no rule for              word may arrive only if ready was   pressure run and workload
       the words in flight when ready                high in one of the three cycles     run.
       falls, so a receiver can be                   before, and the receiver lowers
       overrun.                                      ready while it can still take
                                                     three words.
=====  ==================================  ========  ==================================  ==========================

