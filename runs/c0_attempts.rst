C0 attempts
===========

Three C0 layouts were tried, each from a stated cause and judged at
placement and at the clock tree against the estimate of the Escallonia-GLT
Specification, section 15.3, by the cell census (``flow/cell_census.tcl`` on
the placed and clock-tree databases). All three use the parity-paired
floorplan of section 15.2 and the B0 rules, with design repair aiming 7.5 %
under the 80 ps limit and the SRAM clock gates moved about 25 ps earlier at
FF (``flow/clock_lead.tcl``). They differ as listed below.

=========  =============================================  ==================================
Attempt    Change                                         Cause
=========  =============================================  ==================================
1          the plan: macros paired by parity, A0's flow   floorplan distance (section 15.1)
           settings and A0's 6 um pin strips at 30 %
2          placer keeps no repairs, signal wires          the three flow causes of section
           estimated on M3 to M6, repair with buffers     15.1
           alone, scan flip-flops may be sized
3          attempt 2 without the pin strips               strips took 16 of the channel's
                                                          20 um
=========  =============================================  ==================================

Attempt 1 ran at 4 threads to the clock tree, attempt 2 at 4 threads to the
final database, and attempt 3 was ``make c0`` at 8 threads. The committed
flow is attempt 3 with the slew margin that the repair-margin measurement on
attempt 3 then derived (section 5). Attempts 1 to 3 are the committed flow
with the settings of the table taken back and the slew margin at 7.5 %
(``flow/settings_c0.tcl`` and ``flow/floorplan_c0.tcl``). Their placement
pictures are ``c0_attempt1_place.png``, ``c0_attempt2_place.png`` and
``c0_attempt3_place.png`` in this folder.

1 Census against the estimate
-----------------------------

The counts of each attempt are given below, with A0 of release 1.0 and the
estimate beside them.

===========================  ======  ========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                       A0      Estimate  1, placed   1, tree     2, tree     2, final    3, final    C0, final
===========================  ======  ========  ==========  ==========  ==========  ==========  ==========  ==========
placed cells                 74,155  70,950    74,256      81,891      72,124      73,500      73,251      73,843
repair buffers               18,023  14,821    22,509      25,845      15,020      15,023      15,119      15,375
hold buffers                 3,497   3,497     0           3,720       3,342       4,715       4,388       4,615
SRAM input pins, repair      6,398   3,434     6,673       7,620       4,038       4,038       4,094       4,131
skid-buffer data, repair     2,029   1,839     2,997       3,772       2,539       2,542       2,384       2,745
into the staging banks       1,293   1,245     1,983       2,080       1,557       1,557       1,486       1,483
hold buffers at SRAM pins    162     162       0           51          152         229         29          2
register-port pin nets       258     (none)    -           -           -           -           182         185
===========================  ======  ========  ==========  ==========  ==========  ==========  ==========  ==========

Attempt 3 placed 63,535 cells and held 71,702 at the clock tree, and the
final C0 63,590 and 72,256. The register-port row counts the repair
buffers on its pin nets in any group; the register port stays between the
map stores, as in A0.

2 Attempt 1
-----------

At the B0 rules the placer's own repairs and design repair after placement
left 74,256 cells at placement, against A0's 68,416, and the clock tree
took the block to 81,891, 7,736 over A0 at the same stage. Setup repair at
the tree started from a WNS of -259.9 ps (392 endpoints, the worst at
``u_prog.u_stage.g_load_gate[2].u_gate.u_icg/SE``), removed 4,627 buffers
and inserted 7,827, and hold repair inserted 3,720. The SRAM group alone
rose to 7,620. The placer's repairs keep buffers that follow the rough
placement, and at 74 ps they are denser than at A0's 100 ps. The attempt
was left at the clock tree, 10,900 cells over the estimate.

3 Attempt 2
-----------

With the placer keeping none of its repairs, design repair after placement
buffered 7,573 nets (``Found 8620 slew violations``, 10,695 buffers) and
left 63,855 cells with a WNS of -174.3 ps at placement. Setup repair at the
tree started from -202.7 ps (3,185 endpoints, the worst at
``u_prog.u_input_skid.entry[0][527]/D``), removed 256 buffers and inserted
4,446. The clock tree held 72,124 cells and the final database 73,500. Its
route ended with no violation, 0.78 ps of setup and 6.33 ps of hold slack at
the router. The three distance groups fell from 9,720 to 8,137 and the
repair inverters from 9,095 to none, but hold repair added 1,373 more at
global routing. The final database holds 2,902 hold buffers at the input
buffers and 1,448 on scan paths, where the 10 ps uncertainty of the B0 rules
asks 5 ps more than A0.

