C0 attempts
===========

Three C0 layouts were tried first, each from a stated cause and judged at
placement and at the clock tree against the estimate of the Escallonia-GLT
Specification, section 15.3, by the cell census (``flow/cell_census.tcl`` on
the placed and clock-tree databases). All three use the parity-paired
floorplan of section 15.2 and the B0 rules, with design repair aiming 7.5 %
under the 80 ps limit and the SRAM clock gates moved about 25 ps earlier at
FF (``flow/clock_lead.tcl``). They differ as listed below. Sections 1 to 6
give this first series, which missed the target of 70,000 placed cells.
A second series on the same floorplan (sections 7 to 10) traced the hold
and setup buffers that the first left to their causes, and its last trial
was the C0 layout first signed off. A third series (sections 11 and 12)
led the two SRAM clock gates that the second left balanced and tried the
slew margin that the second derived, and its last trial is the C0 layout
of release 1.1.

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
final database, and attempt 3 was ``make c0`` at 8 threads. The flow of the
first C0 layout (section 5) was attempt 3 with the slew margin that the
repair-margin measurement on attempt 3 then derived. Attempts 1 to 3 are
that flow with the settings of the table taken back and the slew margin at
7.5 % (``flow/settings_c0.tcl`` and ``flow/floorplan_c0.tcl``). Their placement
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

5 First C0 layout
-----------------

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
SRAM pins took two hold buffers. This was the C0 layout of release 1.1 as
first declared (commit 8791a69), which the layout of section 9 replaces.

6 Result of the first series
----------------------------

The best figure, attempt 3's 73,251 placed cells, missed the target of
70,000 by 3,251, and the layout with its derived margin held 73,843.
The attempts show what limited them. The floorplan and the flow causes
together took the repair buffers from 18,023 to about 15,100 to 15,400,
near the 14,821 of the estimate, which kept A0's hold buffers. The B0 rules
then took the hold buffers from 3,497 to 4,388 and 4,615. The input buffers
of both directions take 2,644 to 2,886 of them, because their inputs have a
minimum input delay of 0 ps from the mean clock arrival and every input bit
needs its own hold delay at 10 ps of uncertainty, and the scan paths take
1,294 to 1,537. Neither depends on the floorplan. The target then stayed
open with its best figure in ``signoff/pending``.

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

7 Causes left by the first series
---------------------------------

The first C0 layout and probes of its flow were read for the causes of the
cells that the first series left. Each probe ran the committed flow of its
time in a scratch folder at 8 threads.

* Hold padding. On the global routes hold repair pads not only the ends
  that miss its margin but every end within about 12 ps of it. On a probe
  of the global routes of trial 2 below it inserted 1,710 hold buffers
  where it found 40 ends with hold violations, and traced to the ends that
  they reach, 1,243 of them serve ends whose slack before repair was 10 to
  24 ps.
* Scan links across clock leaves. Of the first layout's 13,732 shift links
  between flip-flops, the 7,308 within one leaf of the clock tree took no
  hold buffer, and 1,361 of the 6,424 across leaves took 1,522. A link in
  one leaf shares its whole clock path, so the early and late derates
  cancel; across leaves they stay on the branches that the two do not
  share. The chains were stitched by location before the tree existed.
* Input ports. The registers behind the input ports are clocked after the
  mean clock arrival, from which the ports' minimum input delay of 0 ps
  counts: by 22 and 29 ps at FF on the two paths read. With 10 ps of
  uncertainty each input bit then took two or three BUFx2 of about 12 ps
  at FF, 2,644 hold buffers at the skid-buffer entries of the first layout.
  The kit's hold cells give more delay in one cell (HB4xp67 about 40 ps at
  FF for 0.10 um2), but freed for hold repair as a whole they were taken as
  buffers elsewhere too (section 6).
* Setup repair at the tree. From a worst slack of -180 to -300 ps after
  placement, setup repair at the tree inserted 4,900 to 5,900 buffers, and
  the global routes kept them.
* Synthesis buffers. 601 buffers of the netlist stayed in C0, since its
  placer leaves the netlist alone, where A0's timing-driven placement drops
  them.
* Port paths at sign-off. Sign-off takes as the ports' reference the
  register nearest its own mean clock arrival, and on trial 4 below read a
  port path's hold 6.2 ps worse than the router did after detailed
  routing (-0.34 ps from ``scan_in[12]`` to
  ``u_read.u_stage.g_quarter[1].bank[237]/SI``), against at most 3.45 ps
  between registers.

