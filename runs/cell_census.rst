Cell census
===========

The signed-off A0 layout of glt holds 74,155 placed cells, against the
52,000 that the specification estimates in section 14.3 and the 50,294
standard cells of the synthesized netlist. ``flow/cell_census.tcl`` counts
the cells of a final database by origin and sorts the buffers that repair
added by the nets that they drive. It ran in the router (``run_layout`` of
``tools/tools.mk``, 2 threads, about 2 s each) on two databases:

* ``build/glt/6_final.odb``, the A0 layout of the run "third full
  sign-off", checked against ``build/signoff/a0_third/report.json``;
* ``build/b0_first_layout/6_final.odb``, the first B0 layout of the run
  "B0 record and sign-off", checked against
  ``build/signoff/b0_first/report.json``.

The command for one revision was::

   CENSUS_DESIGN=build/glt/6_final.odb CENSUS_SIGNOFF=build/signoff/a0_third \
   CENSUS_OUT=<folder> <router> flow/cell_census.tcl

``make cell-census`` runs the same on ``build/glt``, and ``make cell-census
REVISION=b0`` on ``build/glt_b0`` with ``build/signoff/glt_b0``. Other
folders are given as ``REVISION_LAYOUT`` and ``REVISION_SIGNOFF``. The
script prints the tables below and writes the group of every instance to
``cells.tsv`` in ``CENSUS_OUT``.

1 Method
--------

Every instance falls in exactly one kind, by the rules below. Taps, fillers,
decaps and SRAMs are counted apart, because sign-off's ``placed_cells``
leaves them out.

==================================  ==============================================================
Kind                                Rule
==================================  ==============================================================
flip-flops                          master ``SDF*`` or ``DFF*``
synthesized logic                   name ``_N_``, as synthesis numbers its cells
logic rebuilt by setup repair       name ``remapN``
clock gates                         master ``ICG*``, instantiated in the RTL
clock-tree buffers                  name ``clkbuf_*`` or ``clkload_*``
port buffers                        name ``inputN`` or ``outputN``
scan_en tree and scan_out drivers   names of ``flow/scan_stitch.tcl``
repair buffers                      name ``rebufferN``, ``load_slewN``, ``splitN``, ``wireN``
                                    or ``max_lengthN``
hold buffers                        name ``holdN``
==================================  ==============================================================

An instance that matches no rule fails the census, and so does a total that
differs from sign-off's ``placed_cells``. The repair buffers are then
grouped by what their output reaches when it is traced forward through any
cell to flip-flop pins, SRAM pins and output ports. A tree is a net as
synthesis left it, from its driver through the repair buffers to the first
cell that repair did not add. The groups are tried in the order below, and a
buffer takes the first that matches.

=================================  ================================================================
Group                              The buffer reaches
=================================  ================================================================
scan_en tree                       a scan-enable pin
SRAM input pins                    an SRAM input pin
staging to lanes                   a lane result register, and the tree's fan-in holds a program
                                   staging register, a quarter select or the read lane input
                                   (delay register 3)
active-map copies to lanes         a lane result register, with the active copies in the fan-in
skid-buffer enables and selects    a skid-buffer entry, and the tree reaches 64 or more entries
skid-buffer data                   a skid-buffer entry
into the staging banks             a staging register
shadow to active copies            an active copy register
scan inputs only                   scan inputs and nothing else
other                              anything else
=================================  ================================================================

A data bit reaches two or three entries of its skid buffer, and an enable
or select reaches a whole entry of 529 bits, so the limit of 64 lies well
between them. Hold buffers are grouped alike by what they reach. For each
repair group the census also gives the number of trees, the median count of
distinct sink cells of a tree and the median span, which is the longest
Manhattan distance from the tree's driver to one of its sinks.

2 Results
---------

The kinds of both layouts are listed below. Both totals equal sign-off's
``placed_cells``.

==================================  ========  ========
Kind                                A0        B0
==================================  ========  ========
flip-flops                          13,765    13,765
synthesized logic                   35,061    35,061
logic rebuilt by setup repair       349       349
clock gates                         26        26
clock-tree buffers                  721       721
port buffers                        2,217     2,217
scan_en tree and scan_out drivers   496       496
repair buffers                      18,023    18,027
hold buffers                        3,497     3,504
placed cells                        74,155    74,166
==================================  ========  ========

