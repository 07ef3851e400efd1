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
+period_ns=0.68966``. It ran on two versions of the RTL. The first (commit 8f5711f) has
slices that search by scanning the whole point store, with the bench and cases of commit
5dc3c92. The second (commit bb52bbc) searches by cells, with the bench and cases of commit
43f097d, whose back-pressure run is heavier. The verdicts are listed below, with the
simulated time and wall-clock time that Verilator reported for each run of the second.

==============  =========  =========  =========  ==========  =================================
Run             8f5711f    bb52bbc    Simulated  Wall clock  First fault on bb52bbc
==============  =========  =========  =========  ==========  =================================
workload        pass       pass       152 us     3.7 s
configuration   pass       fail       41 us      0.7 s       hangs in the staging part
backpressure    pass       fail       9 us       0.1 s       load FIFO assertion, slice 3
core_reset      fail       pass       11 us      0.14 s
fabric_reset    pass       pass       6 us       0.08 s
limits          pass       fail       4 us       0.05 s      load FIFO assertion, slice 3
planes          pass       pass       32 us      0.46 s
random          pass       fail       0.3 us     0.01 s      load FIFO assertion, slice 0
==============  =========  =========  =========  ==========  =================================

On 8f5711f the eight runs together took about 11.4 s of wall-clock time, most of it in the
workload and planes runs. Their watchdogs leave room for a slice far over its cycle budget,
so that every word is still compared and the miss shows in the figure.

2 Figures
=========

The workload run printed the figures below.

=================  =========  =========
Figure             8f5711f    bb52bbc
=================  =========  =========
tile_cycles        427,606    177,336
load_start_ns      30         31
load_end_ns        533,597    149,402
idle_start_ns      533,697    149,502
idle_end_ns        535,697    151,502
=================  =========  =========

tile_cycles is far over the specification's 6,000 core cycles on both versions.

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

Every output word of that run matched the model. On bb52bbc the same run passes.

On bb52bbc three runs stop at the assertion in the slice's load FIFO that guards the load
handshake of section 7.2 of the interface specification, and the configuration run hangs.
The runs were repeated with ``+verilator+noassert`` to find the first wrong word at the
ports. In each, the coordinates are right and one or more color channels differ by 1 to 3:

.. code-block:: text

   arc_tb: 1576.677 ns: random word 2: expected 002c63920f2a0880 tlast 0, got 002ba311cf2a0880 tlast 0
   arc_tb: 26519.949 ns: limits word 105: expected 002327109324f92d tlast 0, got 00236690d324f92d tlast 0
   arc_tb: 24534.195 ns: backpressure word 370: expected 002562ccd7e8f44a tlast 0, got 0024a28d17e8f44a tlast 0

These words belong to an unsorted tile (R 86, O 183), the full hash table tile (R 300, O 1200,
cell edge 4) and a sorted tile (R 120, O 480). The configuration run stops with 2,077 of 2,990
words out, in the five tiles of 512 results that fill the output side while m_axis_tready is
low. The same cases passed on 8f5711f. Each miss stands in tb/pending.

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

5 Sign-off checks and mutants
=============================

The sign-off's design and bench checks were run once on 8f5711f, with a design description
written for the purpose in a build folder. The design check passed. The bench check passed 11
of 12 items, with core_reset failing as above, and found the clock periods applied as 0.69 ns
and 0.834 ns.

A mutant run on the same version, without core_reset because it failed, caught 25 of 30
mutants drawn over all modules, below the bar of 85%, and 17 of 20 in control logic. Of the
eight survivors, three only leave one slice unable to take or return tiles (the load register
of a slice forced on, its load flag set in reset, its st_idle set in reset). Which slice
serves a tile cannot be seen at the ports, so only time shows such a fault, and the workload
run reports it as a figure without failing. The others sit in reset and stall paths. The
back-pressure case was made longer and its stalls heavier, and five tiles are now in flight
at the first reset of each reset run, to reach them. No mutant run was made on bb52bbc,
because its runs do not all pass.

6 Not run
=========

Gate-level simulation and coverage were not run, because no netlist had been made and
coverage starts at RTL freeze. Before the RTL landed, the reset rules were tried once against
deliberately wrong behaviour (a cut packet not dropped, no cut word, the configuration cleared
by a fabric reset, s_axis_tready late, the saturated flag set at 1,023 hits), each of which the
bench failed. That used a behavioural stand-in of arc_top outside the repository.
