Release 1.4
===========

Release 1.4 of glt is revisions A0, B0, C0, D0, D1, E0 and F0 as ``make
release`` built and judged them from a clean clone of commit c306102. The
clone started with no build folder and ran at 8 threads with an empty home
folder, and its log was written outside the clone. The command took
12,745 s (212 min) of wall time. Three CI runs on other clones, the last
two supply-drop runs and the report sessions of F0's records shared the
machine with it. It built A0 from synthesis to GDS, the B0 ECO on the
routed A0 database, the C0 layout, the D0 layout with its spares, D1's
patched sources, their synthesis and the D1 ECO on the routed D0
database, E0's patched sources, their synthesis at 800 ps and the E0
layout, F0's synthesis of E0's RTL at 888.8 ps and its layout on its own
floorplan, the views and hand-off folders of the seven revisions, then ran
``signoff run --release`` on the seven levels, F0 first and E0 second, and
the project's own checks on the seven revisions. The command exited with
status 2, since F0's sign-off failed on its power goal. By the times of
its files, the seven layouts, views and hand-off folders took 20 minutes,
the seven sign-off runs 24 to 30 minutes each (F0 30, E0 30, A0 26, B0 25,
C0 26, D0 24 and D1 26, F0 and E0 beside CI runs), and the own checks 6
minutes.

1 Verdicts
----------

The last lines of the seven sign-off runs were::

   SIGNOFF FAIL glt_f0 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_e0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

F0 failed on one item of its goals, the power goal, which ``signoff/pending``
lists as open::

   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 52.067 (at most 51.55) [open: 52.07 mW against 51.55 mW, ...]

Every other check of F0 passed, its record check 19 of 19 against the rows
of run "F0 sign-off". A0 to E0 pass the release bars, with nothing left out
of the runs. The lock check had nothing to compare in the clone, and
``signoff lock`` passed in the working tree (19 locked files). The own
checks ended in ``46 passed, 0 failed``, six for each of A0, B0 and C0
and seven for each of D0, D1, E0 and F0, and the recipe then stopped on the
sign-off status (``sign-off failed``).

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below. A0 to E0 are byte
for byte those of release 1.3, and F0 that of run "F0 sign-off".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  releases 1.0 to 1.3
B0        0595e71926d0                  releases 1.0 to 1.3
C0        b4b3d65ea78c                  releases 1.1 to 1.3
D0        e44fca37c20f                  releases 1.2 and 1.3
D1        8d763078bf5e                  releases 1.2 and 1.3
E0        d5dcccb586e4                  release 1.3
F0        ffa8cc7cb184                  run "F0 sign-off"
========  ============================  ==================================

The hand-off folders of the seven revisions were read back with 101 checks
each and no failure. F0's read-back found its SDC and design description at
888.8 ps for ``clk``. The pin order generated from the seven DEFs found the
2,272 pins of A0 to E0 identical and F0's in A0's names, directions, edges,
layers and order. F0's folder holds its spare map of 524 cells. The
manifests give commit c306102 with a clean working tree.

The commits after c306102 change documents and run records, add ``make
region-estimate-f0``, let the margins session pass over the open outputs
of spare cells, and add to ``signoff/pending`` a row of the project's own
on the supply budget of A0 to E0's limits, which names no check. None of
them changes a file that a layout stage, a sign-off configuration or an own
check reads, and ``make -n release`` prints the same 1,437 lines at c306102
and at 747e1a6, in clean clones of each.

3 Figures
---------

The sign-off figures are those of the runs whose layouts these are. F0, of
run "F0 sign-off": setup +17.5 ps at SS and hold +3.9 ps at FF, 66,439
placed cells, 52.07 mW on the workload at TT with the page buffers' 24 mW
added, and 0.84 % of static drop at the supply budget. E0 gave the figures
of run "E0 sign-off", D0 and D1 those of release 1.2, and A0, B0 and C0
those of release 1.1.

4 Not checked
-------------

The DRC deck ran on a part of each die's windows in each run (80 of F0's
400, 101 of the others' 504), and the markers in rules that stock blocks
break too were not judged. Power, drop and every SRAM path rest on the
SRAMs' typical views. The run times the functional and shift modes only,
and no capture cycle. F0 is not signed off while its power goal stays
open.
