C0 sign-off
===========

C0 was signed off whole five times with the committed configuration of its
time, each time with its figures recorded (``signoff run
signoff/glt_c0.toml --record``): first the layout of attempt 3 (run "C0
attempts", final DEF SHA-256 b905c50c5ec5...), then, after the repair
margins were measured on it, the first C0 layout with the derived slew
margin (final DEF SHA-256 2164f2c92b7b...), which release 1.1 was first
declared with. After the second series of run "C0 attempts", its trial 8
(final DEF SHA-256 fbff22f82966...) and then the layout of trial 10
(final DEF SHA-256 f5e854ad1b43...), which release 1.1 was declared with
next, were signed off. After the third series, the C0 layout of trial 15
(final DEF SHA-256 b4b3d65ea78c...), which release 1.1 delivers, was
signed off. Each run took 19 to 25 min.

1 Attempt 3
-----------

The first run ended in::

   OPEN  goals        6 of 7 items passed, 0 s
           fail placed_cells: 73251 (at most 70000) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN glt_c0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the goal of at most 70,000 placed cells, which
``signoff/pending`` lists with its figure. This was also the goal's first
run, and it failed as it should. The layout was rebuilt once more by ``make
c0`` after a comment-only change of ``flow/clock_lead.tcl``, and its
clock-tree database and final DEF came out byte for byte the same.

2 Repair margins
----------------

``make margins MARGIN_LAYOUT=build/glt_c0 MARGIN_SIGNOFF=build/signoff/glt_c0``
compared the router's timing of attempt 3 with that of the first run. Both
sign-off sessions gave sign-off's worst figures (slew 67.399 ps against
67.400 ps at ``clkbuf_leaf_0__015950_/A``, hold +3.382 ps). No pin reached
75 ps on either side, so the slew items are empty, and the hold items are
the two endpoints under 5 ps::

   Hold, FF          2      +1.17  +1.01  0.16    +0.85

By the router's slew, sign-off read up to +1.29 ps (2.0 %) more on the 9
pins from 65 ps up and +4.83 ps (7.9 %) on the 151 pins from 60 ps up. A pin
at the 7.5 % target of 74.0 ps would then read 79.85 ps, 0.15 ps inside the
limit, so the rule of run "B0 margins" (1.2 ps of reserve) derives 9.0 %, a
target of 72.8 ps read as 78.6 ps. Hold between registers was read worse
at sign-off over 14,346 endpoints under 30 ps, by a mean of 0.50 ps, a
spread of 0.48 ps and at most 3.45 ps
(``u_read.u_stage.g_quarter[1].bank[134]/D``), which derives a hold margin
of 5.0 ps, the margin that the stage scripts already take. The C0 settings
now take a slew margin of 9.0 %.

3 First C0 layout
-----------------

The second run, on the C0 layout with the 9.0 % slew margin, ended in::

   OPEN  goals        6 of 7 items passed, 0 s
           fail placed_cells: 73843 (at most 70000) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN glt_c0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Again every check passed but the placed-cell goal. Its worst hold slack at
FF is +0.2 ps, on the path from the port ``scan_in[7]`` to the scan input
of ``u_read.u_stage.g_quarter[1].bank[101]``, where the router read
+4.64 ps. That is 4.43 ps more than sign-off, beyond the 3.45 ps that the
margin measurement found between registers, because a port path also
depends on the register that each side takes for the mean clock arrival
(run "B0 margins", section 2). The worst hold between registers is
+8.2 ps. The worst slew at SS is 71.5 ps, on a clock-tree
buffer's input. The project's own checks passed 6 of 6 on this layout
(``make own-checks-c0``). The ``glt_c0`` rows of ``runs/signoff.csv`` are
those of this run.

4 Trial 10
----------

The run on trial 8 ended in ``SIGNOFF PASS glt_c0: 29 passed``, with
68,486 placed cells, 27.84 mW on the workload, +16.3 ps of setup and
+8.1 ps of hold slack. The run on the C0 layout of trial 10 ended in::

   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glt_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 67,572 placed cells meet the goal of at most 70,000. Its worst setup
