B0 margins
==========

The B0 revision of glt is the routed A0 layout re-signed to the B0 rules
(hold uncertainty 10 ps, data transition limit 80 ps) by the ECO in
``flow/eco_b0.tcl``. The first B0 (run "B0 record and sign-off") repaired slew to 2 % inside the limit and hold to 2 ps beyond
the uncertainty. Sign-off then read a worst transition of 79.5 ps, so only
0.5 ps of the limit was left, and that figure was set by chance rather than
by a derived margin. In this run the router's timing of the first B0 layout
was compared with sign-off's, the two margins of the ECO were derived from
that comparison, and B0 was built and signed off again (run "B0 margins").

1 Measurement
-------------

Both sides timed the first B0 layout (``build/b0_first_layout``). The
router's side is the router's own timer with the constraints as the ECO
applies them (the functional B0 constraints, ``scan_en`` free, slow and fast
corner in one session) and the router's extraction
(``6_final.spef``). Sign-off's side is the sign-off run of that layout
(``build/signoff/b0_first``). Its per-endpoint hold slacks were taken from
its timing folders. Its slews came from an OpenSTA session of one mode and
one corner at a time, on the same netlist with sign-off's extraction and the
mode constraints. That session gave sign-off's worst slew exactly
(79.506 ps at ``_051072_/A``), and its hold slacks within 0.04 ps at FF.

An item is a pin at 75 ps or more at SS, or a hold endpoint under 5 ps at FF,
on either side. The difference is sign-off's figure minus the router's, in
ps, as given in the table below.

==========================  =====  ======  ======  ======  ======
Items                       Count  Max     Mean    Spread  Min
==========================  =====  ======  ======  ======  ======
Slew, SS, 11 nets           34     +3.26   -2.47   2.52    -5.49
Hold, FF                    78     +2.46   +2.08   0.29    +0.27
==========================  =====  ======  ======  ======  ======

The spread is one standard deviation. Sign-off had 7 pins (3 nets) at 75 ps
or more and the router 33 (10 nets). Of the hold items, 77 run from the
NAND-side inputs ``nd_in_data`` into ``u_read.u_input.entry`` and one is a
scan path. Sign-off had 20 endpoints under 5 ps and the router 78.

The shift mode gives the same value for every item as the functional mode.
At TT and FF the worst slew is 52.8 and 48.2 ps (the clock pin of
``u_read.u_mapstore.u_read_gate.u_icg``), and at TT and SS the worst hold
slack is +14.2 and +23.3 ps. SS thus decides slew and FF decides hold, in
both modes.

2 Cause
-------

The slew difference comes from the extraction alone. Slew takes no derate,
and both sides use the SS Liberty. The router's timer on sign-off's SPEF gave
sign-off's slews within +0.22 and -0.23 ps on these pins, and within
+0.23 and -0.84 ps on all 22,987 pins at 50 ps or more. Sign-off extracts
less wire capacitance in total (93.3 pF against 100.5 pF), with more
coupling (48.2 pF against 31.6 pF) and less ground capacitance (45.0 pF
against 68.9 pF). Per net above 0.5 fF the ratio of sign-off's capacitance to
the router's has a mean of 0.91 and a spread of 0.065, and ranges from 0.46
to 1.26. The worst pin, ``_051072_/A``, lies on net ``_010948_``, which the QN
output of scan flip-flop ``u_read.u_output.entry[0][175]`` drives. Sign-off
gives that net 2.605 fF against 2.387 fF (+9 %), and its slew rises from
76.25 to 79.51 ps. Most nets near the limit are lighter at sign-off, hence
the negative mean.

The hold difference has two parts. The port budgets count from a register
near the mean clock arrival, which is chosen at each corner. Sign-off, which
loads one corner in each session, takes
``u_prog.u_input_skid.entry[0][429]`` at FF. The router chooses one register
for both corners, ``u_read.delay1[113]``, behind the clock gate
``u_read.u_delay1_gate``, and at FF its early arrival is 147.2 ps against
149.3 ps. NAND-side data therefore launches about 2 ps earlier at the
router. With sign-off's SPEF the router's timer still read the 77 input
paths +2.10 to +2.34 ps worse than sign-off, and the extraction adds -0.95
to +0.33 ps (mean -0.17 ps) to that. Between registers the extraction is the whole difference.
Over the 16,027 register-to-register endpoints under 30 ps at sign-off it
has a mean of -0.56 ps, a spread of 0.42 ps and a worst of -3.28 ps
(``u_read.u_input.entry[0][62]/SI``, 9.13 ps at sign-off against 12.41 ps),
because sign-off's lighter nets make short paths faster. Derates (0.95 and
1.05) and uncertainties are the same on both sides.

