Release 1.1
===========

Release 1.1 of glt is revisions A0, B0 and C0 as ``make release`` built and
judged them from a clean clone of commit 3dc2a09 (sections 1 to 5). The
clone started with no build folder and ran at 8 threads with an empty home
folder; the command took 4,229 s (70 min) of wall time, part of it beside a
CI run of another clone, and its log was written outside the clone. It
built A0 from synthesis to GDS, the B0 ECO on the routed A0 database, the C0
layout from the A0 floorplan, the views and hand-off folders of the three
revisions, then ran ``signoff run --release`` on the three levels and the
project's own checks on the three revisions. The command exited with
status 0. Release 1.1 had first been declared on a run with the first C0
layout, which failed the release bars on C0's placed-cell goal (section 7
below), and then on a run with the C0 layout of trial 10 of run "C0
attempts", which passed them (section 6 below). The C0 layout of this run
is that of trial 15, after the third series of the same record.

1 Verdicts
----------

The last lines of the three sign-off runs were::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The three revisions pass the release bars. The record checks passed
against the rows of ``runs/signoff.csv``, C0's those of the fifth run of
"C0 sign-off". The lock check had nothing to compare in the clone, and
``signoff lock`` passed in the working tree. The own checks ended in ``18
passed, 0 failed``, six for each revision.

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below. A0 and B0 are byte
for byte those of the release 1.0 manifests, and C0 is that of the fifth
run of "C0 sign-off".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  release 1.0, run "third full
                                        sign-off"
B0        0595e71926d0                  release 1.0, run "B0 margins"
C0        b4b3d65ea78c                  run "C0 sign-off", fifth run
========  ============================  ==================================

The hand-off folders of the three revisions were read back with 101 checks
each and no failure, and the pin order generated from the three DEFs found
their 2,272 pins identical. The manifests give commit 3dc2a09 with a clean
working tree.

3 Figures
---------

The figures of C0 in the run are those of the fifth run of "C0 sign-off",
since the layout is the same, and those of A0 and B0 are those of release
1.0. The own checks gave for C0 a clock insertion of 306.2 ps at SS, a
worst clock transition of 72.9, 58.8 and 52.4 ps at SS, TT and FF, 1,661
SLVT cells of 68,390 (2.43 %), 1,427 hold buffers at 1.08 % of the cell
area, 33 chains flushed with no wrong bit of 14,945, and the floorplan held
to the parity pairs in 11 of 11 parts.

4 Not checked
-------------

The DRC deck ran on 101 of the die's 504 windows in each run, and the
markers in rules that stock blocks break too were not judged. Power, drop
and every SRAM path rest on the SRAMs' typical views. The run times the
functional and shift modes only, and no capture cycle.

5 Other runs of the same commit
-------------------------------

CI (``.ci/run``) on another clean clone of commit 3dc2a09 passed 10 of 10
steps in 390 s with an empty home folder, beside the release run, and on a
clean clone of commit 4bbb525, which declares the release and differs from
3dc2a09 in the records only, in 302 s.

6 Second run
------------

The second run built and judged revisions A0, B0 and C0 from a clean clone
of commit 10d04ff, with the C0 layout of trial 10 of run "C0 attempts". The
clone started with no build folder and ran at 8 threads with an empty home
folder; the command took 3,856 s (64 min) of wall time, part of it beside a
CI run of another clone, and exited with status 0.

6.1 Verdicts
~~~~~~~~~~~~

The last lines of the three sign-off runs were::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The three revisions passed the release bars. The record checks passed
against the rows of ``runs/signoff.csv``, C0's then those of the fourth run
of "C0 sign-off". The lock check had nothing to compare in the clone, and
``signoff lock`` passed in the working tree. The own checks ended in ``18
passed, 0 failed``, six for each revision.

6.2 Layouts
~~~~~~~~~~~

The final DEFs of the run have the SHA-256 sums below. A0 and B0 are byte
for byte those of the release 1.0 manifests, and C0 is that of the fourth
run of "C0 sign-off".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  release 1.0, run "third full
                                        sign-off"
B0        0595e71926d0                  release 1.0, run "B0 margins"
C0        f5e854ad1b43                  run "C0 sign-off", fourth run
========  ============================  ==================================

The hand-off folders of the three revisions were read back with 101 checks
each and no failure, and the pin order generated from the three DEFs found
their 2,272 pins identical. The manifests give commit 10d04ff; they list
the working tree as not clean for one untracked file, the run's own log
``release.log`` in the clone's root.