8 Trials
--------

Each trial ran ``make c0`` at 8 threads on the floorplan of attempt 3 in a
scratch folder, with the flow of its time; the scripts of commit 10d04ff
differ from the last trial's only in comments and messages, and build its
final DEF. Each change builds on the trial named. The placed
cells are those of the final DEF without the SRAMs, which is sign-off's
``placed_cells``. The router columns give setup and hold slack after
detailed routing. Sign-off ran ``--only power,slack,electrical`` on the
final DEFs of the trials named; all passed electrical, and trial 8 was also
signed off whole.

=====  ===========================================  ======  =============  ============  ====================
Trial  Change                                       Placed  Hold buffers   Router (ps)   Sign-off (mW, ps)
                                                    cells   repair + port  setup, hold   power, setup, hold
=====  ===========================================  ======  =============  ============  ====================
1      section 5's flow, scan chains reordered      72,690  3,756 + 0      +9.9, +9.3    not run
       leaf by leaf on the built tree
2      1: a hold cell behind each input port that   72,050  1,874 + 1,030  +17.3, +8.9   not run
       misses hold, aimed 5 ps past the margin
3      2: hold repair pads no end that meets the    70,442  208 + 1,030    +12.6, +3.5   28.05, +18.0, +0.47
       margin, 8 ps margin on the global routes
4      3: 10 ps on the global routes, no hold cell  70,475  239 + 1,027    +14.7, +5.8   28.15, +25.3, -0.34 (hold fails)
       that leaves under 150 ps of setup slack
5      4: the router's power weighting              70,792  255 + 1,047    +14.9, +7.4   27.89, +21.3, +3.49
6      4: synthesis buffers out, port hold cells    70,457  298 + 1,079    +10.1, +7.8   not run
       aimed 15 ps past the margin, port hold
       timed 3 ps harder
7      6: setup repair at the tree does not         68,047  327 + 1,079    +9.7, +8.4    27.90, +12.4, +6.34
       rebuffer
8      7: the router's power weighting              68,486  362 + 1,044    +11.9, +7.0   27.84, +16.3, +8.13
9      8: clock leaves of 32 sinks within 50 um     67,862  499 + 1,042    +12.2, +2.1   27.66, +20.3, +4.59
10     9: SDFHx4 barred                             67,572  456 + 1,072    +12.6, +6.8   27.48, +7.6, +6.01
=====  ===========================================  ======  =============  ============  ====================

Trial 10 is the C0 layout (section 9). Trial 8 was signed off whole with
``--record`` (``SIGNOFF PASS glt_c0: 29 passed``, 68,486 placed cells,
27.84 mW) before the tree and flip-flop changes of trials 9 and 10 took
its power under A0's. The scan reorder took the links within one leaf from
7,308 to 11,757 on trial 1 and from 7,868 to 12,011 on trial 10, and
setup repair at the tree inserted 2,437 buffers on trial 7 where it had
inserted 5,925 on trial 6. The power weighting took the clock wire from
21,385 to 18,296 um on trial 5 and the leaves of 32 sinks from 665 clock
buffers and 18,329 um to 530 and 17,477 um on trial 9.

The changes below were tried and left out.

=========================================================  ======  ==============================================
Change                                                     Placed  Result
                                                           cells
=========================================================  ======  ==============================================
4: each driver that misses the slew target sized to the    70,085  2,294 fewer slew buffers at placement, but
smallest cell of its function that meets it, ahead of              setup repair added about 1,500 more; router
design repair (a script, not kept)                                 hold +3.2 ps
8: the same sizing                                         68,527  27.95 mW, 0.11 mW more than trial 8
4: the clock inverters CKINVDC barred from repair          71,023  router setup +1.2 ps
5: the router's option that gives slack for area           70,839  no change, router setup +18.2 ps
5: SDFHx4 barred, port hold timed 6 ps harder              72,744  hold repair added 1,480 buffers on the
                                                                   global routes
5: the driver sizing, port hold timed 3 ps harder          71,476  hold repair added 1,100 buffers on the
                                                                   global routes
6: scan_en tree fanout 40, setup margin -8 ps at the tree  70,507  scan_en tree of 354 buffers, 182 more repair
                                                                   buffers, no fewer setup buffers