3 Margins
---------

The slew difference follows the capacitance ratio of each net, so it is
taken relative to the pin's slew, as the ECO's slew margin is a percentage.
The worst relative difference grows as more nets are sampled. It is given
below by the router's slew of the pin.

=================  =====  ====  ==============  ==============
Router's slew      Pins   Nets  Worst (ps)      Worst relative
=================  =====  ====  ==============  ==============
75 ps or more      33     10    +3.26           +4.3 %
70 ps or more      153    43    +3.26           +4.3 %
65 ps or more      433    134   +3.65           +5.4 %
60 ps or more      1,561  510   +4.05           +6.3 %
=================  =====  ====  ==============  ==============

The slew margin is 7.5 %, so the ECO repairs every pin to 74.0 ps. A pin at
74.0 ps with the worst ratio seen (+6.3 %) reads 78.7 ps at sign-off, which
keeps a reserve of 1.3 ps. The reserve covers the nets that the ECO itself
adds or rewires, whose difference cannot be measured before they exist, and
a sample tail beyond the 510 nets.

The hold margin must cover the worst case in which sign-off reads less than
the router, which is -3.28 ps between registers. With a reserve of 1.2 ps,
about three times the spread of that difference, the hold margin is 4.5 ps
beyond the uncertainty. The NAND-side input paths read about 2 ps better at
sign-off, so this one margin pads them by about 2 ps more than sign-off
needs.

Ends and pins that already meet a margin are left alone, as before.

4 ECO
-----

The ECO ran with the new margins on the A0 database. The router's timer on
the A0 extraction found 19 pins above 74.0 ps. ``repair_design`` buffered 12
nets and resized 7 drivers to SLVT, and left no pin above the target, so the
slew margin needed no other measure. Hold repair found 70 endpoints under
4.5 ps and inserted 25 buffers and resized 20 cells, from a worst of
+0.92 ps to +4.64 ps before routing.

The first build with these margins moved 62 cells, 6 of them flip-flops.
Hold repair had shifted the neighbours of the cells it enlarged by 0.1 to
0.3 um. At that point the fillers still fill the rows (the repair reports
them 209 sites short), and the lock that keeps cells in place is only set
afterwards. The script now returns every A0 cell to its A0 location
before the fillers' gaps are legalized (48 cells in this build). Only the 19
enlarged cells that no longer fit their place were then moved, by up to
4.0 um (``input25125``). They are 13 NAND-side input buffers, five scan input
buffers and the hold buffer ``hold35914``, and the ``[frozen]`` table of
``signoff/glt_b0.toml`` lists them with that reason.

The ECO's count of changes now adds up added, resized, moved and removed
cells as sign-off's goal does, so a cell both resized and moved counts
twice. The stricter count also includes the fillers and decaps taken out and
put in, and the script stops when that count exceeds the bound of the
Escallonia-GLT Specification, section 14.6. The bound is taken of the 74,155
standard cells that the script finds in A0, without SRAMs and taps. The log
gives::

   eco: cells changed        83 of 2224 allowed, fillers aside
   eco: cells changed        348 of 2224 allowed, fillers and decaps counted

A copy of the script with the bound set to 300 stopped with ``eco: 348
cells, fillers and decaps changed, over the 300 allowed`` and wrote no
database, although the count without fillers (83) lay under that bound.

The B0 stage ran as ``make -o build/glt/6_final.odb -o
build/glt/6_final.spef b0 THREADS=6``. The A0 stamps record 8 threads, so a
plain ``make b0 THREADS=6`` would have started A0 again from the floorplan.
The ECO, routing and GDS took 23 s. Detailed routing rewired 139 nets and
ended with no violation, and the antenna check found none.

5 Results
---------

The changes of both B0 builds are counted below. The first B0 figures come
from its ECO log and sign-off run, with its cells counted again by the new
rules.

==========================================  ======================  ==========
Change                                      B0 record and sign-off  B0 margins
==========================================  ======================  ==========
Cells added                                 11                      37
Cells resized                               1                       27
Cells moved                                 1                       19
Cells removed                               0                       0
Changed, as sign-off's goal counts          13                      83
Fillers and decaps taken out                15                      70
Fillers put in                              56                      195
Changed, fillers and decaps counted         84                      348
Bound                                       2,224                   2,224
Nets rerouted, by the ECO                   24                      139
==========================================  ======================  ==========

