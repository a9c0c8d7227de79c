Release 1.2
===========

Release 1.2 of glt is revisions A0, B0, C0, D0 and D1 as ``make release``
built and judged them from a clean clone of commit f613e37. The clone
started with no build folder and ran at 8 threads with an empty home
folder; the command took 7,949 s (132 min) of wall time, its first 14
minutes beside a CI run of another clone, and its log was written outside
the clone. It built A0 from synthesis to GDS, the B0 ECO on the routed A0
database, the C0 layout, the D0 layout with its spares, D1's patched
sources, their synthesis and the D1 ECO on the routed D0 database, the
views and hand-off folders of the five revisions, then ran ``signoff run
--release`` on the five levels and the project's own checks on the five
revisions. The command exited with status 0.

1 Verdicts
----------

The last lines of the five sign-off runs were::

   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The five revisions pass the release bars, with nothing left out of the runs
(``release`` true and no check not run in each ``report.json``). The record
checks passed against the rows of ``runs/signoff.csv``, D0's and D1's
those of runs "D0 sign-off" and "D1 ECO". The goals passed 8 of 8 on D0
(placed cells and power among them) and 10 of 10 on D1 (no cell added,
removed, resized or moved among them). The lock check had nothing to
compare in the clone, and ``signoff lock`` passed in the working tree. The
own checks ended in ``32 passed, 0 failed``: six for each of A0, B0 and C0
and seven for each of D0 and D1.

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below. A0, B0 and C0 are
byte for byte those of release 1.1, and D0 and D1 those of runs "D0
sign-off" and "D1 ECO".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  releases 1.0 and 1.1
B0        0595e71926d0                  releases 1.0 and 1.1
C0        b4b3d65ea78c                  release 1.1
D0        e44fca37c20f                  run "D0 sign-off"
D1        8d763078bf5e                  run "D1 ECO"
========  ============================  ==================================

The hand-off folders of the five revisions were read back with 101 checks
each and no failure. The pin order generated from the five DEFs found their
2,272 pins identical. D1's folder lists its changed masks as M1, V1, M2, V2,
M3, V3 and M4, and the 19 spares that it took. The manifests give commit
f613e37 with a clean working tree.

3 Figures
---------

The sign-off figures of D0 and D1 are those of runs "D0 sign-off" and "D1
ECO", since the layouts are the same: setup +16.3 ps at SS, hold +3.5 ps at
FF, 68,608 placed cells, 27.55 mW on the workload and 37 nets rerouted by
D1. D1's sign-off ran on the final testbench patch here and gave 100 % of
lines and branches, 30 of 30 mutants and 19 of 20 control mutants, with the
twelve runs taking 1.7 s together. The own checks gave for D0 and D1 a
clock insertion of 290.0 ps at SS and a worst clock transition of 66.9,
48.2 and 45.2 ps at SS, TT and FF, 1,560 SLVT cells of 68,608 (2.27 %) and
1,284 hold buffers at 1.00 % of the cell area. The spare check of D0 found
538 cells, every standard cell within 23.98 um of a spare group, 74 spare
flip-flops on their nearest chains and the register port's nets at most
50.0 ps. The ECO net check of D1 found its 37 nets at most 63.5 ps at SS
with at least +246.8 ps of setup slack. The figures of A0, B0 and C0 are
those of release 1.1.

4 Not checked
-------------

The DRC deck ran on 101 of the die's 504 windows in each run, and the
markers in rules that stock blocks break too were not judged. Power, drop
and every SRAM path rest on the SRAMs' typical views. The run times the
functional and shift modes only, and no capture cycle.