Of the 36,503 logic cells of the synthesized netlist, 35,061 remain. The
router removed the other 1,442, which were all 634 synthesized buffers, 512
inverters and 296 gates, and added the 349 rebuilt cells. The 35,061
include 9,834 inverters, 7,668 of them on the QN outputs of flip-flops. Outside the placed count, A0 holds 10 SRAMs, 5,967 taps and
row ends, 40,568 fillers and 76,270 decaps (B0 40,621 and 76,258).

The repair buffers are grouped below by the nets that they drive. Nets,
sinks and span are those of A0.

=================================  ======  ======  =====  ===========  ======
Group                              A0      Nets    Sinks  Span (um)    B0
=================================  ======  ======  =====  ===========  ======
SRAM input pins                    6,398   1,897   2      78.1         6,398
skid-buffer data                   2,029   1,227   3      37.2         2,029
into the staging banks             1,293   753     4      37.4         1,293
skid-buffer enables and selects    1,935   68      65     58.2         1,936
staging to lanes                   1,987   1,442   6      8.1          1,987
active-map copies to lanes         1,170   1,034   16     23.2         1,172
shadow to active copies            453     178     8      63.8         453
scan_en tree                       1,240   103     28     8.0          1,240
scan inputs only                   302     272     3      28.2         302
other                              1,216   618     3      19.8         1,217
total                              18,023                              18,027
=================================  ======  ======  =====  ===========  ======

The hold buffers are grouped below by what they reach.

=================================  ======  ======
Group                              A0      B0
=================================  ======  ======
skid-buffer entries                2,767   2,774
scan inputs only                   564     564
SRAM input pins                    162     162
other registers and ports          4       4
=================================  ======  ======

B0 differs from A0 in the 11 cells that its ECO added. The 7 hold buffers
lie before entries of the NAND-side input buffer, and the 4 slew buffers on
the QN nets of scan flip-flops fall in the groups of those nets' functional
loads (one enable, two map copies, one other).

3 Causes
--------

The block grew by 23,861 cells from synthesis to the final layout: 18,023
repair buffers, 3,497 hold buffers, 2,217 port buffers, 721 clock-tree
buffers, 496 cells of the scan stitch and 349 rebuilt cells, less the 1,442
synthesized cells that the router removed.

Three groups, 9,720 buffers or 54 % of repair, come from distance in the
floorplan and not from the logic. Their nets have a median of two to four
sinks and a median span of 37 to 78 um, so their count follows from wire
length and not from load. Each page-buffer macro carries its 264 input and
256 output pins on one 46.8 um edge that faces the cluster's channel, while
the rows that feed or take these pins are about as wide as their half of
the die.

* SRAM input pins (6,398): the program write data run from the input buffer
  at the north edge through the parity swap to PB0 to PB3 (2,935), the read
  write data from the read staging bank below the read cluster through the
  write select (2,883), the map-store write data (373) and the addresses and
  enables (207).
* Skid-buffer data (2,029): the read direction's page-buffer read data to
  the ``pg_out`` buffer at the north edge (1,541), the program lane results
  to the ``nd_out`` buffer (228) and the port data into both input buffers
  (260).
* Into the staging banks (1,293): the program page-buffer read data and
  their slot select into the program staging bank (856), and the read lane
  results into the read staging bank (433).

A floorplan that puts the staging banks and the buffer rows beside the
macro channels, or a register stage in each channel beside the macro pins,
would shorten these nets to a few micrometres and recover most of these
buffers (estimate, not run). The register stage adds a cycle on the
page-buffer side of the path. Another 179 buffers of the group other lie
on the register-port inputs, with a median span of 166 um. Their pins are
on the west edge, while the placer put the register port's registers at the
middle of the die, between the two map stores. A placement region at the west edge, where section 13.2 of
the specification puts the register port, would recover them. This recovery
is later work, and the frozen A0 layout stays as it is.

The remaining repair buffers follow from the logic. Every enable or select
of a skid buffer drives one multiplexer per bit of a 529-bit entry (1,587
bits for the three-entry ``pg_out`` buffer), which takes 1,935 buffers in
68 trees. Of these, 1,119 serve the ``pg_out`` buffer, 291 the ``nd_out``
buffer, 269 the NAND-side input buffer and 235 the page-side input buffer.
Only copies of the enable registered near each part of the row would
reduce them, and the page-side enable comes straight from ``pg_in_tvalid``
(run "closure by path class", section 4). The lane groups (3,157) carry one or two
buffers per net over a median span of 8 and 23 um: each selected page bit
fans out into its lane's lookup, each of the 32 quarter selects reaches 64
lanes, and each map bit drives its 16 lanes (section 4.3 of the specification).
The shadow drives each of its 64 bits to eight active copies spread along
the lane row (453). The scan_en tree reaches 13,791 scan-enable pins, and
repair added 1,240 buffers to the 465 of the scan stitch.