The timing figures are given below, in ps. Sign-off's come from its whole
run of each layout, and the router's from the ECO log on the router's own
extraction.

==================================  ==========================  ============================
Figure                              B0 record and sign-off      B0 margins
==================================  ==========================  ============================
Worst slew, sign-off, SS            79.5 (``_051072_/A``)       75.7 (``rebuffer18518/Y``)
Worst slew, router, slow            77.8 (``rebuffer30212/A``)  73.9 (``_051144_/A``)
Pins at 75 ps or more, sign-off     7                           1
Worst hold, sign-off, FF            +4.4                        +5.1
Worst hold, router, fast            +2.1                        +4.5
Endpoints under 5 ps, sign-off, FF  20                          0
Setup WNS, sign-off, SS             +23.5                       +23.3
Setup WNS, router, slow             +24.4                       +24.3
==================================  ==========================  ============================

Both modes give the same worst slew and hold. The worst slew of B0 margins
is on a net that the router put at 73.6 ps, under the target, which the ECO
therefore left alone. Its worst hold is the scan path into
``u_prog.u_stage.page0_high[187]/SI``, which A0 left at +4.8 ps by the
router's timing and which the ECO did not touch either. On the new layout the
comparison of section 1 gave a worst slew difference of +3.65 ps over the
115 pins at 70 ps or more, inside the margin. The 12 hold endpoints that the
router put under 5 ps read +0.29 to +1.58 ps better at sign-off. Sign-off's
frozen check counts 131 rerouted nets where the ECO destroyed the wires of
139, since some nets were routed again as before.

6 Sign-off
----------

Two partial runs came first. ``--only timing,electrical,frozen,goals``
passed every timing check, but failed ``frozen`` on the 19 moved cells,
which the ``[frozen]`` table did not yet list. Its ``goals`` check also
reported errors for the five goals whose figures come from checks left out.
After the table was updated, ``--only frozen,goals,bench,placement`` passed
all four checks, with ``b0_changed_cells`` at 83. The whole run
(``signoff run signoff/glt_b0.toml --record``, folder
``build/signoff/b0_margin``) took 21 min and ended in::

   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glt_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It rewrote the ``glt_b0`` rows of ``runs/signoff.csv``, so ``record`` only
wrote and compared nothing. The cell area rose from 10,808.4 to 10,810.8 um2
and the power from 27.540 to 27.544 mW. The IR drop stayed at 0.70 %, and
the DRC deck and the router found no violation.

The ECO was built here at 6 threads. Built again at 8 threads, the
project's count, after its hold repair had moved into a procedure of the
tool layer with the same command, it gave a byte-identical DEF and the same
list of changed cells.

7 Not checked
-------------

The measurement scripts ran outside the repository, so the figures of
sections 1 to 3 cannot be reproduced from the project. The router has no
typical corner and times the functional mode with ``scan_en`` free, so TT
and the shift mode were compared on sign-off's side only. The OpenSTA
session chose a neighbouring register as port reference at SS and TT, and
its hold slacks on port paths there differ from sign-off's by up to 0.58 ps.
Its slews were not affected, and the hold figures above are sign-off's own.
After routing, the router's worst hold endpoint
(``u_read.u_input.entry[1][367]/D``, +4.49 ps) lies 0.01 ps under the
margin. The extra padding of the NAND-side inputs could be avoided by timing
the router's hold with the fast corner's reference register, which was not
tried.

8 Repeat from the committed script
----------------------------------

The measurement of section 1 is now ``flow/margins.tcl`` with the summary
step ``flow/margins.py``, run by ``make margins``. The router's session loads
the final database and the router's SPEF with the constraints as the ECO
applies them. It first compares the layout's DEF with the copy in the
sign-off folder by SHA-256. Two OpenSTA sessions then load sign-off's
database, its SPEF and Liberty of one corner (SS for slew, FF for hold) and
the mode constraints. Each must give sign-off's worst figure within the
rounding of its report, or the script fails. The summary step joins both
sides by pin and by endpoint, writes the tables of sections 1 and 3 and
derives the margins by the rules of section 3. The slew margin is the
smallest step of 0.5 % that keeps 1.2 ps under the limit for a pin read with
the worst relative difference from 60 ps up. The hold margin is the worst
shortfall between cells plus 1.2 ps, rounded up to 0.5 ps.

