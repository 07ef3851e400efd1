===============================
Top-level testbench on the RTL
===============================

1 Runs
======

The testbench arc_tb drives arc_top's ports only and compares every output word with the
reference model's expected stream in tests/cases. It was built by

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module arc_tb \
       rtl/common/*.sv rtl/macros/*.sv tb/cells/*.sv rtl/slice/*.sv rtl/top/*.sv tb/arc_tb.sv

and each run was started from the repository's root as ``arc_tb_sim +test=NAME
+period_ns=0.68966``. It ran on three versions of the RTL. The first (commit 8f5711f) has
slices that search by scanning the whole point store, and ran with the bench and cases of
commit 5dc3c92. The second (commit bb52bbc) searches by cells, and ran with those of commit
43f097d, whose back-pressure run is heavier. The third (commit 065c230) ran with those of
commit 85a8c3d, in which the hard limits tiles come four times. The verdicts are listed
below, with the simulated time and wall-clock time that Verilator reported for each run on
the third.

==============  =======  =======  =======  =========  ==========
Run             8f5711f  bb52bbc  065c230  Simulated  Wall clock
==============  =======  =======  =======  =========  ==========
workload        pass     pass     pass     50 us      2.3 s
configuration   pass     fail     pass     21 us      1.1 s
backpressure    pass     fail     pass     62 us      3.4 s
core_reset      fail     pass     pass     11 us      0.4 s
fabric_reset    pass     pass     pass     6 us       0.2 s
limits          pass     fail     pass     31 us      1.7 s
planes          pass     pass     pass     33 us      1.4 s
random          pass     fail     pass     25 us      1.5 s
==============  =======  =======  =======  =========  ==========

On 065c230 the eight runs together took 12.0 s of wall-clock time, within the 40 s allowed.
On the later RTL of commit 065a302, with the same bench, all eight runs pass again in 16.2 s
together.
The watchdogs of the workload and planes runs leave room for a slice far over its cycle
budget, so that every word is still compared and the miss shows in the figure.

On 065c230 the configuration and back-pressure runs of commit 43f097d first ran into their
watchdogs. The configuration run was slow, not wrong. Its five filler tiles, 512 points
against 16 originals spread over a 96-unit box, are sparse for a search by cells, and with a
wider watchdog it passed at 170 us. The back-pressure run held the output stalled almost
all the time. The fillers were packed into a 16-unit box and the long stalls made
occasional (commit ab5d4ec), and both runs then passed.

2 Figures
=========

The workload run printed the figures below.

=================  =========  =========  =========
Figure             8f5711f    bb52bbc    065c230
=================  =========  =========  =========
tile_cycles        427,606    177,336    35,414
load_start_ns      30         31         31
load_end_ns        533,597    149,402    47,404
idle_start_ns      533,697    149,502    47,504
idle_end_ns        535,697    151,502    49,504
=================  =========  =========  =========

On 065a302 the workload run gives tile_cycles 29,444, and on 86c7644, where each slice
parks its result words in the accumulators and drains them to its result port, it gives
16,797. tile_cycles is over the specification's 6,000 core cycles on every version.

3 Faults found
==============

On 8f5711f, after a core reset during which m_axis_tready was held low, s_axis_tready stayed
low until the word on offer had left, where section 8.1 of the interface specification allows
64 fabric cycles. The run's log shows it after the first and the fifth reset:

.. code-block:: text

   arc_tb: 2733.018 ns: core reset released
   arc_tb: 2786.811 ns: s_axis_tready not high within 64 fabric cycles of the reset's end
   arc_tb: 2911.077 ns: s_axis_tready high 214 fabric cycles after the reset's end
   arc_tb: 7711.998 ns: core reset released
   arc_tb: 7765.791 ns: s_axis_tready not high within 64 fabric cycles of the reset's end
   arc_tb: 13144.257 ns: s_axis_tready high 6514 fabric cycles after the reset's end

Every output word of that run matched the model. The run passes on bb52bbc and 065c230.

On bb52bbc three runs stop at the assertion in the slice's load FIFO that guards the load
handshake of section 7.2 of the interface specification, and the configuration run stops at
its watchdog.
The runs were repeated with ``+verilator+noassert`` to find the first wrong word at the
ports. In each, the coordinates are right and one or more color channels differ by 1 to 3:

.. code-block:: text

   arc_tb: 1576.677 ns: random word 2: expected 002c63920f2a0880 tlast 0, got 002ba311cf2a0880 tlast 0
   arc_tb: 26519.949 ns: limits word 105: expected 002327109324f92d tlast 0, got 00236690d324f92d tlast 0
   arc_tb: 24534.195 ns: backpressure word 370: expected 002562ccd7e8f44a tlast 0, got 0024a28d17e8f44a tlast 0

These words belong to an unsorted tile (R 86, O 183), the full hash table tile (R 300, O 1200,
cell edge 4) and a sorted tile (R 120, O 480). The configuration run stopped at 41 us with
2,077 of 2,990 words out, in the five sparse filler tiles. It was not tried with a wider
watchdog on this version, so whether it was stuck or only slow is not known. The same cases
passed on 8f5711f, and all of them pass on 065c230.

4 A bad input fails
===================

To see that the bench fails, one bit of the 100th expected word of the limits case of commit
5dc3c92 was inverted in a copy of tests/cases in a build folder, and the limits run was
started there on the 8f5711f build. It printed

.. code-block:: text

   arc_tb: 24911.997 ns: limits word 99: expected 003910a59374b134 tlast 0, got 003910a59374b135 tlast 0
   arc_tb: 1 errors in run limits
   BENCH FAIL

and the same run on the committed case printed BENCH PASS.

The reset segments added for the parked result words (section 6) were tried in the same way
on a patched copy of the RTL of 86c7644 in a build folder, in which a reset no longer clears
the drain's counts of parked and drained words. With 86c7644's bench the core_reset run
passes on it, because no reset of that run meets a slice whose counts differ, and the
fabric_reset run stops only at the accumulator unit's assertion that a blend read names no
parked entry. With the bench of ca6cdd3 the core_reset run fails at the ports: the slices
that held parked words at the reset of segment g start the next tiles from stale counts, and
segment h hangs.

.. code-block:: text

   arc_tb: 61000.000 ns: watchdog: run core_reset not done at 61000 ns
   arc_tb: case core_reset_h, 1 of 710 words taken, 4522 beats sent of 4522 in all cases
   BENCH FAIL

5 Earlier sign-off checks
=========================

The sign-off's design and bench checks were run on 8f5711f and on 065c230, with a design
description in a build folder that lists the committed RTL. On 8f5711f the bench check
passed 11 of 12 items, core_reset failing as above, and found the clock periods applied as
0.69 ns and 0.834 ns. On 065c230 both checks passed, the bench check with all 12 items.

Mutants were drawn three times. The results are listed below. The first run left core_reset
out, because it failed on that version.

=========  ================  ===================  ==============  =====================
RTL        Bench and cases   All modules          Control logic   Runs
=========  ================  ===================  ==============  =====================
8f5711f    5dc3c92           25 of 30 caught      17 of 20        seven, no core_reset
065c230    ab5d4ec           23 of 30 caught      passed          all eight
065c230    85a8c3d           23 of 30 caught      passed          all eight
=========  ================  ===================  ==============  =====================

The bar over all modules is 85%, so the draw over all modules fails. The survivors on
065c230 fall into four groups:

- A slice that stops taking or returning tiles: the load register of slice port 0 forced
  on, a slice's load flag set in reset, and its st_idle set in reset. Which slice serves a
  tile cannot be seen at the ports, so only time shows such a fault. The workload run reports
  time as a figure and does not fail on it.
- A slot of a bucket bank's probe window forced off and a candidate fetch forced on in
  slice 2, and one equality term of a distance comparator in slice 0. The hard limits tiles
  now come four times and every slice takes 13 to 17 tiles of that run, but these survive.
  A probe slot that is never used may only cost time, because a search without a complete
  table entry falls back to a scan.
- The result collector's two stall guards (the landed flag of a tile and the fill limit of
  its landing FIFO) and a divider step in the blend. The first appears to need the output to
  stall at one exact word while the same slice already returns its next tile, which the
  random stalls of the back-pressure run do not hit.
- The write of the output FIFO's prefetch slot forced on, which appears to change only a
  slot that holds no word.

6 Runs on the current RTL
=========================

The bench of commit ae34b4f has twelve runs. The four added to the eight above are listed
below with the simulated and wall-clock time that Verilator reported in the sign-off's bench
check of run folder build/h4/top2 (RTL of commit b499eac).

==============  ===========================================================  =========  ==========
Run             Content                                                      Simulated  Wall clock
==============  ===========================================================  =========  ==========
stalls          two long result lists and 160 short tiles, output taken in   74 us      6.3 s
                bursts of one to six words
search          distance octaves, cell borders, ties, crowded home slots     57 us      4.7 s
corners         four long backward searches at an idle engine, exact-bound   21 us      1.9 s
                corners, a cell of five points, far weights under a
                trickling output (tests/cases/bench)
parallel        four copies of one dense full tile at an idle engine         56 us      2.3 s
==============  ===========================================================  =========  ==========

The eleven runs other than parallel took 30.8 s together in that check, which reports it as
rtl_simulation_s, and all eleven passed. The parallel run was timed on its own. The corners
run also passes in the four-state simulator (tools/ names it) with the same figures.

The corners run first sends four tiles of 16 reconstructed and 1,000 original points, the
fourth with 1,200, to an idle engine with the output always ready. It then checks the rule of
section 10 of the interface specification: the fourth status word must leave less than the
first tile's own time after the first. On b499eac it printed

.. code-block:: text

   arc_tb: corners: first tile 10513 core cycles, fourth status word 4286 after the first

and a slice that never takes a tile moves the fourth status word to 12,808 core cycles. The
output is then taken in bursts of one to six words between stalls of 8 to 40 cycles, so that
the results of the last tiles back up into the slices while their blend pipelines are full.

On 86c7644 each slice writes every point's result word into the point's accumulator entry
once the blend has read it, and drains the entries to its result port in index order, so its
forward search no longer waits on res_ready. The parallel run passes there and stands in both
sign-off run lists from 8388810 on. Its figures, against 49,689 core cycles on b499eac
(section 8), are

.. code-block:: text

   FIGURE parallel_first_cycles 29937
   FIGURE parallel_spread_cycles 4385

The bench of commit ca6cdd3 adds five segments to the reset runs, listed below, so that the
ports see resets and long stalls while slices hold finished results behind an earlier tile.
The tiles of 512 results from 16 to 32 originals in a 16-unit box search in far less time than
their results need to leave a stalled output.

==============  ===============================================================================
Segment         Content
==============  ===============================================================================
core_reset_g    four tiles of 512, 512, 512 and 300 results, the output stopped after 20 words
                of the first, then 6,000 fabric cycles after the last beat, and a core reset
                with a word on offer and the output still stalled
core_reset_h    a read and four tiles of 256 and 96 results after that reset, so that every
                slice uses its entries again, output taken in bursts of one to six words
fabric_reset_e  tiles of 512, 300, 512 and 1 results, a read, a configuration, a tile of no
                results and one of 64 behind them, the output held low until 6,000 fabric
                cycles after the last beat and then ready half of the time
fabric_reset_f  the stall of core_reset_g on four tiles of 512, 512, 400 and 512 results, cut
                by a fabric reset
fabric_reset_g  a read and four tiles after that reset, under the carried configuration,
                output taken in bursts
==============  ===============================================================================

The state inside the slices at these moments was read in a copy of the bench outside the
repository, which printed each slice's counts of parked and drained words and its search
phase. It is listed below. Slice 0 had passed its first tile to the output side in every
case (at the release in fabric_reset_e it held the status word of the tile of no results),
and the slice being collected held its two-word result buffer full.

==============================  ==========================  ================  ================
Moment                          Slice 1                     Slice 2           Slice 3
==============================  ==========================  ================  ================
core_reset_g, at the reset      512 parked, 88 drained,     512 parked, 2     300 parked, 2
                                being collected             drained, done     drained, done
fabric_reset_e, at the release  300 parked, 68 drained,     512 parked, 2     one result and
                                being collected             drained, done     status in port
fabric_reset_f, at the reset    512 parked, 97 drained,     400 parked, 2     512 parked, 2
                                being collected             drained, done     drained, done
==============================  ==========================  ================  ================

With 4,000 fabric cycles in place of 6,000, the last of the four tiles was still in its
forward phase at both resets (489 and 462 of its words parked), so the wait leaves about half
as much again as the search needs.

In the sign-off's bench check of ca6cdd3 (run folder build/fn_top) all twelve runs passed in
22.5 s together (rtl_simulation_s), within the 40 s allowed. The two reset runs and the
parallel run took the times below.

==============  =========  ==========
Run             Simulated  Wall clock
==============  =========  ==========
core_reset      24 us      1.3 s
fabric_reset    27 us      1.4 s
parallel        25 us      2.0 s
==============  =========  ==========

7 Sign-off checks and mutants
=============================

The sign-off's lock, design, bench, coverage and mutant checks were run on b499eac with the
bench of ae34b4f, at -j 4, with copies of the design descriptions in build/h4/cfg whose run
lists add stalls, search and corners to the eight of designs/. The figures are listed below.

=========  ===================  ==============  ==============  ================  ===============
Level      Run folder           Lines           Branches        All modules       Control logic
=========  ===================  ==============  ==============  ================  ===============
arc_top    build/h4/top         99.58 %         99.48 %         20 of 30          18 of 20
arc_top    build/h4/top2        99.58 %         99.48 %         26 of 30          20 of 20
arc_slice  build/h4/slice       99.44 %         99.28 %         27 of 30          16 of 20
arc_slice  build/h4/slice2      99.44 %         99.28 %         27 of 30          17 of 20
=========  ===================  ==============  ==============  ================  ===============

build/h4/top ran the eight runs of designs/ and build/h4/slice the eight with stalls and
search. The bars are 90% of lines and branches, 26 of 30 over all modules and 14 of 20 in
control logic. On build/h4/top2 the mutant check failed only because the pending row of
arc_top's mutants no longer covers a miss. The runs that first caught each former survivor
are listed below.

=====  ======  =========================================================  ============
Level  Number  Mutant                                                     Caught by
=====  ======  =========================================================  ============
top    3       margin side choice inverted, slice 0 (result_collect)      corners
top    5       block's upper end on y eight cells high, slice 2, lane 1   corners
top    18      landed flag of a tile inverted (order_collect)             stalls
top    20      one bit of the blend's side delay inverted, slice 3        stalls
top    25      load flag of slice 1 set in reset (arc_slice)              corners
top    26      ld_valid of slice port 0 stuck at 1                        corners
top    99      one key bit inverted in a comparator of slice 2, lane 0    search
top    105     fill limit of slice 0's landing buffer stuck (order)       stalls
slice  107     last weight divider stage stepping while the blend holds   corners
=====  ======  =========================================================  ============

On 86c7644 the checks were run again with the twelve runs of designs/, parallel included,
first with the bench of 86c7644 (run folder build/fn_top0, -j 3, arc_top only) and then with
the bench of ca6cdd3 at -j 4. The mutant draw depends on the RTL alone, so both benches met
the same mutants. The figures are listed below.

=========  ===================  ==============  ==============  ================  ===============
Level      Run folder           Lines           Branches        All modules       Control logic
=========  ===================  ==============  ==============  ================  ===============
arc_top    build/fn_top0        99.59 %         99.49 %         25 of 30          20 of 20
arc_top    build/fn_top         99.68 %         99.59 %         25 of 30          20 of 20
arc_slice  build/fn_slice       99.58 %         99.44 %         25 of 30          17 of 20
=========  ===================  ==============  ==============  ================  ===============

Both levels miss the bar over all modules by one mutant, and both pass in control logic.
With the rows of signoff/pending for these misses, the same checks (run folders
build/fn_top_final and build/fn_slice_final) gave the same figures and ended SIGNOFF PARTIAL
at both levels, with only the mutant check open. The
new segments of ca6cdd3 catch no survivor of build/fn_top0. Every mutant drawn in the drain,
the result port and the accumulators' parked-word paths was caught. Three survivors are new
on 86c7644. Top mutant 20, a bit of slice 3's blend side delay like the mutant 20 that the
stalls run caught on b499eac, hides now because the blend pipeline never stalls. Slice mutants
6 and 7 were drawn anew. The three were tried together in a patched copy of the RTL of 86c7644 outside the
repository, each in all four slices, and all twelve runs passed on it with the same figures.

The survivors of build/fn_top and build/fn_slice are listed below, each with the reason found
when the bench was tried against it. None was seen to change a port of arc_top, and only top
mutant 7 of the draw was proved equivalent by the check. For slice mutant 105, the same
inversion in the found-range term of every bank was tried in a patched copy of the RTL outside
the repository, and the corners and random runs fail on it. Mutants that survived on b499eac
keep their reasons under their new numbers.

=====  ======  ===========================================  ======================================
Level  Number  Mutant                                       Why the bench cannot see it
=====  ======  ===========================================  ======================================
top    2       head_tag[2] stuck at 0 in bank 1 of slice 2  the cell that it aliases differs in
                                                            tag bit x[2] only, and its home slot
                                                            lies exactly 16 slots away (only row 4
                                                            of the hash takes that key bit), beyond
                                                            the 16-slot window of every probe
top    4       read_fetch stuck at 1 in the batch queue     the slot is written again with the
               write of slice 2                             command registers of its own fetch,
                                                            which change only at the next fetch
top    14      top_valid of slice 1, lane 2, held high      idle cycles carry masked keys, which
                                                            lose to every point, and no first or
                                                            last flag
top    16      st_idle of slice 3 high in reset             the dispatcher still waits for ld_ready,
                                                            which rises only 16 cycles after the
                                                            reset, and no tile commits before that
top    20      bit 57 (a y bit of the coordinates) of the   every stage now holds a result for
               blend's side delay inverted in the hold      exactly two cycles, so the bit flips
               path of its first stage, slice 3             once between its load and the step
                                                            that passes it on, and the next stage
                                                            takes the right value
slice  6       the K-th distance of the bound test read     the read matters only with exactly two
               from result entry 1 in tiles of two          originals. When the lanes found both,
               originals                                    they are the result whatever the test
                                                            says, and when they did not, the far
                                                            flag fails the test. A wrong distance
                                                            only makes a batch run again
slice  7       bit 12 of the weights' colors inverted in    the bit lies in the upper half of a
               its hold path                                color, which the products read in the
                                                            second cycle of their stage, after the
                                                            hold path has flipped it back
slice  9       place bit 2 stuck at 1 in the write select   the word also lands four places above
               of one upper place of load_fifo              its own, which lies above the level
                                                            and is written again before it is read
slice  13      bit 4 of the room sum of slice_ctrl stuck    the sum reaches 16 only at a level of
               at 0                                         10, and the FIFO holds at most 8
slice  15      chip enable of original bank 1 stuck at 1    the extra reads fall in cycles whose
                                                            data no stage takes (the unused bank of
                                                            a group, load cycles of other banks)
slice  90      idle of bucket bank 2 stuck at 1             the search may start while bank 2
                                                            builds, but its lookups queue behind
                                                            the build work in the same work queue
slice  97      a fit of two small ranges refused            the ranges pass in separate groups,
                                                            which costs a cycle and no result
slice  105     the count bound of bank 3's small flag       the term is the scan range's, and
               inverted                                     scan ranges enter bank 0 only
=====  ======  ===========================================  ======================================

The three slice survivors that could only cost time (6, 90 and 97) were tried again at commit
662a1cc in copies of the RTL outside the repository, each applied to all four slices, since
the draw mutates slice 0 only. The twelve runs of designs/ were built as the sign-off builds
them, with seed 1, and each run's printed lines were compared with those of the unchanged
RTL. All twelve runs passed on each copy. Mutant 97 lengthened the parallel run's first tile
from 29,937 to 30,026 core cycles (0.3%) and moved the points at which the reset runs assert
their resets, which follow the traffic. Mutant 90 moved the core reset run's resets 4.17 ns
earlier, since the search may start while bank 2 still builds. Mutant 6 changed no printed
line of any run. FIGURE tile_cycles stayed at 16,797 on all three. A bench could catch 90
and 97 only by holding a run to the exact cycle count of the current RTL, which the
specification does not state, so no such check was added and the three stay survivors.

8 Planted faults
================

The fifteen patches of tests/cases/faults each bring back the failing case of a design-review
finding or break one rule of the interface specification, with the smallest change to the
RTL (Testbench cases of arc_top, section 4). The sign-off's faults check runs the bench on an
unchanged copy of the repository, then applies each patch to a copy of its own and requires
the named run to fail there. The check was run on the RTL of 86c7644 with the bench of
ca6cdd3 and the limits case below, by ``make faults THREADS=6``, which runs it in a copy of the
source files. It passed at both levels, 10 of 10 in the slice in 265 s and 5 of 5 at the top
in 169 s, 7 minutes 17 seconds together beside another sign-off run on six threads. Every
fault failed its run, as listed below with the first failing line.

=================================  ==============  ============================================
Patch                              Run             First failing line (shortened)
=================================  ==============  ============================================
configuration_at_dispatch          configuration   configuration word 60: expected
                                                   00202658d724f4ce, got 002221141724f4ce
sequence_at_header                 limits          limits word 18: expected 1000000050060006,
                                                   got 1000000050060007
unknown_packet_not_counted         limits          limits word 1: expected 2000010300000004,
                                                   got 2000010300000000
cut_word_dropped                   core_reset      core_reset_a: expected the cut word, got
                                                   2000000100101003 tlast 1
output_write_before_acknowledge    core_reset      core_reset_b word 0: expected
                                                   2000000100101003 tlast 1, got
                                                   001ed8ab46e69b9e tlast 0
forward_bound_skipped              limits          limits word 6, and words 897 to 903 of the
                                                   new tile
backward_bound_skipped             limits          limits word 3: expected 0018a81f2874e0ac,
                                                   got 001ae61fa874e0ac
full_table_ignored                 limits          limits word 175, the tile of more than
                                                   1,024 occupied cells
tie_to_higher_index                limits          limits word 47: expected 001d1b55e9561a58,
                                                   got 001d9c1569561a58
back_to_back_hit_without_bypass    random          random word 0: expected 000f9a6304a1ac24,
                                                   got 0010db6284a1ac24
accumulator_sum_wraps              limits          limits word 106: expected 003fffffc781e078,
                                                   got 000483c48781e078
no_status_without_results          limits          watchdog: run limits not done
load_ready_at_one_word             backpressure    load_fifo.sv:58: Assertion failed in
                                                   arc_tb.dut.u_slice3.u_load_fifo
root_gate_closed_in_reset          core_reset      core_reset_a word 0: expected
                                                   00279e2625728e3f, got 00271d25e5728e3f
search_waits_for_output            parallel        parallel: fourth status word 49699 core
                                                   cycles after the first
=================================  ==============  ============================================

The check found one gap, which was closed. The limits run's first tile for DR-2 dates from
the 2x2x2 first block of the forward search, and its points all lie within the 3x3x3 cells
that the forward search now reads first. forward_bound_skipped therefore failed the limits
run only on an early tile of random packets (word 6), and the search run with 56 wrong words.
The limits case now adds four copies of a tile whose query (11, 13, 98) at a cell edge of 8 has
three originals inside those cells at squared distances 144, 145 and 148 and one outside them
at 121 (z = 87). The unchanged RTL passes it, and the fault fails its four result words. With
the new tile the lock, design, bench, coverage and mutant checks at both levels (``make bench
THREADS=6``) gave the figures of section 7 again: coverage above 99%, and 25 of 30 mutants
caught at each level, with the same survivors.

Some faults needed care, and some rules have no fault:

- load_ready_at_one_word is first caught by the load FIFO's own overrun assertion. With that
  assertion removed in a copy of the RTL, the bench reported wrong output words as well.
- A first version of output_write_before_acknowledge only dropped the write side's wait for
  the acknowledge, and the core_reset run passed on it: during the flush the fabric side
  holds its read pointer at zero and reads nothing, so the early words wait in the FIFO and
  nothing is lost. The patch kept lets the write side run as soon as the core leaves reset
  while its pointer clear still follows the acknowledge, which drops the words written in
  between, the failing case of DR-14.
- The accumulator bypass for two updates of one entry three cycles apart (the path through
  the entry written on the previous edge) is not exercised by any run with three lanes.
  Updates of one entry come 1, 2, or 5 or more cycles apart, because a batch gives at most
  three updates in a row and the next batch waits four cycles for its bound test. With that
  path removed in a copy of the RTL, all twelve runs passed. The path matters only with four
  lanes, which the top-level bench does not build. The slice's unit testbench with four lanes
  (``LANES=4 sh tb/unit/run_slice.sh``) reaches it: on the same copy its sparse and workload
  runs failed, and on the unchanged RTL all eight of its runs passed. The sign-off's bench and
  mutant checks therefore do not see that path. The planted fault removes the bypass of
  back-to-back hits one cycle apart instead.
- DR-5 has no fault, because a wrong choice of banks only costs time (design review,
  section 4).

9 Misses
========

The misses of the bench on 86c7644 are listed below. Each stands in signoff/pending.

=========================  ======================================================================
Miss                       Figure and cause
=========================  ======================================================================
Throughput goal            FIGURE tile_cycles 16,797 core cycles against 6,000 (section 2). The
                           slice alone needs 15,239 cycles on the first reference tile with
                           three lanes (run slice-tb-1, duboisia-arc slice micro-architecture,
                           section 8)
Mutants of arc_top         25 of 30 over all modules against 26 (build/fn_top). Top mutant 20
                           hides since the blend pipeline no longer stalls
Mutants of arc_slice       25 of 30 over all modules against 26 (build/fn_slice). Slice mutants 6
                           and 7 are new in the draw
=========================  ======================================================================

The parallel run failed on b499eac and stayed out of the sign-off's run lists, since the
mutant check needs every run to pass without a mutant. The four status words of its dense
full tiles left far apart:

.. code-block:: text

   FIGURE parallel_first_cycles 29933
   FIGURE parallel_spread_cycles 49689
   arc_tb: 56040.630 ns: parallel: fourth status word 49689 core cycles after the first, first tile's own time 29933

A probe of st_idle in a build outside the bench showed the four slices taking their tiles
within 4,700 core cycles of each other and becoming idle again 16,563 core cycles apart. A
slice whose tile was not next in order had its res_ready low and held its forward search
behind two result words, so the forward phases ran one after the other. The run passes from
86c7644 on, with the fourth status word 4,385 core cycles after the first (section 6), and
it is in both run lists.

10 Not run
==========

Gate-level simulation was not run in these bench runs, because the check needs the final
netlists. The whole sign-off runs ran it on the synthesized and final netlists, and those of
bc4d772 (runs arc_slice-13 and arc_top-15) passed 24 of 24 items at each level. The mutant
draws above use the sign-off's default seed only. No run of the top-level bench reaches the
accumulator's bypass for two updates of one entry three cycles apart, which only four lanes
can give; the slice's unit testbench with four lanes does (section 8). No run injects a
skipped or repeated point index into the parked words, which the slice's assertions count
rather than compare. A skip would show at the ports as a wrong word, since every word is
compared. The accumulator unit test still reads parked words without blend reads between
them. The top bench interleaves the two: a probe in a copy of the bench counted 906 of slice
0's 1,338 drain reads in the fabric_reset run in the cycle right after a blend read, and 462
of 967 in the core_reset run. Before the RTL landed, the reset rules were tried once against
deliberately wrong behaviour (a cut packet not dropped, no cut word, the configuration
cleared by a fabric reset, s_axis_tready late, the saturated flag set at 1,023 hits), each of
which the bench failed. That used a behavioural stand-in of arc_top outside the repository.

The offer check of the core-reset runs expects exactly one word of the old output stream
after the output side stops, and then the cut word. The interface specification, section
8.2, also lets the word behind it go when the word on offer is taken at the edge at which the
output side stops, which the RTL does. Every core-reset run holds the output stalled or idle
across the reset, so no run takes a word at that edge, and the check would fail on a
behaviour that the specification allows.