8: SDFHx4 barred                                           68,493  27.69 mW, but setup -1.2 ps at SS (fails)
8: twice the power weighting                               68,575  router setup +2.1 ps, clock wire 18,265 um
8: clock leaves of 40 within 60 um, of 48 within 70 um     68,071  27.76 and 27.70 mW; sign-off's clocks check
                                                           68,007  passed on both
=========================================================  ======  ==============================================

9 The layout of trial 10
------------------------

Trial 10 was the flow of commit 10d04ff. ``make c0`` at 8 threads gave the
final DEF f5e854ad1b43..., the same byte for byte again after the scripts'
comments were finished, and run "C0 sign-off" (section 4 of its record)
signed it off whole: ``SIGNOFF PASS glt_c0: 29 passed``. The second run of
"release 1.1" released it. Its placement is ``c0_trial10_place.png`` in
this folder. The census of its placed, clock-tree and final databases is
set against the estimate and the first series below.

===========================  ======  ========  ==========  ==========  ==========  ==========
Figure                       A0      Estimate  Attempt 3,  Trial 10,   Trial 10,   Trial 10,
                                               final       placed      tree        final
===========================  ======  ========  ==========  ==========  ==========  ==========
placed cells                 74,155  70,950    73,251      63,033      67,145      67,572
repair buffers               18,023  14,821    15,119      10,474      12,705      12,754
hold buffers                 3,497   3,497     4,388       0           1,150       1,528
SRAM input pins, repair      6,398   3,434     4,094       2,869       3,230       3,247
skid-buffer data, repair     2,029   1,839     2,384       1,021       1,337       1,355
into the staging banks       1,293   1,245     1,486       1,026       1,300       1,300
hold buffers at SRAM pins    162     162       29          0           1           21
register-port pin nets       258     (none)    182         145         187         187
===========================  ======  ========  ==========  ==========  ==========  ==========

The final hold buffers are 456 from hold repair and 1,072 hold cells
behind the input ports; 1,243 of them reach skid-buffer entries, 132 scan
inputs only and 132 other registers and ports. The scan reorder moved
11,197 scan inputs and took the links within one leaf from 7,868 to 12,011.
Four of the six SRAM clock gates led by 24.4 to 27.4 ps at FF, and the two
of the program page buffers found no tree net within 80 um that led by
15 ps under 55 ps of slew and stayed. The router ended detailed routing
with no violation, +12.55 ps of setup and +6.83 ps of hold slack.

Sign-off's worst paths were::

   setup, func, SS  +7.579 ps  pg_in_tvalid to u_prog.u_input_skid.entry[1][54]$_DFFE_PP_/D
   hold, func, FF   +6.013 ps  u_prog.u_mapstore.shadow[26]$_DFF_P_/QN to
                               u_prog.u_mapstore.g_copy[6].copy[26]$_DFF_P_/D
   slew, SS         77.03 ps   _063826_/A (at most 80 ps)

The worst setup path is the valid input's fan-out to the entries of the
program input buffer, which setup repair at the tree no longer rebuffers;
the global routes met it.

``make margins`` compared the router's timing of this layout with the
sign-off run. On pins from 60 ps up sign-off read at most 3.3 % more slew
than the router, which derives a slew margin of 5.0 %; trial 10 kept the
9.0 % measured on the first C0 layout. Between cells sign-off read hold at most
4.10 ps worse, at an SRAM write pin, which derives 5.5 ps beyond the
uncertainty at the router's extraction; the flow's 10 ps on the global
routes covers that and the up to 4.5 ps that detailed routing took.

10 Result of the second series
------------------------------

Trial 10 met the target of at most 70,000 placed cells with 67,572 and took
27.48 mW on the workload against A0's 27.54 mW, with every other check of
sign-off passed at the B0 rules. The floorplan and the flow causes of the
first series took the repair buffers from 18,023 to about 15,100; the
second series took the hold buffers from 4,615 to 1,528 and the setup
buffers of the tree from about 5,000 to about 2,000, and its clock and
flip-flop settings took the power 0.36 mW under trial 8. The power target
was met by 0.06 mW, and sign-off's worst setup slack was +7.6 ps.

11 Third series
---------------

Trial 10 left two items. The clock gates of the two program page buffers
found no tree net within 80 um that led them by 15 ps under 55 ps of clock
slew (section 9), so hold repair padded 21 of their SRAM inputs. A probe of
trial 10's tree with a reach of 250 um found every net that would lead them
by 15 ps 72 to 137 um away, and with the wire to the gate its slew rose to
54 to 98 ps at SS, under the cap only once, at 100 um. A clock buffer of
the gate's own, set beside such a tree buffer, keeps the long wire off the
tree net, whose slew then changes by the new buffer's input alone. And the
slew margin of 5.0 % that trial 10 derived (section 9) had not been tried.

