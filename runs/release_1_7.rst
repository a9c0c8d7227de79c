Release 1.7
===========

Release 1.7 of glt is revisions A0, B0, C0, D0, D1, E0 and F0 with C0 and
D0 laid out from the netlist at RTL freeze and the register handshake
mended in their routed databases by the core start ECO stage (record
"Core start ECO"), as ``make release`` built and judged them from a clean
clone of commit 3e1a593. The clone started with no build folder and ran
at 8 threads with an empty home folder, and its log was written outside
the clone. It built A0 from synthesis to GDS, the B0 ECO on the routed A0
database, the netlist at RTL freeze and the C0 and D0 layouts from it
with the core start ECO stage on each, D0's spares, D1's patched sources,
their synthesis and the D1 ECO on the routed D0 database, E0's patched
sources, their synthesis at 800 ps and the E0 layout, F0's patched
sources with its own patch, their synthesis at 888.8 ps and F0's layout
on its own floorplan, the views and hand-off folders of the seven
revisions, then ran ``signoff run --release`` on the seven levels, F0
first and E0 second, and the project's own checks on the seven
revisions. A continuous integration run of a later commit shared the
machine for 24 minutes, during F0's sign-off and the first minutes of
E0's, and nothing else ran on it during the command.

The command ran for 187 minutes in one piece and exited with status 0.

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

By the times of their files the layouts, views and hand-off folders of
the seven revisions took 17 minutes, the sign-offs 26 minutes for F0, 21
for E0, 22 for A0, 22 for B0, 20 for C0, 22 for D0 and 28 for D1, and the
own checks 7 minutes.

D0 met its power goal of at most 27.68 mW with 27.554 mW, and every
level passed its goals with no pending row. The lock check had nothing
to compare in the clone, and ``signoff lock`` passed in the working tree.
The own checks ended in ``46 passed, 0 failed``.

2 Layouts
---------

The final DEFs of the run have the SHA-256 sums below, byte for byte
those of run "reset mend sign-off" for A0, B0, E0 and F0 and of run
"core start ECO sign-off" for C0, D0 and D1.

========  ============================
Revision  Final DEF (first 12 digits)
========  ============================
A0        ae05df9417a9
B0        e438191debc7
C0        4e8463af49ab
D0        fc0a8a54fcd5
D1        5278f1589db8
E0        e83bd2aa8c27
F0        53494839a181
========  ============================

The hand-off folders of the seven revisions were read back with 101 checks
each and no failure. The pin order generated from the seven DEFs found the
2,272 pins of A0 to E0 identical and F0's in A0's names, directions,
edges, layers and order. The manifests give commit 3e1a593 with a clean
working tree.

3 Figures
---------

The record check of each level compared every figure with its row in
``runs/signoff.csv`` (written from run "reset mend sign-off" for A0, B0,
E0 and F0 and from run "core start ECO sign-off" for C0, D0 and D1) and
passed. Setup at SS and hold at FF, power on the workload at TT (F0's
with the page buffers' 24 mW) and placed cells are listed below, from
the figures lines of this run; the placed cells are those of the runs
whose DEFs this run repeated.

========  =====  ====  ======  ========
Revision  Setup  Hold  Power   Placed
          (ps)   (ps)  (mW)    cells
========  =====  ====  ======  ========
A0        +30.7  +9.4  27.76   75,553
B0        +31.1  +4.4  27.76   75,553
C0        +12.3  +6.1  27.41   68,390
D0        +16.3  +3.5  27.55   68,608
D1        +16.3  +3.5  27.55   68,608
E0        +26.8  +3.9  30.53   67,959
F0        +19.6  +3.2  47.70   63,604
========  =====  ====  ======  ========

C0 is below A0's 27.54 mW of release 1.0 and D0 within its 27.68 mW goal,
as they were in release 1.5, now with the mended register handshake in
both netlists.

4 Not checked
-------------

The DRC deck ran on a part of each die's windows in each run (80 of F0's
400, 101 of the others' 504), and the markers in rules that stock blocks
break too were not judged. Power, drop and every SRAM path rest on the
SRAMs' typical views. The run times the functional and shift modes only,
and no capture cycle. The reset read test, F0's lockstep and survivor
tests run in ``make tests`` and CI, not in the release. The C0 and D0
layouts were not read as pictures at clock tree or global route in this
run; the pictures of the routed C0 and D0 are those of run "core start
ECO sign-off".
