================================
Bucket table over the whole bank
================================

A full reference tile from the workload's generator, surface_tile with numpy's
default_rng(1026), took 176,391 core cycles in one slice with three lanes, where the other
reference tiles take about 15,000. Its results were exact. This record gives the cause, the
changes of commits d233e7c, b6a9d4b and e5c2e9f and the runs on them.

1 Cause
=======

The tile occupies 512 cells of the 1,024-entry table, 124, 132, 128 and 128 in the four
banks. bucket_bank placed a cell in the first free slot within 16 slots of its home and set
the bank's full flag when all 16 were taken, and bucket_sched then made every batch of both
searches a scan. The 505th cell record, cell (192, 69, 58), has bank 2 and home slot 251, and
found the 16 slots from its home taken with 127 of the bank's 256 slots in use. In the tile of
seed 1054 the cell (166, 108, 152) met a run of 21 taken slots in bank 0. A scan of every batch
takes ceil(O/LANES) x 128 + ceil(R/LANES) x 512 cycles and the load, so the two tiles took
176,391 and 176,376 cycles back to back in the slice's unit testbench, and 176,494 and 176,405
on the top's bench, against ceilings of 19,000 and 21,000 (run slice-tb-3 and the workload run
on the RTL of 8b95018, commit 98e03af). In the cycle model, 6 of 700 generator tiles (seeds
1000 to 1299 and 5000 to 5399) fell back in this way: 1026, 1054, 1064, 1134, 1172 and 5279
(run model-1).

2 Change
========

Commit d233e7c keeps the engine's window of 16 slots and lets a cell go on to the next window
when its window is full, round the whole bank (duboisia-arc slice micro-architecture, section
3). The table fails only when a cell finds all 256 slots of its bank taken. Each bank kept its
reach, and a lookup went on past a full window only within it. Since a lookup may now read
many windows, each bank also counts the cycles of a batch's lookups against a scan of the
list, a quarter of its length, and a batch that reaches it runs again as a scan (section 4.3
there). The window's base became a register of its own, so the window path still starts at
flops.

These 204 flops took the slice to 16,085 flops, so its 8 scan chains held 2,010 and 2,011
flops against the specification's 2,000, and the scan shift of the final netlist failed on
every chain. Commit b6a9d4b does the same work with 103 flops: the bank's full flag comes from
an AND of its taken flags, one flag per bank in place of the reach marks that some cell took a
slot beyond its first window, and the budget, capped at 127 cycles, is one register shared by
the banks. The slice then holds 15,984 flops, in chains of 1,998. On every tile that was run,
the unit testbench gives the same cycles on both commits.

In b6a9d4b a lookup or merge ended when no slot of its bank was free. A bank that took its
256th cell in a free slot was not marked full, so a lookup there stopped after its first
window and missed a cell lying farther out. A directed tile with 256 cells in one bank and a
cell 159 slots from its home gave two wrong result words at LANES 1 to 4, in the study of the
batch bound (section 4). Commit e5c2e9f hashes the stage's home again from its tag, with no
flop, and ends a lookup or merge at the end of its sixteenth window. The directed tile then
passes, and every other unit run gives the same cycles.

3 Tile times
============

The unit testbench's reach case sends both tiles to one slice after reset, without gaps or
stalls, and the workload run of the top's bench sends them after the eight reference tiles.
The cycles before and after the change are listed below (run slice-tb-3 and the top's bench,
on the RTL of b6a9d4b, which gave the same cycles as that of d233e7c).

=====================================  ===========  =============  ===========
Tile, cycles                           8b95018      b6a9d4b        Ceiling
=====================================  ===========  =============  ===========
Seed 1026, slice, three lanes          176,391      17,877         19,000
Seed 1054, slice, three lanes          176,376      18,150         19,000
Seed 1026, top, bound from above       176,494      17,982         21,000
Seed 1054, top, bound from above       176,405      18,180         21,000
First reference tile, slice            15,239       15,239
FIGURE tile_cycles, top                176,494      18,180
=====================================  ===========  =============  ===========

With one, two and four lanes the slice takes 30,255, 21,249 and 15,851 cycles on seed 1026 and
31,036, 21,976 and 16,282 on seed 1054, and the first reference tile's 26,061, 18,265 and 13,653
as before. Every run of the unit testbench passed with LANES 1 to 4, ten runs each with the
case full_bank of commit 0125b84, and the twelve runs of the top's bench passed.

The slice's unit testbench was also run on all 700 generator tiles and the eight reference
tiles, three tiles back to back to a build, by a script outside the repository, on the RTL of
d233e7c and again on that of b6a9d4b with the same cycles for every tile (run slice-tb-4). Every result word was exact. The tiles took 13,525 to 19,658
cycles, 15,472 at the median, and the six tiles that fell back before took 17,171 to 18,398.

4 Batch bound
=============

The bound of a batch alone in the slice was derived from the RTL stage by stage and held
against directed tiles on the unit testbench in a scratch copy, with monitors of every
level's fetch and retirement (runs bound-1 and bound-2). Per bank the lookups stop at their
budget, plus one reload and one cycle for each cell cut. At the block level a bank gets at
most two cells a lane and the banks work side by side. At the ring level the issue waits for
the fullest work queue, so one bank's lookups can wait behind another's, and the four banks'
budgets are summed. With three lanes and full lists this gives 1,376 cycles backward and
1,764 forward, however long the runs of taken slots (duboisia-arc slice micro-architecture,
section 4.3).