Each trial ran ``make c0`` at 8 threads in a scratch folder with the flow
of its time, on the floorplan of the C0 layout, and sign-off ran ``--only
power,slack,electrical`` on its final DEF. The hold buffers are those of
the census, from hold repair and behind the input ports, and those at SRAM
pins a part of them. Each change builds on the trial named. The slew
margin is the only change that reaches placement, so trial 12 keeps the
placement of trial 10 (``c0_trial10_place.png``), and trials 11 and 13 to
15 share that of the C0 layout (``c0_final_place.png``).

=====  ==========================================  ======  =============  ======  ============  ====================
Trial  Change                                      Placed  Hold buffers   At      Router (ps)   Sign-off (mW, ps)
                                                   cells   repair + port  SRAM    setup, hold   power, setup, hold
                                                                          pins
=====  ==========================================  ======  =============  ======  ============  ====================
11     10: design repair 5.0 % under the slew      68,179  295 + 1,057    107     +22.6, +4.0   27.40, +28.6, +2.3
       limit
12     10: a gate with no tree net within 80 um    68,262  507 + 1,058    0       +10.9, +5.9   27.53, +7.8, +8.4
       takes a BUFx12f beside a tree buffer
       within 160 um, whose net's slew may rise
       by 2 ps at most
13     11 and 12                                   68,700  265 + 1,059    83      +3.4, +5.5    27.34, +14.0, +5.2
14     13: a direct lead under 60 % of the aim     68,650  512 + 1,059    187     +10.6, +5.2   not run
       counts as none, and a new buffer joins
       the candidates of the next gates
15     14: the tree net's slew may reach the       68,390  372 + 1,055    0       +8.7, +4.9    27.41, +12.3, +6.1
       worst clock slew of the built tree, in
       place of the 2 ps rise
=====  ==========================================  ======  =============  ======  ============  ====================

In trial 11 design repair inserted 216 fewer slew buffers than in trial 10,
and setup repair on the global routes 1,018 more, and sign-off read the
worst slew at 71.9 ps. Trial 12 led both program page-buffer gates, by 28.9
and 28.5 ps, and no hold buffer stood at an SRAM pin. Trial 13 moved the
placement with the margin of trial 11: there one program gate led through
its own buffer (27.5 ps), the second found none, since each candidate
raised its tree net's slew by 2.0 ps or more or left 56.5 ps on the new
wire, and the two read page-buffer gates took direct leads of 11.2 and 9.7
ps, so 83 hold buffers stood at their SRAM pins. Trial 13 was also signed
off whole with the lead buffer's committed name, and passed (``SIGNOFF PASS
glt_c0: 30 passed``, 27.34 mW). In trial 14 the second program gate shared
the first's buffer (20.0 ps), but the read gates, now without a direct
lead, found no buffered one: each candidate raised its tree net's slew by
2.1 to 2.5 ps, on nets at 37 to 62 ps. Held to the tree's worst clock slew
of 71.6 ps in place of the 2 ps, trial 15 led all six gates by 16.7 to 41.6
ps through three buffers of their own. Trial 15 is the C0 layout.

12 The C0 layout
----------------

Trial 15 is the committed flow (commit 501b695). ``make c0`` at 8 threads
gave the final DEF b4b3d65ea78c..., the same byte for byte as the scratch
trial, and the fifth run of "C0 sign-off" signed it off whole. Its
placement is ``c0_final_place.png`` in this folder, and that of trial 10
is ``c0_trial10_place.png``. The census of its placed, clock-tree and
final databases is set against the estimate and trial 10 below.

===========================  ======  ========  ==========  ==========  ==========  ==========
Figure                       A0      Estimate  Trial 10,   C0, placed  C0, tree    C0, final
                                               final
===========================  ======  ========  ==========  ==========  ==========  ==========
placed cells                 74,155  70,950    67,572      62,916      68,016      68,390
repair buffers               18,023  14,821    12,754      10,357      13,658      13,696
hold buffers                 3,497   3,497     1,528       0           1,091       1,427
SRAM input pins, repair      6,398   3,434     3,247       2,883       3,544       3,560
skid-buffer data, repair     2,029   1,839     1,355       1,046       1,714       1,733
into the staging banks       1,293   1,245     1,300       1,035       1,377       1,377
hold buffers at SRAM pins    162     162       21          0           0           0
register-port pin nets       258     (none)    187         155         197         197
===========================  ======  ========  ==========  ==========  ==========  ==========