6.3 Figures
~~~~~~~~~~~

The figures of C0 in the run are those of the fourth run of "C0 sign-off",
since the layout is the same, and those of A0 and B0 are those of release
1.0. The own checks gave for C0 a clock insertion of 303.4 ps at SS, a
worst clock transition of 68.9, 49.3 and 46.3 ps at SS, TT and FF, 1,877
SLVT cells of 67,572 (2.78 %), 1,528 hold buffers at 1.20 % of the cell
area, 33 chains flushed with no wrong bit of 14,945, and the floorplan held
to the parity pairs in 11 of 11 parts.

6.4 Not checked
~~~~~~~~~~~~~~~

The DRC deck ran on 101 of the die's 504 windows in each run, and the
markers in rules that stock blocks break too were not judged. Power, drop
and every SRAM path rest on the SRAMs' typical views. The run times the
functional and shift modes only, and no capture cycle.

6.5 Other runs of the same commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI (``.ci/run``) on another clean clone of commit 7d06812, which differs
from 10d04ff in the records and the pin order's header only, passed 10 of
10 steps in 416 s with an empty home folder, and on a clean clone of commit
5153330, which declares the release, in 355 s.

7 First run
-----------

The first run built and judged revisions A0, B0 and C0 from a clean clone
of commit a2a403d, with the first C0 layout. The clone started with no
build folder, ran at 8 threads with an empty home folder, and took 81 min
of wall time, part of it beside a CI run. It built A0 from synthesis to GDS,
the B0 ECO on the routed A0 database, the C0 layout from the A0 floorplan,
the views and hand-off folders of the three revisions, then ran ``signoff
run --release`` on the three levels and the project's own checks on the
three revisions. The command exited with status 2, because that C0
failed the release bars on its placed-cell goal, then open.

7.1 Verdicts
~~~~~~~~~~~~

The last lines of the three sign-off runs were::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   FAIL  goals        6 of 7 items passed, 0 s
           fail placed_cells: 73843 (at most 70000) [open: 73,843 placed cells against 70,000, ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL glt_c0 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

A0 and B0 pass the release bars, as in release 1.0. C0 passes every check
but the goal of at most 70,000 placed cells. That goal stands in
``signoff/pending``, and outside the release bars the same layout ends in
``SIGNOFF OPEN`` (run "C0 sign-off"); the release bars allow no open item,
so it ends in ``SIGNOFF FAIL`` here. C0 is not signed off. Its record check
passed against the ``glt_c0`` rows of ``runs/signoff.csv``. The lock check
had nothing to compare in the clone, and ``signoff lock`` passed in the
working tree. The own checks ended in ``18 passed, 0 failed``, six for
each revision.

7.2 Layouts
~~~~~~~~~~~

The final DEFs of the run have the SHA-256 sums below. A0 and B0 are byte
for byte those of the release 1.0 manifests, and C0 is that of the second
run of "C0 sign-off".

========  ============================  ==================================
Revision  Final DEF (first 12 digits)   Same as
========  ============================  ==================================
A0        f568b6d6f72d                  release 1.0, run "third full
                                        sign-off"
B0        0595e71926d0                  release 1.0, run "B0 margins"
C0        2164f2c92b7b                  run "C0 sign-off", second run
========  ============================  ==================================

The hand-off folders of the three revisions were read back with 101 checks
each and no failure, and the pin order generated from the three DEFs found
their 2,272 pins identical. The manifests give commit a2a403d with a clean
working tree.

7.3 Figures
~~~~~~~~~~~

The figures of C0 in the run are those of run "C0 sign-off" (second run),
since the layout is the same, and those of A0 and B0 are those of release
1.0. The own checks gave for C0 a clock insertion of 304.8 ps at SS, a
worst clock transition of 70.7, 51.9 and 47.2 ps at SS, TT and FF, 1,740
SLVT cells of 73,843 (2.36 %), 4,615 hold buffers at 3.05 % of the cell
area, 33 chains flushed with no wrong bit of 14,945, and the floorplan held
to the parity pairs in 11 of 11 parts.

7.4 Not checked
~~~~~~~~~~~~~~~

The DRC deck ran on 101 of the die's 504 windows in each run, and the
markers in rules that stock blocks break too were not judged (46,775 on
C0). Power, drop and every SRAM path rest on the SRAMs' typical views. The
run times the functional and shift modes only, and no capture cycle.