The first B0 layout and its sign-off folder still exist, so the true repeat
was run on them. The released B0 (DEF SHA-256 0595e71926d0...) was run with
the sign-off folder of run "release 1.0", whose copy of the DEF has the same
hash. The commands were::

   make margins MARGIN_LAYOUT=build/b0_first_layout MARGIN_SIGNOFF=build/signoff/b0_first \
     MARGIN_OUT=build/margins/b0_first
   make margins MARGIN_SIGNOFF=/var/cache/glt/release/repo/build/signoff/glt_b0 \
     MARGIN_OUT=build/margins/b0_release

Each took about 4 min at 2 threads, one session at a time. The sessions gave
sign-off's figures as follows::

   margins: worst slew SS 79.506 ps at _051072_/A, sign-off's 79.510 ps at _051072_/A
   margins: worst hold FF +4.373 ps at u_read.u_input.entry[0][355]$_DFFE_PP_/D, sign-off's +4.373 ps
   margins: worst slew SS 75.691 ps at rebuffer18518/Y, sign-off's 75.690 ps at rebuffer18518/Y
   margins: worst hold FF +5.128 ps at u_prog.u_stage.page0_high[187]$_DFF_P_/SI, sign-off's +5.128 ps

The differences of the items, sign-off minus router in ps, are given below
for the first B0 layout.

=================  =====  =====  =====  ======  =====
Items              Count  Max    Mean   Spread  Min
=================  =====  =====  =====  ======  =====
Slew, SS, 11 nets  34     +3.26  -2.47  2.52    -5.49
Hold, FF           78     +2.46  +2.08  0.29    +0.27
=================  =====  =====  =====  ======  =====

This repeats the table of section 1 in every figure, and the counts of both
sides (7 and 33 pins, 20 and 78 endpoints) as well. The table of section 3
was also repeated in every row, and so were the hold population between
cells (16,027 endpoints, mean -0.56 ps, spread 0.42 ps, worst -3.28 ps at
``u_read.u_input.entry[0][62]/SI``) and the margins derived from them, 7.5 %
and 4.5 ps. The spread is the standard deviation of the items themselves,
which gives 2.52 ps, and the sample form would give 2.55 ps. The largest slew
difference is 3.255 ps to the dumps' 1 fs, which is printed rounded away from
zero. On the 78 hold items the FF session's slacks equal those of sign-off's
own timing folder, which were compared once by hand.

The same table for the released B0 is given below.

================  =====  =====  =====  ======  =====
Items             Count  Max    Mean   Spread  Min
================  =====  =====  =====  ======  =====
Slew, SS, 1 nets  1      +2.11  +2.11  0.00    +2.11
Hold, FF          12     +1.58  +1.29  0.32    +0.29
================  =====  =====  =====  ======  =====

Only ``rebuffer18518/Y`` is a slew item (73.58 ps at the router, 75.69 ps at
sign-off), and the hold items are the 12 endpoints named in section 5, 11 of
them fed from ports. By the router's slew the worst differences are +2.11 ps
(2.9 %) from 70 ps, +3.65 ps (5.4 %) from 65 ps and +4.05 ps (6.3 %) from
60 ps, over 106, 386 and 1,525 pins. The hold population has 16,032
endpoints with the same mean, spread and worst as the first layout, so the
derived margins are again 7.5 % and 4.5 ps. Section 5 gives 115 pins at 70 ps
or more with a worst of +3.65 ps. That count takes pins at 70 ps on either
side, and the dumps of this run give the same 115 pins and +3.65 ps when
counted so.

The script was seen to fail on bad inputs. The default sign-off folder
``build/signoff/glt_b0`` still holds the run of the first B0 layout, and a
missing SPEF was given for the other run::

   FAIL margins: build/glt_b0/6_final.def (sha256 0595e71926d0) is not the layout of build/signoff/glt_b0 (sha256 22e50823373a)
   FAIL margins: no file build/glt_b0/6_final_router.spef

A dump line with a slack that cannot be read, and a missing dump, also
failed the summary step.

Not checked: the router's SPEF is only required to exist and is not tied to
the database by hash, and the router's session reports one unannotated
driver (``_086790_/L``) without judging the count. The router's slew of a
pin is its largest over both corners, taken to be the slow corner's. Only
the functional mode was run, as in section 1, and the shift mode, TT and the
run "B0 margins" folder ``build/signoff/b0_margin`` were not measured
again.