The clock lead of the C0 layout, at FF::

   u_prog.u_mapstore  on clkbuf_2_1__f_clk (49.6 um)                  lead 41.6 ps, clock slew 46.8 ps
   u_prog.u_pgbuf     slot 0 through clkbuf_lead_0 on clkbuf_2_0__f_clk  lead 27.5 ps, clock slew 16.3 ps
   u_prog.u_pgbuf     slot 1 on clkbuf_lead_0 (45.8 um)               lead 20.0 ps, clock slew 24.4 ps
   u_read.u_mapstore  on clkbuf_leaf_2_clk (27.1 um)                  lead 33.9 ps, clock slew 40.4 ps
   u_read.u_pgbuf     slot 0 through clkbuf_lead_1 on clkbuf_2_2__f_clk  lead 20.8 ps, clock slew 40.7 ps
   u_read.u_pgbuf     slot 1 through clkbuf_lead_2 on clkbuf_2_2__f_clk  lead 16.7 ps, clock slew 48.8 ps

The scan reorder moved 11,248 scan inputs and took the links within one
leaf from 7,840 to 12,015, and 1,055 input ports took a hold cell. The
router ended detailed routing with no violation, +8.65 ps of setup and
+4.92 ps of hold slack. Sign-off's worst paths were::

   setup, func, SS  +12.301 ps  pg_in_tvalid to u_prog.u_input_skid.entry[0][50]$_DFFE_PP_/D
   hold, func, FF   +6.065 ps   scan_in[9] to u_read.u_stage.g_quarter[2].bank[107]$_DFF_P_/SI
   slew, SS         77.06 ps    _066049_/A (at most 80 ps)

The worst setup path is again the valid input's fan-out into the program
input buffer. The worst hold path is a port path, and sign-off's worst hold
lies 1.1 ps above the router's.

``make margins MARGIN_LAYOUT=build/glt_c0 MARGIN_SIGNOFF=build/signoff/glt_c0``
compared the router's timing of this layout with the sign-off run. On pins
from 60 ps up sign-off read at most 2.5 % more slew than the router, which
derives a slew margin of 4.0 %; the flow's 5.0 % keeps 2.1 ps of the limit
at the derived worst. On the 18 pins that the router read at 75 ps or more
sign-off read 0.22 to 0.88 ps less. Between cells sign-off read hold at
most 2.64 ps worse (``u_prog.u_seq.stage2_phase[0]/SI``), over 14,168
endpoints under 30 ps, which derives 4.0 ps beyond the uncertainty at the
router's extraction; the flow's 10 ps on the global routes covers that.

13 Result
---------

C0 meets the target of at most 70,000 placed cells with 68,390 and takes
27.41 mW on the workload against A0's 27.54 mW, with every other check of
sign-off passed at the B0 rules, no hold buffer at an SRAM pin and all six
SRAM clock gates leading. Against trial 10 it holds 818 cells more, 942
more repair buffers from the smaller slew margin against 101 fewer hold
buffers, and takes 0.07 mW less, with +12.3 ps of setup slack in place of
+7.6 ps. The power target is met by 0.13 mW.

14 Not checked
--------------

* Attempts 1 and 2 ran at 4 threads and attempt 3 at 8, so their counts
  also differ by the placer's threading.
* The census groups follow what a buffer drives, not the step that inserted
  it.
* Attempt 1 was not routed, since it missed the estimate by far at the
  clock tree.
* The trials of the second series each ran once. A small change moves the
  whole placement, so counts within a few hundred cells of each other, as
  of trials 4 and 6, do not rank their changes.
* Power was measured on trials 3 to 5, 7 to 13 and 15 and on four of the
  left-out changes by sign-off's power check alone; only trials 8, 10, 13
  and 15 were signed off whole. The driver sizing script is not in the
  repository, and the scripts of trials 11 to 14 are in it only as far as
  trial 15 keeps them.
* The trials of the third series each ran once too. Trials 11 and 13 move
  the placement with the slew margin, and trials 12 and 14 change only what
  follows the clock tree, so their power and slack differ from trial 10's by
  about as much as a small change of placement moves them.