4 Attempt 3
-----------

Without the pin strips the placer put part of the write path and the read
selects in the channel. Design repair after placement buffered 7,641 nets
(10,375 buffers), the clock tree held 71,702 cells, and setup repair there
started from -205.2 ps (3,349 endpoints, the worst at
``u_read.u_output.entry[1][459]/D``), removed 299 buffers and inserted
4,932. Four of the six SRAM clock gates lead by 15.5 to 33.3 ps; the two of
the program page buffers found no tree net within 80 um that led by 15 ps
under 55 ps of slew and stayed. The SRAM pins took 29 hold buffers. The
route ended with no violation, 544,097 um of wire, 5.06 ps of setup and
2.45 ps of hold slack at the router, the two worst hold ends being scan
inputs of the read staging bank::

   u_read.u_stage.g_quarter[2].bank[363]$_DFF_P_/SI  183.79  186.24  2.45 (MET)
   u_read.u_stage.g_quarter[0].bank[235]$_DFF_P_/SI  186.25  188.78  2.54 (MET)
   u_prog.u_input_skid.entry[0][525]$_DFFE_PP_/D    1089.21 1084.14  5.06 (MET)

5 Final layout
--------------

Attempt 3 was signed off whole (run "C0 sign-off", section 1) and its
repair margins were measured with ``make margins`` on that sign-off. On
pins from 60 ps up sign-off read up to 7.9 % more slew than the router,
which asks for a slew margin of 9.0 % (72.8 ps) where the 7.5 % taken from
B0 kept only 0.15 ps in reserve. Hold between registers was read up to
3.45 ps worse, which the 5 ps hold margin of the flow covers. The flow takes
the 9.0 %, and ``make c0`` at 8 threads then gave 73,843 placed cells, with
repair buffers at 15,375 and hold buffers at 4,615, no router violation,
544,596 um of wire, and 13.6 ps of setup and 3.35 ps of hold slack at the
router. All six SRAM clock gates lead, by 11.0 to 32.3 ps at FF, and the
SRAM pins took two hold buffers. This is the C0 layout of release 1.1.

6 Result
--------

The best figure, attempt 3's 73,251 placed cells, misses the target of
70,000 by 3,251, and the C0 layout with its derived margin holds 73,843.
The attempts show what limits them. The floorplan and the flow causes
together took the repair buffers from 18,023 to about 15,100 to 15,400,
near the 14,821 of the estimate, which kept A0's hold buffers. The B0 rules
then took the hold buffers from 3,497 to 4,388 and 4,615. The input buffers
of both directions take 2,644 to 2,886 of them, because their inputs have a
minimum input delay of 0 ps from the mean clock arrival and every input bit
needs its own hold delay at 10 ps of uncertainty, and the scan paths take
1,294 to 1,537. Neither depends on the floorplan. The target stays open
with its best figure in ``signoff/pending``.

Five other changes were tried at 4 threads and left out. Leading the clock
of the leaf buffers that drive only input-buffer entries by about 15 ps, on
the placement of attempt 2, took their hold buffers from 2,182 to 1,014,
but the entries then launched early into their own loads, whose hold
buffers rose from 75 to 773, and the block gained nothing at the clock tree
(72,348 cells against 72,211). The other four ran on the floorplan of
attempt 3. A hold margin of 2.5 ps in place of 5 ps at the tree changed the
count by 7 cells. Freeing the kit's hold cells (HB1xp67 to HB4xp67) for
hold repair took the tree's hold buffers from 2,847 to 2,077, but hold
repair on the global routes then added 2,798, and the routed block held
74,151 cells with 4,875 hold buffers. Leaving hold repair to the global
routes alone gave 73,902 cells with 4,973 hold buffers. Input port buffers
of HB3xp67 in place of BUFx2, whose own delay pays part of the hold at the
input buffers, gave 72,861 routed cells: the input buffers' hold buffers
fell from 2,886 to 1,942, but those of the scan paths and other registers
rose from 1,473 to 1,860. The last three routed with no violation. None of
the five reaches 70,000, and none was taken into the flow.

7 Not checked
-------------

* Attempts 1 and 2 ran at 4 threads and attempt 3 at 8, so their counts
  also differ by the placer's threading.
* The census groups follow what a buffer drives, not the step that inserted
  it.
* Attempt 1 was not routed, since it missed the estimate by far at the
  clock tree.