The hold buffers do not lie where the estimate put them. The estimate took
about 4,500 at the SRAM inputs, and the layout has 162 there, because the
repair buffers along those long nets already add the delay. Of the 3,497,
2,767 lie before the entries of the input buffers, 1,512 behind the
page-side inputs and 1,247 behind the NAND-side inputs. Both sides have a
minimum input delay of 0 ps from the mean clock arrival, so every input bit
needs its own hold delay, whatever the floorplan. Another 564 lie on scan
paths from one flip-flop to the next.

The B0 layout of run "B0 margins", which release 1.0 delivers, was counted
afterwards with ``make cell-census REVISION=b0
REVISION_SIGNOFF=build/signoff/b0_margin``. Its total also equals
sign-off's ``placed_cells``. Against A0 its ECO added the cells listed below,
and the other kinds are unchanged.

=================================  ======  ======  =====
Group                              A0      B0      Added
=================================  ======  ======  =====
SRAM input pins, repair            6,398   6,402   4
staging to lanes, repair           1,987   1,988   1
active-map copies to lanes         1,170   1,172   2
skid-buffer enables and selects    1,935   1,936   1
skid-buffer data, repair           2,029   2,030   1
other, repair                      1,216   1,219   3
skid-buffer entries, hold          2,767   2,791   24
scan inputs only, hold             564     565     1
placed cells                       74,155  74,192  37
=================================  ======  ======  =====

Outside the placed count it holds 40,737 fillers and 76,226 decaps.

4 C0
----

The C0 layout of release 1.1 was counted with ``make cell-census
REVISION=c0``, which reads ``build/glt_c0`` with the sign-off folder of the
fifth run of "C0 sign-off". Its total equals sign-off's ``placed_cells``.
The census also gives the repair buffers on the register port's pin nets,
in whatever group they fall, and counts the hold cells that C0 puts behind
its input ports (``port_hold_N``) as hold buffers, and the clock buffers
of its own that an SRAM clock gate may take (``clkbuf_lead_N``) as
clock-tree buffers. Its kinds are set against A0, the first C0 layout (the
second run of "C0 sign-off") and the layout of trial 10 (its fourth run),
which release 1.1 was declared with before, below.

==================================  ========  ========  ========  ========
Kind                                A0        First C0  Trial 10  C0
==================================  ========  ========  ========  ========
flip-flops                          13,765    13,765    13,765    13,765
synthesized logic                   35,061    36,032    35,602    35,313
logic rebuilt by setup repair       349       447       475       741
clock gates                         26        26        26        26
clock-tree buffers                  721       684       534       529
port buffers                        2,217     2,267     2,267     2,267
scan_en tree and scan_out drivers   496       632       621       626
repair buffers                      18,023    15,375    12,754    13,696
hold buffers                        3,497     4,615     1,528     1,427
placed cells                        74,155    73,843    67,572    68,390
==================================  ========  ========  ========  ========

The repair and hold groups are set against A0, the first C0 layout and
trial 10 below, with C0's nets, sinks and span.

=================================  ======  ========  ========  ======  ======  =====  ===========
Group                              A0      First C0  Trial 10  C0      Nets    Sinks  Span (um)
=================================  ======  ========  ========  ======  ======  =====  ===========
SRAM input pins                    6,398   4,131     3,247     3,560   1,894   2      49.0
skid-buffer data                   2,029   2,745     1,355     1,733   1,290   2      48.5
into the staging banks             1,293   1,483     1,300     1,377   932     4      33.3
skid-buffer enables and selects    1,935   1,189     1,678     1,576   86      66     50.5
staging to lanes                   1,987   1,942     1,426     1,454   1,173   6      15.7
active-map copies to lanes         1,170   1,117     1,110     1,213   1,178   16     14.4
shadow to active copies            453     406       321       340     132     8      63.0
scan_en tree                       1,240   848       850       870     164     26     7.6
scan inputs only                   302     236       408       443     312     2      25.2
other                              1,216   1,278     1,059     1,130   788     3      19.7
repair buffers                     18,023  15,375    12,754    13,696
on register-port pin nets          258     185       187       197
hold, SRAM input pins              162     2         21        0
hold, skid-buffer entries          2,767   2,644     1,243     1,292
hold, scan inputs only             564     1,537     132       121
hold, other registers and ports    4       432       132       14
=================================  ======  ========  ========  ======  ======  =====  ===========

