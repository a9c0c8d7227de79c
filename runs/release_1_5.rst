Release 1.5
===========

Release 1.5 of glt is revisions A0, B0, C0, D0, D1, E0 and F0 as ``make
release`` built and judged them from a clean clone of commit c1cadcf. The
clone started with no build folder and ran at 8 threads with an empty home
folder, and its log was written outside the clone. A CI run on another
clone shared the machine with it during F0's sign-off. It built A0 from
synthesis to GDS, the B0 ECO on the routed A0 database, the C0 layout, the
D0 layout with its spares, D1's patched sources, their synthesis and the
D1 ECO on the routed D0 database, E0's patched sources, their synthesis at
800 ps and the E0 layout, F0's patched sources with its own patch, their
synthesis at 888.8 ps and F0's layout on its own floorplan, the views and
hand-off folders of the seven revisions, then ran ``signoff run
--release`` on the seven levels, F0 first and E0 second, and the project's
own checks on the seven revisions.

The command ran for 153 minutes and stopped four minutes into D1's
sign-off, the last of the seven, when the machine's disk filled with the
build folders of earlier runs outside the clone. D1's sign-off then ended
in errors (``OSError: [Errno 28] No space left on device``) and the log
and status files could no longer be written. Once the old folders were
removed, the rest of the recipe was run again in the same clone, at the
same commit, with the same empty home folder (30 minutes)::

   signoff run signoff/glt_d1.toml --release
   make own-checks THREADS=8

Every stage before D1's sign-off, the six other sign-offs included, had
finished and written its results before the disk filled, and the rerun
rebuilt nothing, so the release's figures are those of one build from the
clean clone. The release was not repeated as one uninterrupted command,
which would have taken another 3.5 hours.

1 Verdicts
----------

The last lines of the seven sign-off runs were::

   SIGNOFF PASS glt_f0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_e0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The first six are from the release command, and D1's from the rerun. By
the times of their files the layouts, views and hand-off folders of the
seven revisions took 17 minutes, the sign-offs 27 minutes for F0 (beside
the CI run), 24 for E0, 22 for A0, 19 for B0, 20 for C0, 20 for D0 and 22
for D1, and the own checks 8 minutes.

F0 passed every check at the release bars, its record check against the
rows of run "F0 closure sign-off", and nothing stands open for it in
``signoff/pending``. The lock check had nothing to compare in the clone,
and ``signoff lock`` passed in the working tree (19 locked files).
The own checks ended in ``46 passed, 0 failed``, six for each of A0, B0
and C0 and seven for each of D0, D1, E0 and F0.

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below. A0 to E0 are byte
for byte those of release 1.3, and F0 that of run "F0 closure sign-off".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  releases 1.0 to 1.4
B0        0595e71926d0                  releases 1.0 to 1.4
C0        b4b3d65ea78c                  releases 1.1 to 1.4
D0        e44fca37c20f                  releases 1.2 to 1.4
D1        8d763078bf5e                  releases 1.2 to 1.4
E0        d5dcccb586e4                  releases 1.3 and 1.4
F0        7a3246df5ae3                  run "F0 closure sign-off"
========  ============================  ==================================

The hand-off folders of the seven revisions were read back with 101 checks
each and no failure. F0's read-back found its SDC and design description at
888.8 ps for ``clk``. The pin order generated from the seven DEFs found the
2,272 pins of A0 to E0 identical and F0's in A0's names, directions, edges,
layers and order. F0's folder holds its spare map of 524 cells, written
from the new layout. The manifests give commit c1cadcf with a clean
working tree.

The commits after c1cadcf change documents and run records, regenerate the
pin order document from the release's DEFs, and let the cell census count
F0's ring entries with the skid buffers. ``make -n release`` prints the
same 1,442 lines at c1cadcf and at 87d51ef, in clean clones of each, and
the later commits change no file that a layout stage, a sign-off
configuration or an own check reads.

3 Figures
---------

The sign-off figures are those of the runs whose layouts these are. F0, of
run "F0 closure sign-off": setup +21.2 ps at SS and hold +3.9 ps at FF,
63,672 placed cells, 47.72 mW on the workload at TT with the page buffers'
24 mW added, and 0.69 % of static drop at the supply budget. E0 gave the
figures of run "E0 sign-off", D0 and D1 those of release 1.2, and A0, B0
and C0 those of release 1.1.

4 Not checked
-------------

The DRC deck ran on a part of each die's windows in each run (80 of F0's
400, 101 of the others' 504), and the markers in rules that stock blocks
break too were not judged. Power, drop and every SRAM path rest on the
SRAMs' typical views. The run times the functional and shift modes only,
and no capture cycle. F0's lockstep and survivor tests run in ``make
tests`` and CI, not in the release.
