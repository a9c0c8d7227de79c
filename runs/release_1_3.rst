Release 1.3
===========

Release 1.3 of glt is revisions A0, B0, C0, D0, D1 and E0 as ``make
release`` built and judged them from a clean clone of commit 63f9ef4. The
clone started with no build folder and ran at 8 threads with an empty home
folder. The command took 10,650 s (178 min) of wall time, beside a few
report sessions of 2 threads on its finished layouts, and its log was
written outside the clone. It built A0 from synthesis to GDS, the B0 ECO on
the routed A0 database, the C0 layout, the D0 layout with its spares, D1's
patched sources, their synthesis and the D1 ECO on the routed D0 database,
E0's patched sources, their synthesis at 800 ps and the E0 layout on D0's
floorplan chain, the views and hand-off folders of the six revisions, then
ran ``signoff run --release`` on the six levels, E0 first, and the
project's own checks on the six revisions. The command exited with status
0. By the times of its files, the six layouts, views and hand-off folders
took 15 minutes, the six sign-off runs 24 to 28 minutes each (E0 25, A0
24, B0 27, C0 27, D0 28 and D1 26), and the own checks 5.

1 Verdicts
----------

The last lines of the six sign-off runs were::

   SIGNOFF PASS glt_e0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The six revisions pass the release bars, with nothing left out of the runs
(``release`` true and no check not run in each ``report.json``). The record
checks passed against the rows of ``runs/signoff.csv``, E0's those of run
"E0 sign-off". The goals passed 8 of 8 on E0 (placed cells and power among
them) and on D0, and 10 of 10 on D1. The lock check had nothing to compare
in the clone, and ``signoff lock`` passed in the working tree (18 locked
files). The own checks ended in ``39 passed, 0 failed``: six for each of
A0, B0 and C0 and seven for each of D0, D1 and E0.

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below. A0 to D1 are byte
for byte those of release 1.2, and E0 that of run "E0 sign-off".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  releases 1.0, 1.1 and 1.2
B0        0595e71926d0                  releases 1.0, 1.1 and 1.2
C0        b4b3d65ea78c                  releases 1.1 and 1.2
D0        e44fca37c20f                  release 1.2
D1        8d763078bf5e                  release 1.2
E0        d5dcccb586e4                  run "E0 sign-off"
========  ============================  ==================================

The hand-off folders of the six revisions were read back with 101 checks
each and no failure. E0's read-back found its SDC and design description
at 800 ps for ``clk`` and 5,000 ps for ``reg_clk``. The pin order generated
from the six DEFs found their 2,272 pins identical. D1's folder lists its
changed masks as M1, V1, M2, V2, M3, V3 and M4, and E0's folder holds its
spare map of 538 cells. The manifests give commit 63f9ef4 with a clean
working tree.

The commits after 63f9ef4 change the README, the run records, the design
review table, the integration notes, the tool notes, the cell census and
the power digits and cell count of the trial report, and add a report
target (``make hold-sources``), the patch of E0's trial 2, which only an
explicit ``E0_RTL_PATCHES`` applies, and the settings of E0's trial 3,
which only an explicit ``E0_SETTINGS`` reads. ``make -n release`` prints
the same 1,211 lines at 63f9ef4, at the commit of E0's trial 2 and at
0f3cf5d, which adds trials 3 and 4, in clean clones of each.

3 Figures
---------

The sign-off figures are those of the runs whose layouts these are. E0, of
run "E0 sign-off": setup +6.5 ps at SS and hold +7.5 ps at FF with ``clk``
at 800 ps, 68,482 placed cells, 30.48 mW on the workload at TT and 0.91 %
of static drop. Its testbench, the locked one with D1's locked bench patch
on E0's RTL, gave 100 % of lines and branches, 30 of 30 mutants and 19 of
20 control mutants, with the twelve runs taking 2.0 s together. The own
checks of E0 gave the figures that they gave on the same layout after run
"E0 sign-off" (record "E0 trials and layouts", section 3).
D0 and D1 gave +16.3 ps and +3.5 ps, 68,608 cells and 27.55 mW as in
release 1.2, and A0, B0 and C0 the figures of release 1.1.

4 Not checked
-------------

The DRC deck ran on 101 of the die's 504 windows in each run, and the
markers in rules that stock blocks break too were not judged. Power, drop
and every SRAM path rest on the SRAMs' typical views. The run times the
functional and shift modes only, and no capture cycle.