The hold buffers fell from 4,615 in the first C0 layout to 1,528 in trial
10, 1,072 of them hold cells behind the input ports in place of two or
three buffers each, and the scan inputs' from 1,537 to 132 once the chains
were walked leaf by leaf. The repair buffers fell by 2,621, most of them
setup buffers that the tree's repair no longer inserts (run "C0 attempts",
sections 7 to 9). The synthesized logic holds 430 cells fewer than in the
first C0 layout, as its 601 synthesis buffers are taken out ahead of
design repair. The C0 layout repairs slew 5.0 % under the limit in place
of 9.0 % and leads all six SRAM clock gates (run "C0 attempts", sections 11
and 12): against trial 10 its hold buffers at the SRAM pins fell from 21 to
0 and at other registers and ports from 132 to 14, and its repair buffers
rose by 942, most of them into the SRAM input pins and the skid-buffer
data, where setup repair on the global routes inserted about 1,270 more
buffers than in trial 10. Outside the placed count C0 holds 5,967 taps and
row ends, 30,683 fillers and 69,285 decaps. The attempts and trials that
led to this layout and the census of each are in run "C0 attempts".

5 D0
----

The D0 layout of run "D0 sign-off" was counted with ``make cell-census
REVISION=d0 REVISION_SIGNOFF=build/signoff/d0_first``, the folder of that
run. Its total of 68,608 equals sign-off's ``placed_cells``. The spare
cells form a kind of their own, outside the repair and hold groups, and a
table of their masters gives how many are in use (none in D0). D1 keeps
D0's cells and places, and takes 19 of the spares. The kinds and groups of
D0 are set against C0 below.

==================================  ========  ========
Kind or group                       C0        D0
==================================  ========  ========
flip-flops                          13,765    13,765
synthesized logic                   35,313    35,348
logic rebuilt by setup repair       741       857
clock gates                         26        26
clock-tree buffers                  529       541
port buffers                        2,267     2,267
scan_en tree and scan_out drivers   626       631
repair buffers                      13,696    13,351
hold buffers                        1,427     1,284
spare cells                         none      538
placed cells                        68,390    68,608
SRAM input pins (repair)            3,560     3,421
skid-buffer data (repair)           1,733     1,762
scan inputs only (repair)           443       420
on register-port pin nets (repair)  197       195
hold, skid-buffer entries           1,292     1,107
hold, scan inputs only              121       119
hold, SRAM input pins               0         55
==================================  ========  ========

D0 holds 218 placed cells more than C0, where its 538 spares alone would
add 538, since it holds 345 repair buffers and 143 hold buffers fewer and
116 cells of rebuilt logic more. Its layout is a new placement, not C0's
with spares added, and C0's trials moved these counts by as much (run "C0
attempts"). Outside the placed count D0 holds 5,967 taps and row ends,
31,224 fillers and 69,755 decaps.

The 55 hold buffers at SRAM input pins are new against C0. All of them
drive the write data of one page buffer, ``u_read.u_pgbuf.u_pb1``, on 53
of its pins, and all came from the hold repair at global route, after the
repair had resized 4,086 cells. The run "D0 SRAM hold trace" timed every
input pin of that SRAM at FF with ``make sram-hold`` (``flow/sram_hold.tcl``)
on the final layouts of D0 and C0, each with the B0 functional constraints
and the FF parasitics of its own sign-off folder, ``d0_first`` and
``glt_c0``. The means over the 53 pins are given below.

==================================  ========  ========
Mean over the 53 pins               C0        D0
==================================  ========  ========
Hold slack at FF                    29.0 ps   31.4 ps
Delay of hold cells on the path     0         21.5 ps
Slack without the hold cells        29.0 ps   9.9 ps
Launch register's clock at FF       145.7 ps  138.2 ps
SRAM clock at FF                    139.7 ps  137.5 ps
Launch register to the pin          37.5 um   25.2 um
Distance buffers on the path        1.40      1.00
==================================  ========  ========

In D0 the launching staging registers lie 12 um nearer to the SRAM, with
fewer distance buffers, and their clock arrives 7.5 ps earlier while the
SRAM's arrives 2.2 ps earlier. Without hold cells the paths would keep
about 10 ps on the final parasitics, and the hold repair at global route
of C0 and D0 keeps 10 ps beyond the uncertainty, so it buffered them. C0's placement of the same registers left
29 ps. The trace reads the router's timer on sign-off's parasitics, not
sign-off's own report. The earlier clock of those registers is traced
in 5.1.

