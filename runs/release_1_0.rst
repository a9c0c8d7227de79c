Release 1.0
===========

Release 1.0 of glt is revision A0 and revision B0 as ``make release`` built
and signed them off from a clean clone of commit 0d6a23d. The clone started
with no build folder, ran at 8 threads with an empty home folder, and took
48 min of wall time and 337 min of CPU. It built A0 from synthesis to GDS,
the B0 ECO on the routed A0 database, the views and hand-off folders of
both revisions, then ran ``signoff run --release`` on both levels and the
project's own checks on both revisions. The command exited with status 0.

1 Verdicts
----------

The last lines of the two sign-off runs were::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both report files carry ``release: true`` and list no check as not run.
``signoff/pending`` is empty. The goals include the locked outline
(``die_area_um2`` 47,775.7 um2, between 47,775 and 47,777) on both levels
and the B0 change count (83 of at most 2,224). The own checks ended in::

   check-floorplan   a0 PASS
   check-scan-shift  a0 PASS
   check-reset       a0 PASS
   check-latency     a0 PASS
   check-clock-tree  a0 PASS
   check-cell-mix    a0 PASS
   check-floorplan   b0 PASS
   check-scan-shift  b0 PASS
   check-reset       b0 PASS
   check-latency     b0 PASS
   check-clock-tree  b0 PASS
   check-cell-mix    b0 PASS
   12 passed, 0 failed

The lock check had nothing to compare in the clone, because no locked copy
of the limits lies beside it. The same commit was cloned beside the locked
copy and ``signoff run --only lock`` passed there for both levels (2 of 2
items each), and ``signoff lock`` passed in the working tree.

2 Layouts
---------

The final DEFs of both revisions are byte for byte those of the runs
"third full sign-off" (A0) and "B0 margins" (B0), so the figures of those
runs hold for the release too. The hand-off folders of both revisions were
read back with 101 checks each and no failure, and the pin order generated
from the two DEFs found their 2,272 pins identical (the generated pin order).
The manifests give commit 0d6a23d with a clean working tree.

3 Figures
---------

The main figures of the run are given below. Slacks and the insertion delay
are sign-off's, and the clock and cell-mix figures are the own checks'.

=========================================  ===================  ===================
Figure                                     A0                   B0
=========================================  ===================  ===================
Setup slack, func, SS                      +23.5 ps             +23.3 ps
Hold slack, func, FF                       +8.3 ps (5 ps)       +5.1 ps (10 ps)
Setup slack, shift, SS                     +5,074.7 ps          +5,074.7 ps
Worst data transition, SS                  81.1 ps (100 ps)     75.7 ps (80 ps)
Clock insertion, clk, SS, derated          296.8 ps             296.8 ps
Clock transition, worst corner and mode    60.1 ps              60.1 ps
Port skew, clk, SS                         15.9 ps              15.9 ps
Static drop, worst rail                    0.70 %               0.70 %
Power on the workload, TT                  27.54 mW             27.54 mW
Placed cells, cell area                    74,155, 10,807.6     74,192, 10,810.8
                                           um2                  um2
SLVT share, hold-buffer share of area      0.75 %, 2.61 %       0.76 %, 2.63 %
Cells added, resized, moved                n/a                  37, 27, 19
DRC, LVS, router violations                0                    0
Scan shift, 33 chains, wrong bits          0 of 14,945          0 of 14,945
Line and branch coverage                   100 %, 100 %         100 %, 100 %
Mutants caught, all and control            30/30, 19/20         30/30, 19/20
=========================================  ===================  ===================

4 Not checked
-------------

The DRC deck ran on 101 of the die's 504 windows in each run, and 37,317
(A0) and 37,324 (B0) markers in rules that stock blocks break too were not
judged. Power, drop and every SRAM path rest on the SRAMs' typical views.
The run times the functional and shift modes only, and no capture cycle.
