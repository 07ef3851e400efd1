============================================================
Equivalence, scan shift and four-state reset runs (verify-1)
============================================================

The three checks below stand beside the sign-off command. Equivalence proves each level's
netlist equal to its RTL, the scan shift simulation passes data through every scan chain of
the placed or routed netlists, and the four-state simulation shows that no stream control
output of arc_top is unknown after reset. The runs of this record (verify-1) were made on
2026-12-22 on the RTL of commit b499eac, with the scripts of commits da006e0 and ac86240,
which differ only in the messages of a run that ends without a verdict. The flows' outputs
were those in the build folder at the time, and are named in each table.

1 Equivalence
=============

1.1 What is proved
------------------

``make equivalence-slice`` and ``make equivalence-top`` write a word-level reference of the level's
RTL and prove the netlist against it (the equivalence script in tools/). The netlist is the synthesized one
by default. A placed or routed DEF or netlist is named by ``EQ_SLICE_NETLIST`` and
``EQ_TOP_NETLIST``, and a DEF is first written out as Verilog without its tap and fill cells.
The job is set up as follows:

- The 13 SRAM macros of the slice and the 10 of the top are compared at their pins alone.
- At the top each slice is a macro defined by the slice's SS timing view, and is also
  compared at its pins. The slice's logic is proved in its own run.
- scan_en and test_mode are held at 0. scan_out is removed from both sides, because the RTL
  ties it to 0 and the netlist drives it from the chains' last flops.
- Every clock of the level is listed (core_clk, and fabric_clk at the top).
- Registers are free, in mode replace, with no reset named. Every power-up of the netlist
  must then act as some power-up of the RTL, which is the stronger claim.
- The synthesis stages of the level guide the search, and the wall-clock budget is 3,600 s.

Only exit 0 with the verdict EQUIVALENT passes.

1.2 Results
-----------

The runs are listed below. The times are wall-clock times on 4 threads.

=========  ============================================  ===========  ======
Level      Netlist                                       Verdict      Time
=========  ============================================  ===========  ======
arc_slice  synthesized, 82,746 cells, 15,930 registers   EQUIVALENT   50 s
arc_slice  routed (route/routed.def)                     EQUIVALENT   58 s
arc_slice  final (final/arc_slice.v)                     EQUIVALENT   43 s
arc_top    synthesized, 10,672 cells, 4,400 registers    EQUIVALENT   7 s
arc_top    final (final/arc_top.def)                     EQUIVALENT   10 s
=========  ============================================  ===========  ======

2 Scan shift
============

2.1 What is simulated
---------------------

``make scan-shift`` runs tb/scan/scan_shift_tb.sv on each level's netlist (tools/scan_shift.sh).
The top is run flat, with the slice's netlist in each of its four slices, so all 36 chains
are exercised: 8 through each slice and the top's own 3 core and 1 fabric chains. The kit's
RVT cell models are used for every threshold voltage, without their specify blocks, and the
macros use the project's models. scan_en and test_mode are held high, both clocks run in
phase at the 100 MHz shift rate, and every flop starts unknown.

Each chain gets 4,064 random bits. scripts/checks/scan_check.py then requires, for every
chain:

- exactly one length d that fits every output bit, with the output equal to the input of d
  cycles earlier, inverted when d is odd (each SDFH passes its QN on),
- an unknown output until the first known bit has passed every flop,
- d of at most 2,000 flops.

The lengths must add up to the number of scan flops in the simulated netlists. A missing
cycle, an unparsed line or a simulator error fails the run.

2.2 Results
-----------

The runs are listed below.

=========  ======================================  ======  =============================  ======
Level      Netlist                                 Chains  Lengths                        Result
=========  ======================================  ======  =============================  ======
arc_slice  placed (place/placed.def)               8       1,991 (6), 1,992 (2)           pass
arc_slice  routed (route/routed.def)               8       1,991 (6), 1,992 (2)           pass
arc_slice  final (final/arc_slice.def)             8       1,991 (6), 1,992 (2)           pass
arc_top    placed, with the placed slice           36      slice chains as above          fail
arc_top    final, with the final slice             36      slice chains as above          fail
=========  ======================================  ======  =============================  ======