slack at SS is +7.6 ps, from ``pg_in_tvalid`` to
``u_prog.u_input_skid.entry[1][54]``, its worst hold slack at FF +6.0 ps,
from ``u_prog.u_mapstore.shadow[26]`` to
``u_prog.u_mapstore.g_copy[6].copy[26]``, and its worst slew at SS 77.0 ps
at ``_063826_/A``. The port registers lie within 20.4 ps of the mean clock
arrival at SS. The project's own checks passed 6 of 6 on this layout
(``make own-checks-c0``), with an insertion delay of 303.4 ps and a clock
transition of at most 68.9 ps at SS, 2.78 % SLVT cells and hold buffers
of 1.20 % of the cell area. ``make margins`` on this run is given in
section 9 of run "C0 attempts". The ``glt_c0`` rows of
``runs/signoff.csv`` were those of this run until the fifth.

5 C0 of release 1.1
-------------------

Trial 13 of the third series was signed off whole without ``--record``
(``SIGNOFF PASS glt_c0: 30 passed``, 68,700 placed cells, 27.34 mW, setup
+14.0 ps, hold +5.2 ps). The fifth run, on the C0 layout of trial 15,
ended in::

   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glt_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 68,390 placed cells meet the goal of at most 70,000. Its worst setup
slack at SS is +12.3 ps, from ``pg_in_tvalid`` to
``u_prog.u_input_skid.entry[0][50]``, its worst hold slack at FF +6.1 ps,
from the port ``scan_in[9]`` to the scan input of
``u_read.u_stage.g_quarter[2].bank[107]``, and its worst slew at SS
77.1 ps at ``_066049_/A``. The port registers lie within 26.9 ps of the
mean clock arrival at SS (at most 44.4 ps). The project's own checks passed 6 of 6 on this
layout (``make own-checks-c0``), with an insertion delay of 306.2 ps and a
clock transition of at most 72.9 ps at SS, 2.43 % SLVT cells and hold
buffers of 1.08 % of the cell area. ``make margins``
on this run is given in section 12 of run "C0 attempts". The ``glt_c0``
rows of ``runs/signoff.csv`` are those of this run.

6 Figures
---------

