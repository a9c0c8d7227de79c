Release 1.6
===========

Release 1.6 of glt is revisions A0, B0, C0, D0, D1, E0 and F0 of the
mended register handshake (record "Reset mend"), as ``make release`` built
and judged them from a clean clone of commit a52d81c. The clone started
with no build folder and ran at 8 threads with an empty home folder, and
its log was written outside the clone. Nothing else ran on the machine
during the command. It built A0 from synthesis to GDS, the B0 ECO on the
routed A0 database, the C0 layout, the D0 layout with its spares, D1's
patched sources, their synthesis and the D1 ECO on the routed D0 database,
E0's patched sources, their synthesis at 800 ps and the E0 layout, F0's
patched sources with its own patch, their synthesis at 888.8 ps and F0's
layout on its own floorplan, the views and hand-off folders of the seven
revisions, then ran ``signoff run --release`` on the seven levels, F0
first and E0 second, and the project's own checks on the seven revisions.

The command ran for 176 minutes in one piece and exited with status
2, since D0's sign-off failed on its power goal, which the release
bars do not let stand open.

1 Verdicts
----------

The last lines of the seven sign-off runs were::

   SIGNOFF PASS glt_f0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_e0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_c0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL glt_d0 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glt_d1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

By the times of their files the layouts, views and hand-off folders of
the seven revisions took 16 minutes, the sign-offs 22 minutes for F0, 19
for E0, 19 for A0, 24 for B0, 22 for C0, 24 for D0 and 25 for D1, and the
own checks 6 minutes.

D0 failed on its power goal alone::

   fail power_mw: 27.781 (at most 27.68)

which is the miss that run "reset mend sign-off" found on the same layout
and that stands in ``signoff/pending`` (record "Reset mend", section 6).
At the release bars a pending row does not make the verdict open, so
D0's verdict is a failure here where it was open in that run. D1 has no
power goal of its own and passed. The lock check had nothing to compare
in the clone, and ``signoff lock`` passed in the working tree. The own
checks ended in ``46 passed, 0 failed``.

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below, byte for byte those
of run "reset mend sign-off".

========  ============================
Revision  Final DEF (first 12 digits)
========  ============================
A0        ae05df9417a9
B0        e438191debc7
C0        9c0928c6789a
D0        f7f6a95ec753
D1        57dc41b1b99e
E0        e83bd2aa8c27
F0        53494839a181
========  ============================

The hand-off folders of the seven revisions were read back with 101 checks
each and no failure. The pin order generated from the seven DEFs found the
2,272 pins of A0 to E0 identical and F0's in A0's names, directions,
edges, layers and order. The manifests give commit a52d81c with a clean
working tree.

3 Figures
---------

The record check of each level compared every figure with its row of run
"reset mend sign-off" in ``runs/signoff.csv`` and passed, and the figures
below are those of that run to the digits given. Setup at SS and hold at FF, power on the workload at
TT (F0's with the page buffers' 24 mW) and placed cells are listed below.

========  =====  ====  ======  ========
Revision  Setup  Hold  Power   Placed
          (ps)   (ps)  (mW)    cells
========  =====  ====  ======  ========
A0        +30.7  +9.4  27.76   75,553
B0        +31.1  +4.4  27.76   75,553
C0        +14.7  +4.9  27.56   68,119
D0        +9.4   +7.6  27.78   68,926
D1        +9.4   +7.6  27.78   68,926
E0        +26.8  +3.9  30.53   67,959
F0        +19.6  +3.2  47.70   63,604
========  =====  ====  ======  ========

4 Not checked
-------------

The DRC deck ran on a part of each die's windows in each run (80 of F0's
400, 101 of the others' 504), and the markers in rules that stock blocks
break too were not judged. Power, drop and every SRAM path rest on the
SRAMs' typical views. The run times the functional and shift modes only,
and no capture cycle. The reset read test, F0's lockstep and survivor
tests run in ``make tests`` and CI, not in the release.