5.1 Clock of the launching registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 53 pins are launched by staging registers of ``u_read.u_stage``
quarters 2 and 3. Each is clocked from clk through the root, two levels of
the tree and a leaf buffer to its quarter's clock gate, and behind the gate
through a root buffer and a leaf buffer of the gated branch. The run "D0
clock trace" walked that path for every launching register in the router's
timer, on the final layouts of C0 and D0 with the B0 functional
constraints and the FF parasitics of ``glt_c0`` and ``d0_first``, as ``make
sram-hold`` does. The stages, their loads and wire, and the mean clock
arrival over the 53 registers are given below. The top four stages are the
same nets for all 53 registers, and the gated stages span two gates and
18 (C0) or 11 (D0) leaves.

=======================  ===========  =======  =======  ========  ========  ========  ========
Stage (output)           Cell         Loads    Loads    Wire      Wire      Arrival   Arrival
                                      C0       D0       C0        D0        C0        D0
=======================  ===========  =======  =======  ========  ========  ========  ========
Root buffer              BUFx16f      1        1        123 um    116 um    16.8 ps   18.3 ps
Level 1                  BUFx12f      3        2        206 um    128 um    44.5 ps   43.9 ps
Level 2                  BUFx12f      6        5        210 um    162 um    67.3 ps   65.2 ps
Leaf buffer input                                                           73.7 ps   69.8 ps
Leaf buffer              BUFx12f      6        4        68 um     2.6 um    89.1 ps   83.0 ps
Stage gate input                                                            91.3 ps   83.3 ps
Stage gate               ICGx2        1        1        1.0 um    6.2 um    102.6 ps  94.2 ps
Gated root buffer        BUFx16f      16       16, 17   163 um    171 um    117.8 ps  110.2 ps
Gated leaf buffer        BUFx8        32       29-32    35 um     33 um     144.3 ps  136.8 ps
Register clock pin                                                          145.7 ps  138.2 ps
=======================  ===========  =======  =======  ========  ========  ========  ========

The whole difference arises ahead of the stage gates, which see their
clock 8.0 ps earlier in D0. The gates add 0.4 ps to that, and the gated
branches behind them, built alike, give back 0.9 ps. Ahead of the gates
the top levels account for 2.1 ps, the level 2 net for 1.7 ps and the leaf
that feeds the gates for 4.2 ps. In C0 that leaf carried the four stage
gates with ``u_read.u_lane_gate`` and a tree buffer about 45 um to the
west, on 68 um of wire, so the gates saw 16.4 ps of slew. In D0 it carries
the four gates alone, on 2.6 um, with 7.8 ps.
No spare flip-flop is on any net of these paths. The two SRAM lead buffers
that C0's clock lead hung on its level 2 net (one in D0) are not the cause
either, since the trees as built, before the clock lead, repair and
routing, already clock the gates 8.1 ps apart, against 8.0 ps in the final
layouts.

The cause is the tree builder's sink clustering, which rearranges leaves
far from any change in the set of sinks. The run rebuilt the clock tree
with the settings and SRAM gate moves of the tree stage on the placed
databases of C0 and D0, and timed it at FF on the placement estimate.
Both rebuilds gave the released trees again, with the same latency, skew
and wire in the builder's report and the same leaf of the stage gates. The
tree was then built on D0's placement with some or all of its 74 spare
flip-flops cut from clk. The clock at quarter 2's stage gate and the
means over the 1,024 registers of quarters 2 and 3 and over all 13,644
registers of clk are given below.

=======================  ==============  ==========  ==========  ==========  ================================
Placement                Spare flops     Gate of     Quarters    All         Leaf of the quarter 2 gate
                         on clk          quarter 2   2 and 3     registers
=======================  ==============  ==========  ==========  ==========  ================================
C0                       none            99.3 ps     156.2 ps    157.5 ps    4 stage gates, lane gate, buffer
D0 (released)            74              91.2 ps     148.5 ps    151.1 ps    4 stage gates
D0                       44 beyond       95.6 ps     151.8 ps    151.8 ps    3 stage gates, 2 buffers
                         100 um
D0                       30 within       98.7 ps     153.9 ps    155.7 ps    3 stage gates
                         100 um