The figures of the runs are set against those of A0 (run "A0 record
renewal", the released A0) below. Slacks are sign-off's, on its extraction,
with the A0 rules for A0 and the B0 rules for C0.

==================================  ===================  ===================  ===================  ===================  ===================
Figure                              A0                   Attempt 3            First C0             Trial 8              Trial 10
==================================  ===================  ===================  ===================  ===================  ===================
Setup slack, func, SS               +23.5 ps             +5.2 ps              +21.2 ps             +16.3 ps             +7.6 ps
Hold slack, FF                      +8.3 ps (5 ps unc.)  +3.4 ps (10 ps)      +0.2 ps (10 ps)      +8.1 ps (10 ps)      +6.0 ps (10 ps)
Setup slack, shift, SS              +5,074.7 ps          +5,047.2 ps          +5,028.8 ps          +5,070.9 ps          +5,123.4 ps
Worst slew at SS, any pin           81.1 ps (limit 100)  67.4 ps (limit 80)   71.5 ps (limit 80)   77.4 ps (limit 80)   77.0 ps (limit 80)
Mean clk arrival at SS              261.7 ps             262.9 ps             271.4 ps             242.0 ps             261.0 ps
Port registers from the mean, SS    15.9 ps              17.3 ps              22.6 ps              14.3 ps              20.4 ps
Clock pin slew at TT                39.3 ps              42.0 ps              38.6 ps              40.4 ps              42.2 ps
Placed cells                        74,155               73,251               73,843               68,486               67,572
Cell area                           10,807.6 um2         11,967.8 um2         12,079.6 um2         11,386.0 um2         11,248.7 um2
Wire length                         593,644 um           544,097 um           544,596 um           552,095 um           559,193 um
Vias                                724,130              730,278              735,770              722,619              724,134
Power on the workload at TT         27.54 mW             28.17 mW             28.23 mW             27.84 mW             27.48 mW
Static drop, VDD                    0.70 %               0.83 %               0.82 %               0.89 %               0.81 %
DRC, router violations              0, 0                 0, 0                 0, 0                 0, 0                 0, 0
Frozen items against A0             not applicable       4 of 4               4 of 4               4 of 4               4 of 4
==================================  ===================  ===================  ===================  ===================  ===================

The third series is set against A0 and trial 10 below.

==================================  ===================  ===================  ===================  ===================
Figure                              A0                   Trial 10             Trial 13             C0
==================================  ===================  ===================  ===================  ===================
Setup slack, func, SS               +23.5 ps             +7.6 ps              +14.0 ps             +12.3 ps
Hold slack, FF                      +8.3 ps (5 ps unc.)  +6.0 ps (10 ps)      +5.2 ps (10 ps)      +6.1 ps (10 ps)
Setup slack, shift, SS              +5,074.7 ps          +5,123.4 ps          +5,080.3 ps          +5,095.4 ps
Worst slew at SS, any pin           81.1 ps (limit 100)  77.0 ps (limit 80)   69.1 ps (limit 80)   77.1 ps (limit 80)
Mean clk arrival at SS              261.7 ps             261.0 ps             264.8 ps             266.1 ps
Port registers from the mean, SS    15.9 ps              20.4 ps              17.7 ps              26.9 ps
Clock pin slew at TT                39.3 ps              42.2 ps              42.0 ps              42.4 ps
Placed cells                        74,155               67,572               68,700               68,390
Cell area                           10,807.6 um2         11,248.7 um2         11,305.2 um2         11,334.2 um2
Wire length                         593,644 um           559,193 um           553,385 um           553,799 um
Vias                                724,130              724,134              725,461              727,772
Power on the workload at TT         27.54 mW             27.48 mW             27.34 mW             27.41 mW
Static drop, VDD                    0.70 %               0.81 %               0.75 %               0.76 %
DRC, router violations              0, 0                 0, 0                 0, 0                 0, 0
Frozen items against A0             not applicable       4 of 4               4 of 4               4 of 4
==================================  ===================  ===================  ===================  ===================

The power splits as below, on the same workload, in mW.

========================  ======  ==========  ========  =======  ========  ========  ======
Part                      A0      Attempt 3   First C0  Trial 8  Trial 10  Trial 13  C0
========================  ======  ==========  ========  =======  ========  ========  ======
internal                  18.11   18.81       18.82     18.69    18.34     18.26     18.28
switching                 6.12    6.03        6.07      5.82     5.80      5.76      5.80
leakage                   1.31    1.33        1.34      1.33     1.33      1.32      1.33
clock network             3.87    3.88        3.92      3.73     3.60      3.49      3.53
sequential                10.58   10.73       10.69     10.90    10.65     10.64     10.65
combinational             4.48    5.06        5.13      4.72     4.74      4.73      4.75
SRAMs                     8.61    8.49        8.49      8.49     8.49      8.49      8.49
total                     27.54   28.17       28.23     27.84    27.48     27.34     27.41
========================  ======  ==========  ========  =======  ========  ========  ======

7 Power
-------

The first C0 layout took 0.69 mW (2.5 %) more than A0, against the target
of less. Its wire was 8 % shorter and switched less, but its cells were
11.8 % larger in area, and its combinational cells took 0.65 mW more. A
trial layout that repaired with inverters again and left the scan
flip-flops at their swapped size (the settings of attempt 3 otherwise, 8
threads) held 78,551 cells of 11,600 um2 and took 28.13 mW, so the area and
the power came with the B0 rules and not with the buffers-only repair.
Power recovery by ``repair_timing -recover_power 100`` on the global routes
changed no cell in a trial and was not taken further.

Trial 10 took 27.48 mW, 0.06 mW (0.2 %) under A0, and met the target.
Against the first C0 layout its combinational cells took 0.39 mW less, with
4,615 hold buffers down to 1,528 and about 3,200 fewer buffers from setup
repair, and its clock network 0.32 mW less, with 534 clock buffers in place
of 684 and registers lined up for their clock. Its sequential power was 0.07
mW over A0's, from the flip-flops sized to x2 and x3. Per instance,
sign-off's table (``power/instances.tsv``) gave the 616 SDFHx4 flip-flops of
trial 5 0.21 mW more than the same flip-flops took at x1 in A0, which led to
barring SDFHx4 in trial 10.

The C0 layout of release 1.1 (trial 15) takes 27.41 mW, 0.13 mW (0.5 %)
under A0. Against trial 10 its clock network takes 0.07 mW less, and the
other parts are within 0.06 mW of trial 10's; trial 13 took 27.34 mW. The
margin to the target is still small, and it rests on the SRAMs' typical
views like every power figure here.

8 Not checked
-------------

* The power and drop rest on the SRAMs' typical views and are estimates,
  as for A0. The drop is taken with ideal supplies at the M7 pins.
* The DRC deck ran on 101 of the die's 504 windows, and the markers of the
  11 rules that stock blocks break too were not judged.
* The margins were measured in the functional mode only, as for B0.
* Trials 8, 10 and 13 were signed off with the flow of their time, which
  the committed flow no longer builds; their figures stand for the runs
  alone.