Run bound-1, on the RTL of d233e7c with a budget of a quarter of the list and no cap, found
that the per-bank sum did not hold at the ring level: directed tiles whose rings fill one
bank after another took 1,728 cycles forward with three lanes and 1,919 with four, above the
per-bank figures of 1,711 and 1,751 and below the summed ones. Run bound-2 repeated every
directed case on the RTL of b6a9d4b. The largest lone batches took 422 cycles backward and
818 forward with three lanes and 875 forward with four, each within its bound, and every
result was exact except on the tile of section 2 with 256 cells in one bank, which found the
fault that e5c2e9f mends. Before the budget, a forward batch on a tile with a bank filled
round its whole width took 4,926 cycles, and the whole tile 2,292,387.

Run bound-3 repeated all 54 directed runs on the RTL of e5c2e9f. Every one passed with exact
results, the tile with 256 cells in one bank among them at LANES 1 to 4, and no lone batch
came above its bound. Fourteen runs had no batch alone in the slice, so their batches were
not held to the bound. They include every run with a bank whose 256 slots are all taken, so
the bound is unmeasured for such a bank.

5 Layout
========

The slice and the top were built again from the RTL of e5c2e9f (runs arc_slice-14 and
arc_top-16 and 17). The slice's final DEF 74c6a09e55c9 closes at +16.9 ps setup at SS and
+11.1 ps hold at FF after one ECO round, which mended the routed -0.4 ps, with 94,959 cells on
13,984.4 um2 and no router violation. Its 15,984 flops stand in 8 chains of 1,998.

On the slices of d233e7c and b6a9d4b, the top's detailed routing left end-of-line violations
on M5 at the east edge of the input FIFO's high macro, between nets to neighbouring pins. The
pins are squares of 24 nm on M4, 0.144 um apart, and M5 vias straight onto two of them break
M5's end-of-line rules. The first two violations, between the nets of two tie cells, cleared
when one tie cell moved ten sites (commit 0d8b858), but the next build left six, and neither a
third routing call, a rip-up of the four nets nor a move of their drivers cleared them. A
strip of M5 blocked from 0.1 um inside to 0.5 um outside the pin column keeps the vias off
the pins, and the top has routed without violations since (commit b66c056).

The whole sign-off run on the top of arc_top-16 then failed electrical: its extraction read
ten SE pins of inferred clock gates on the scan-enable tree at up to 0.3217 ns against the
0.32 ns slew limit. The top's route repaired without a margin, and commit 6ec4aba gives it the
slice's 10% slew and capacitance margins. The top's final DEF 8f6918d54d0e closes at +27.3 ps
setup and +12.1 ps hold after the ECO stage, and passes the electrical check.

6 Sign-off and CI
=================

The first whole run of the slice on these layouts failed gatesim: with the sign-off's second
seed, the bench's backpressure run was still going at its watchdog of 101 us, since its sparse
tile now searches through the table (section 7). Commit 101ec2f gives that run 200 us, and the
whole runs started again at 101ec2f (runs arc_slice-14 and arc_top-17, excerpts in
runs/arc_slice_signoff.txt and runs/arc_top_signoff.txt). The slice's run failed ir at 0.564%
on VDD and 0.600% on VSS against its 0.5%. Its outline, derived from the synthesized cell area,
came out 2.6% smaller than that of arc_slice-13, which read 0.40%, with 23 supply pin shapes on
M6 a net against 24. The miss is listed, and the grid was not changed in this run. The top's
run failed levels because the slice's run said FAIL, and its other misses are listed. Setup
slack is +10.1 ps at the slice and +39.6 ps at the top, hold +10.4 ps at both.

CI run ci-9 on 101ec2f failed its faults step on the slice: the planted faults that skip the
bound test no longer failed the limits run, whose tiles with a nearer point just outside the
first cells held so few points that the lookup budget of one cycle sent every batch to a scan.
Commit 1da016f adds 192 far points to each of those tiles, and the slice's faults check then
caught all ten faults in the items it names. The bench, coverage, mutant and gate-level checks
of both levels ran again on 1da016f with the changed case. They passed but mutants, which stand
at 25 of 30 at the slice and 24 of 30 at the top against 26. CI run ci-10 on 1da016f passed all
23 steps in 35.4 minutes and rebuilt the final DEFs 74c6a09e55c9 and 8f6918d54d0e.

On these layouts the measurements of run measure-8 find two new misses besides the slack
correlation, which improved to 44 of 500 pairs: the fitted M6 capacitance lies 5.4% above
extraction, against 5%, and the top's routing setup margin of 0.0 ps does not cover a loss of
2.8 ps. Both are listed. The layer RC was fitted to the slice of arc_slice-13 and was not
fitted again.

7 Weaknesses
============

- A sparse tile whose table the 16-slot rule gave up on was searched by scan from the start.
  Its table now holds, so each batch runs at the block level, the ring level and as a scan.
  The top bench's backpressure run took 99 us of simulated time against 42 us, and one of its
  tiles held its slice for about 107,000 cycles with 1,744 batches, from its start to the next
  tile's, which a probe in a scratch copy of the RTL of b6a9d4b showed. The results
  are exact, and nothing in the specification bounds the time of such a tile.
- A tile without original points has a forward budget of zero, so every forward batch is cut,
  runs again as a scan and rewinds the batches behind it. In the cycle model the first
  reference tile without its originals takes 9,722 forward cycles against 4,068 before.
- A lookup goes on past a window in which it already found its cell, within the reach. That
  costs cycles and no result.
- The bound covers a batch alone in the slice. The summed budget term was never reached in a
  simulation, and no case reaches the largest lookup term and the largest stream term
  together.
- The sweep of section 3 and the directed tiles of section 4 were run by scripts that are not
  in the repository.