D0                       none            99.1 ps     152.7 ps    150.5 ps    2 stage gates, 5 buffers
=======================  ==============  ==========  ==========  ==========  ================================

Spare flip-flops more than 100 um from the stage gates move the gates'
clock by 7.5 ps, so they act through the builder's partition of the whole
tree and not by load. On D0's placement the gates' clock spans 7.9 ps over
the four sets of sinks, and the released tree clocks them earliest. Of the
7.7 ps between the staging registers of the C0 and D0 rebuilds, 3.5 ps
follow from D0's placement, on which the whole tree is earlier (150.5 ps
against 157.5 ps on average without spares), and 4.2 ps from the leaf that
the released set of sinks happened to give the gates.

The SRAM clock does not follow the registers, because the clock lead puts
each SRAM clock gate on a tree net that leads the SRAM's own balanced
arrival by about 25 ps, and takes no account of the registers that launch
its data. For ``u_read.u_pgbuf.u_slot0_gate``, which clocks ``u_pb1``, it
chose a lead buffer on the level 2 net in C0 (20.8 ps of lead at
placement) and the net of ``clkbuf_3_2_0_clk`` in D0 (16.2 ps). The SRAM
clock therefore came 2.2 ps earlier where its launching registers came
7.5 ps earlier.

E0 is placed afresh on D0's floorplan, so its tree will be a new outcome
of the clustering, and the stage gates' clock can land anywhere in a range
of about 8 ps. Taking the spare flip-flops off clk or changing the leaf
size or diameter would only draw another tree, so this trace gives no
reason to change either. The hold margin at the page buffers' write data
is the lead of the SRAM clock over the stage gates' clock, which no step
of the flow sets. E0 therefore needs either hold cells on these pins
(21.5 ps of delay per pin on average in D0) or a lead of the
``u_read.u_pgbuf`` SRAM clocks set against the stage gates' clock. Its
first layout should be checked with ``make sram-hold``.

The walk and the rebuilt trees ran from scratch scripts kept with their
outputs in ``build/e0_trace``, outside the repository. The following was
not checked:

* The rebuilt trees were timed on the placement estimate only, without the
  clock lead, repair or routing, and at FF alone.
* Why C0's level 1 buffer drives three level 2 buffers where D0's drives
  two was not traced.
* The setup cost at 800 ps of hold cells on the 53 write data paths was not
  timed, and no lead set against the stage gates was tried.

6 E0
----

The E0 layout of run "E0 sign-off" was counted with ``make cell-census
REVISION=e0 REVISION_LAYOUT=<clone>/build/glt_e0 REVISION_SIGNOFF=<clone>/build/signoff/glt_e0``
on the layout and sign-off folder of run "release 1.3", whose final DEF is
that of run "E0 sign-off". Its total of 68,482 equals sign-off's
``placed_cells``. E0 lays out its own netlist, at 800 ps, so its kinds are
set against D0 below as a new layout and not as a change. The buffers'
data registers are named ``entry`` up to D1 and ``head`` and ``ring`` in
E0, and the census takes both names as skid-buffer entries. With both
names the census gives the same tables as before for A0, D0 and D1 (each
run on the layouts of run "release 1.3", with the two scripts side by
side), since no A0 to D1 register is named ``head`` or ``ring``.

==================================  ========  ========
Kind or group                       D0        E0
==================================  ========  ========
flip-flops                          13,765    13,772
synthesized logic                   35,348    34,483
logic rebuilt by setup repair       857       0
clock gates                         26        26
clock-tree buffers                  541       559
port buffers                        2,267     2,267
scan_en tree and scan_out drivers   631       629
repair buffers                      13,351    14,099
hold buffers                        1,284     2,109
spare cells                         538       538
placed cells                        68,608    68,482
==================================  ========  ========

The repair buffers are grouped below by the nets that they drive. Nets,
sinks and span are those of E0.

=================================  ======  ======  =====  ===========  ======
Group                              E0      Nets    Sinks  Span (um)    D0
=================================  ======  ======  =====  ===========  ======
SRAM input pins                    3,765   1,929   2      50.0         3,421
skid-buffer data                   2,105   1,681   3      30.0         1,762
into the staging banks             1,469   964     4      34.5         1,416
skid-buffer enables and selects    1,473   51      70     48.5         1,518
staging to lanes                   1,390   1,130   6      13.6         1,374
active-map copies to lanes         1,170   1,153   16     14.7         1,190
shadow to active copies            352     134     8      64.1         308
scan_en tree                       854     141     32     9.6          848
scan inputs only                   512     379     2      24.2         420
other                              1,009   635     3      21.2         1,094
total                              14,099                              13,351
of these, on register-port nets    153                                 195
=================================  ======  ======  =====  ===========  ======

