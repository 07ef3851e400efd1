==================================
make signoff from a clean checkout
==================================

``make signoff`` rebuilds both levels from the committed files, runs the whole sign-off at
each level and then the own checks and the measurements. It was first run on a clean clone of
commit 662a1cc, with an empty build folder and an empty HOME, as
``make signoff THREADS=8`` (layout at 8 threads, each sign-off run at -j 4), on 15 cores on
2026-12-23. The top's hand-off views (``make top-views``) joined the script at commit 8bd5ecc
and were not part of this run.

1 Steps
=======

The steps, their times and their results are listed below.

==================================  ============  =====  ========================================
Step                                Time          Min    Result
==================================  ============  =====  ========================================
slice-final slice-views top-final   12:10-12:21   11     slice final DEF 5059ba67be11, top final
                                                         DEF 11a6d09880eb, both as in
                                                         arc_slice-13 and arc_top-15
Slice whole sign-off run            12:21-13:53   92     SIGNOFF OPEN, 27 passed; mutants and
                                                         goals open, both listed
Top whole sign-off run              13:53-15:42   109    SIGNOFF OPEN, 26 passed; mutants, ir,
                                                         levels and goals open, each listed
Equivalence, scan shift, xcheck     15:42-15:46   4      EQUIVALENT at both levels, 8 and 36
                                                         chains shift, no unknown control
                                                         output after reset
Measurements                        15:46-16:57   71     see section 3; stopped before the
                                                         own ir check
==================================  ============  =====  ========================================

The layout stages rebuilt the same final DEFs as the builds that the README's figures come
from, so the flow repeats exactly at 8 threads on this machine.

2 Sign-off
==========

Both whole runs ended SIGNOFF OPEN, with every failing check on signoff/pending, and gave
the figures of the earlier runs with --record, the slice's started at 14737fa and the top's
at 56aaae6, to the last digit. The excerpts of those two runs were committed at 2d7da17 and
491bbba and have since been replaced by those of the runs of bc4d772. The main figures are
listed below.

===========  ===========  ==========  ==========  ========  ===============================
Level        Setup (ps)   Hold (ps)   Power (mW)  Mutants   Open
===========  ===========  ==========  ==========  ========  ===============================
arc_slice    +17.2        +12.6       110.67      25 of 30  mutants, goals
arc_top      +14.0        +5.5        521.44      25 of 30  mutants, ir, levels, goals
===========  ===========  ==========  ==========  ========  ===============================

The slice's run counts 27 passed where its --record run counted 26, because the record check
passes here and was not applicable there. The top's ir check, tried again, read 5.0217% on
VDD and 4.5773% on VSS against 2.5%, as in every run before, and stays a 'tool:' row. The
top's mutant check proved one more mutant equivalent than the slice's, and both caught 25 of
30. Neither level is signed off.

3 Measurements
==============

The measurements ran from 15:46 to 16:57 and gave the figures of run measure-6
(Measurements across levels and stages, section 12): flat timing func SS +24.9 ps of setup and FF +7.6 ps of hold
with all 844 boundary endpoints met in both modes, SLVT 28.23% of 417,941 cells (slice
28.87%, top 13.81%), starting utilization 61.92%, channels of 11.976 um, idle power 5.1%
(7.163 mW against 139.450 mW), every judged stage margin covering its loss at both levels,
and every layer's RC within 2.5% of extraction (M6 C -2.5%). The slack correlation missed
as before, 95 of 500 pairs more than 15 ps apart, up to 81.8 ps, which is listed in
signoff/pending.

That miss stopped the measurements' make, so the top's own ir check (``make measure-ir``)
did not run, and the script ended failed after 287 minutes. The script now runs the
measurements with ``make -k``, so that a listed miss no longer keeps the later checks from
running. The own ir check's figures stay those of run top-ir-15.

4 Second run at 7cc6d6f
=======================

``make signoff THREADS=8`` was run again on a clean clone of commit 7cc6d6f, with an empty
build folder and an empty HOME, on 15 cores on 2026-12-23, from 18:36. This run builds the
top's hand-off views and runs the measurements with ``make -k``. The clone had no lock folder
beside it, so both whole runs reported the lock check as not applicable. The lock check was
run alone afterwards in the same clone with the locked limits beside it
(``signoff run --only lock``) and passed at both levels, 2 of 2 items each. The steps are
listed below.

==================================  ============  =====  ========================================
Step                                Time          Min    Result
==================================  ============  =====  ========================================
slice-final slice-views top-final   18:36-18:46   10     slice final DEF 5059ba67be11, top final
top-views                                                DEF 11a6d09880eb, as in the first run
Slice whole sign-off run            18:46-20:08   82     SIGNOFF OPEN, 26 passed; mutants and
                                                         goals open, both listed
Top whole sign-off run              20:08-21:50   102    SIGNOFF OPEN, 25 passed; mutants, ir,
                                                         levels and goals open, each listed
Equivalence, scan shift, xcheck     21:50-21:53   3      EQUIVALENT at both levels, 8 and 36
                                                         chains shift, no unknown control
                                                         output after reset
Measurements                        21:53-23:20   87     as measure-6; slack correlation missed
                                                         (listed), own ir check passed
==================================  ============  =====  ========================================

Both whole runs gave the figures of the first run to the last digit: setup +17.2 and
+14.0 ps at SS, hold +12.6 and +5.5 ps, power 110.67 and 521.44 mW, 25 of 30 mutants caught
at each level, FIGURE tile_cycles 16,797. Each level counts one check fewer passed than in the
first run because the lock check was not applicable here. The top's ir check read 5.0217% on
VDD and 4.5773% on VSS, as in every run before, and stays a 'tool:' row.

The measurements repeated measure-6: flat timing func SS +24.9 ps of setup and FF +7.6 ps of
hold with all 844 boundary endpoints met in both modes, idle power 5.1% (7.163 mW against
139.450 mW), every judged stage margin covering its loss at both levels, and every layer's RC
within 2.5% of extraction (M6 C -2.5%). The slack correlation missed as before, 95 of 500
pairs more than 15 ps apart, up to 81.8 ps, and with ``make -k`` the own ir check ran after
it. It read 12.74 mV (1.819%) on VDD and 9.18 mV (1.311%) on VSS against the top's 2.5%,
with the worst slice terminals at 0.800% and 0.782%, the figures of run top-ir-15. SLVT was
28.23% of 417,941 cells, utilization 61.92% and the channels 11.976 um, as in measure-6.

The script ended failed after 284 minutes, on the slack correlation alone, which
signoff/pending lists. Every other step passed or ended with only listed misses.