In both top runs the 32 slice chains pass and the top's own chains 32 to 35 stay unknown for
the whole run, so only 63,720 of the 68,114 scan flops are seen on chains::

   32          -  -           FAIL no length fits the output
   35          -  -           FAIL no length fits the output
   scan flops on chains 63720, in the netlist 68114
   SCAN FAIL: 4 of 36 chains

The cause is in the top's layout netlist. All 152 clock gates that synthesis inferred at the
top keep their test enable on a tie-low cell, so in shift mode the registers behind them are
clocked only when their functional enable, which is unknown, is high. The slice's floorplan
stage joins these pins to the root gate's test enable, and the top's does not. On a copy of
the routed top netlist with these 152 pins joined to scan_en, all 36 chains pass, with the
top's chains at 1,282, 1,283, 1,283 and 546 flops as the place stage reported. The copy only
locates the fault, and the check stayed failed in this record. Commit 45f9c8a then joined the
pins to scan_en in the top's scan swap. The scan shift check was not run again for this
record, but in ``make signoff`` on clean clones of 662a1cc and 7cc6d6f all 36 chains of the
final netlists shifted ('make signoff from a clean checkout', sections 1 and 4).

3 Four-state reset simulation
=============================

``make xcheck`` runs tb/xcheck_tb.sv on the RTL of arc_top in four states (tools/xcheck.sh).
Both resets are applied from power-up, the random case of tests/cases is run and compared,
and a core reset and then a fabric reset are each applied alone in mid-traffic. On both
edges of both clocks, s_axis_tready, m_axis_tvalid and m_axis_tlast must be known, and so
must the four kind bits of m_axis_tdata while m_axis_tvalid is high. The log is cut at 20 MB.
The run passed:

.. code-block:: text

   xcheck_tb: 164229 edges watched, 0 with an unknown control output, 1390 words out
   XCHECK PASS

Run verify-2 is the same step of the clean CI run ci-6 on commit 6ed7f49, whose RTL is that
of 86c7644. It passed. It watched fewer edges than verify-1 on b499eac, and the cause of that
difference was not traced.

.. code-block:: text

   xcheck_tb: 146732 edges watched, 0 with an unknown control output, 1391 words out
   xcheck_tb: 35622 edges with unknown kind bits while m_axis_tvalid was low
   XCHECK PASS

4 Bad inputs
============

Each check was run once on a bad input, with the targets ``equivalence-bad``,
``scan-shift-bad`` and ``xcheck-bad``, which pass only when the check fails. The results are
listed below.

===============  ======================================================  =====================================
Check            Bad input                                               Outcome
===============  ======================================================  =====================================
equiv., slice    the inverter driving ld_ready made a buffer             a difference reported (exit 1)
equiv., top      the inverter driving m_axis_tdata[0] made a buffer      a difference reported (exit 1)
scan, slice      one flop's scan input in chain 0 tied low               chain 0 fails, 13,939 flops seen
scan, top        u_slice1's scan_in[7] pin tied low                      chain 15 fails as well
xcheck           slot_valid_q of the output FIFO left without reset      m_axis_tvalid unknown, XCHECK FAIL
===============  ======================================================  =====================================

The gate and the chain are changed by the netlist script of tools/ and scripts/checks/scan_break.py
on a copy of the netlist. The missing reset is made in the bench under ``XCHECK_BAD``, which
holds the register unknown until the output FIFO's own reset ends. The top's scan case was
also a failing run before the cut, so it shows only that chain 15 is lost as well.

5 Not checked
=============

The following is not covered by these runs:

- The RTL holds unknown values, from reads past the end of three-entry arrays and from
  defaults, which synthesis may fill with any value. The proof takes them as don't-cares.
- At the top the control rule is off, as it must be with two clocks, so glitches on clocks
  and resets and the crossings are left to the sign-off's clock-domain check.
- Scan mode itself (scan_en or test_mode high) is not proved equal. The scan paths are
  covered by the shift simulation alone, and capture cycles are not simulated.
- The shift runs without delays, so hold on the scan paths is left to the timing sign-off.
- The six reset synchronizer flops of the top are not scan flops and are on no chain.
- The four-state run is on the RTL only, with one seed.