=================================  ======  ======
Hold buffers by what they reach    E0      D0
=================================  ======  ======
skid-buffer entries                1,945   1,107
scan inputs only                   151     119
SRAM input pins                    0       55
other registers and ports          13      3
=================================  ======  ======

E0 holds 126 placed cells fewer than D0 with 88.8 ps less period. Its
synthesized logic is 865 cells smaller, since the head-and-ring buffers
need no shift multiplexers, and it holds 748 repair buffers and 825 hold
buffers more. Of the repair buffers, 343 more drive skid-buffer data and
344 more reach SRAM input pins, and 45 fewer drive skid-buffer enables and
selects, on 51 trees where D0 had 99.

The hold buffers count both the hold cells that the tree stage puts behind
the input ports (``port_hold_N``, ``flow/port_hold.tcl``) and those of hold
repair (``holdN``). The tree stage's log gives 553 port hold cells and 483
ports still under the port's hold target in E0, against 1,055 and 39 in D0:
a port gets a hold cell only while its setup slack stays above the setup
floor of 150 ps, which fewer ports keep at 800 ps. Hold repair bought the
rest in buffers, 1,556 in E0 against 229 in D0. A trace of each repair hold
buffer back to its first driver that is not a buffer, and forward to its
first register, on the final databases of both (``make hold-sources
REVISION_LAYOUT=<clone>/build/glt_e0``, and ``glt_d0``, which runs
``flow/hold_sources.tcl``) puts 462 of E0's before the program input
buffer's ring entries and 177 before its head register, on paths from
``pg_in_tdata`` and ``pg_in_tuser``, and 43 before the NAND-side input
buffer's ring. D0 had 53 on its program input buffer's entries. Run "E0
trial 3" laid out E0's netlist again with the floor at 60 ps (record "E0
trials and layouts", section 6), which gave 1,076 port hold cells with 96
ports under the target and 319 repair hold buffers, 163 of them on those
paths.
No hold buffer stands at an SRAM input pin, where D0 had 55 at
``u_read.u_pgbuf.u_pb1``. The count of logic rebuilt by setup repair reads
0 in E0, since no cell of its final layout carries the name (``remap``)
that setup repair gives the logic that it rebuilds. Outside the placed
count E0 holds 5,967 taps and row ends, 31,654 fillers and 69,013 decaps.

7 F0
----

The F0 layout of run "F0 sign-off" was counted with ``make cell-census
REVISION=f0`` on its final database and sign-off folder. Its total of
66,439 equals sign-off's ``placed_cells``. F0 lays out its own netlist, of
E0's RTL at 888.8 ps, in its own outline, so its kinds are set against D0,
which runs the same clock and rules, as a new layout.

==================================  ========  ========
Kind or group                       D0        F0
==================================  ========  ========
flip-flops                          13,765    13,772
synthesized logic                   35,348    34,891
logic rebuilt by setup repair       857       7
clock gates                         26        26
clock-tree buffers                  541       585
port buffers                        2,267     2,267
scan_en tree and scan_out drivers   631       638
repair buffers                      13,351    11,893
hold buffers                        1,284     1,836
spare cells                         538       524
placed cells                        68,608    66,439
==================================  ========  ========

The repair buffers are grouped below by the nets that they drive. Nets,
sinks and span are those of F0.

=================================  ======  ======  =====  ===========  ======
Group                              F0      Nets    Sinks  Span (um)    D0
=================================  ======  ======  =====  ===========  ======
SRAM input pins                    3,168   1,865   2      52.4         3,421
skid-buffer data                   1,310   1,199   3      51.8         1,762
into the staging banks             985     799     4      44.4         1,416
skid-buffer enables and selects    1,368   52      505    72.4         1,518
staging to lanes                   1,776   1,663   7      8.9          1,374
active-map copies to lanes         842     839     16     16.3         1,190
shadow to active copies            354     131     8      110.0        308
scan_en tree                       719     601     24     5.6          848
scan inputs only                   402     323     2      21.2         420
other                              969     731     3      21.5         1,094
total                              11,893                              13,351
of these, on register-port nets    117                                 195
=================================  ======  ======  =====  ===========  ======

=================================  ======  ======
Hold buffers by what they reach    F0      D0
=================================  ======  ======
skid-buffer entries                1,418   1,107
scan inputs only                   212     119
SRAM input pins                    123     55
other registers and ports          83      3
=================================  ======  ======

F0 holds 2,169 placed cells fewer than D0. Setup repair rebuilt almost no
logic, and F0 holds 1,458 repair buffers fewer: 452 fewer drive
skid-buffer data, 431 fewer go into the staging banks and 348 fewer drive
the map copies, while 402 more drive the staging banks' nets to the lanes,
whose banks the channel keep-outs spread from the channels. Its hold
buffers are 1,090 port hold cells behind the input ports, with 836 ports
still under the port's hold target, and 746 of hold repair. A trace of the
repair hold buffers (``make hold-sources REVISION=f0``) puts 340 of them
on paths from the input ports into the program input buffer's ring
entries, and 123 before the read page buffers' SRAM pins, whose clock
gates found no lead on F0's tree (specification section 18.8). F0's
shorter input paths need more hold delay than one port hold cell gives.
Outside the placed count F0 holds 4,468 taps and row ends, 30,025 fillers
and 36,418 decaps.

The density of F0's floorplan regions at the clock tree (``make trial-f0``
on the layout of run "F0 sign-off") is set below beside the estimate
before repair (``make region-estimate-f0``), in percent of each region's
free row area (specification section 18.3). D0 has no such regions.

==============  ===========  ===============  ============
Region          Rows (um2)   Estimate before  At the tree
                             repair
==============  ===========  ===============  ============
north, west     1,167.6      51.6             71.0
north, east     1,312.6      49.1             63.5
west column     407.1        40.8             46.5
program         2,041.8      25.3             35.4
cluster
middle column   1,002.8      54.9             63.6
read cluster    2,041.8      35.7             38.8
east column     1,558.4      29.8             64.7
south, west     4,385.9      53.5             68.3
south, east     4,886.9      55.8             64.9
all regions     18,804.9     46.5             59.4
==============  ===========  ===============  ============

The F0 layout of run "F0 closure sign-off" was counted the same way
(``make cell-census REVISION=f0``), and its total of 63,672 equals
sign-off's ``placed_cells``. Its netlist holds the ring gates of
specification section 19, so its kinds are set below against release
1.4's F0.

==================================  ==========  ==========
Kind or group                       F0 1.4      Closure
==================================  ==========  ==========
flip-flops                          13,772      13,772
synthesized logic                   34,891      32,611
logic rebuilt by setup repair       7           0
clock gates                         26          31
clock-tree buffers                  585         601
port buffers                        2,267       2,267
scan_en tree and scan_out drivers   638         639
repair buffers                      11,893      11,243
hold buffers                        1,836       1,984
spare cells                         524         524
placed cells                        66,439      63,672
==================================  ==========  ==========

The gates took 2,280 load selects out of the synthesized logic, and the
enables and selects of the skid buffers need 428 repair buffers fewer. The
census names F0's ring entries by their generate blocks (``g_ring``),
which ``flow/cell_census.tcl`` now counts with the skid buffers. The hold
buffers are grouped below by what they reach.

=================================  ==========  ==========
Hold buffers by what they reach    F0 1.4      Closure
=================================  ==========  ==========
skid-buffer entries                1,418       1,812
scan inputs only                   212         142
SRAM input pins                    123         0
other registers and ports          83          30
=================================  ==========  ==========

No hold buffer stands before an SRAM input, since all six SRAM clock gates
lead on the new tree. The ring entries' D now comes straight from the
ports, and 687 repair hold buffers end at the input rings (``make
hold-sources REVISION=f0``), against 340 at the program input ring in
release 1.4.

8 Not checked
-------------

* The group of a repair buffer follows from what it drives, not from the
  reason for which the router inserted it (slew, load or setup), which its
  logs do not give per buffer.
* The span is a straight Manhattan distance from a tree's driver to its
  farthest sink, not its routed length.
* A buffer after a lookup gate whose fan-in holds both lane-index and map
  bits is counted as staging to lanes. A data net reaching 64 or more skid
  entries would be counted as an enable.
* The split into distance and logic, and the buffers that a new floorplan
  or a register stage would save, are estimates. Neither was tried.
* The census was seen to fail on two bad inputs: the B0 layout checked
  against the A0 report (74,166 placed cells against 74,155), and a copy of
  the A0 DEF with one repair buffer renamed ``mystery1`` (no kind for it).
  The A0 DEF gave the same group for every instance as the A0 database.
