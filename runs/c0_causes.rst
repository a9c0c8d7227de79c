C0 causes
=========

Before the first C0 layout, the repair buffers of the signed-off A0 were
traced to the step that inserted them, their wires were compared with the
estimate, and each census group was estimated on the C0 floorplan. The
figures are given in the Escallonia-GLT Specification, sections 15.1 and
15.3. All sessions ran in the router on the release 1.0 databases of
``build/glt`` at 2 threads.

1 Steps
-------

The repair-buffer names of the placed, clock-tree and final databases of A0
were compared. The placed database holds 16,288 repair buffers, 14,471
named ``rebuffer`` and 1,817 ``load_slew``. The clock-tree database holds
18,020, after 3,548 of the placement buffers were removed and 5,280 added
(5,240 ``rebuffer``, 40 ``load_slew``). The final database adds 3
``load_slew``. No instance is named ``split``, ``wire`` or ``max_length`` in
any stage. The logs give the steps:

* the 14,471 ``rebuffer`` of the placed database come from the timing-driven
  global placement, which reports two repairs while the cells are still
  spread (``Timing-driven: repair_design delta area`` of +7.29 % and
  +6.14 %) and keeps them;
* the 1,817 ``load_slew`` come from design repair after placement
  (``Found 635 slew violations``, ``Found 1 capacitance violations``,
  ``Inserted 1817 buffers in 1712 nets``);
* the ``rebuffer`` added at the clock tree come from setup repair, which
  started at a WNS of -237.0 ps and removed 4,903 buffers and inserted 6,482.

No log reports a length limit, and no flow script sets one, so no buffer was
inserted for wire length.

2 Wires
-------

The routed length of each group's nets in ``6_final.def`` was weighted by
the kit's per-layer values, leaving out vias. The estimate takes
32.3 ohm/um and 0.173 fF/um for every signal wire.

=================================  ==========  ========================  ======  =======
Group                              Routed um   M2/M3/M4/M5/M6/M7 (%)     ohm/um  fF/um
=================================  ==========  ========================  ======  =======
SRAM input pins                    147,631     8/20/17/24/18/14          22.8    0.170
skid-buffer data                   51,361      9/22/17/22/24/7           23.5    0.171
into the staging banks             30,347      11/21/22/22/21/4          24.2    0.173
staging to lanes                   23,355      14/35/8/38/1/4            28.7    0.168
active-map copies to lanes         29,207      29/16/52/2/1/0            30.3    0.182
shadow to active copies            12,706      8/12/40/9/30/1            21.5    0.179
scan_en tree                       12,147      25/39/21/8/5/2            32.4    0.171
=================================  ==========  ========================  ======  =======

The capacitance matches the estimate. The resistance of the three distance
groups was estimated about 30 % high. The mean of M3 to M6 is about
22 ohm/um.

The estimate alone does not explain the count. The SRAM group's nets carry
about 18 um of routed wire each, and its trees carry about one buffer for
each 13 to 20 um of span, where slew or load alone would allow far longer
wires. At sign-off the page-buffer write pins keep 110 ps of setup slack at
the least and 299 ps at the median. Most of these buffers were placed by the
placer's repairs on the rough placement and by setup repair on paths that
the rough placement made long.

3 Estimate
----------

The 1,225 A0 trees that drive page-buffer pins hold 4,496 buffers, mostly
on pairs (PB1 with PB3 437, PB0 with PB2 425). Each macro pin was moved from
its A0 position to its C0 position, orientation included. The standard-cell
end of each net was put at the nearer channel mouth (y = 156.96 um or
62.64 um, x = 70.841 um in the program and 205.625 um in the read cluster).
The buffer count of a tree was taken from the mean of A0's trees in the
same 10 um bin of span, which rises from 0.02 under 10 um to 3.85 at 70 to
80 um. The median span falls from 73.3 to 33.5 um and the count to 1,532
(1,037 with the driver beside the pins). Nets that touch no macro keep their
A0 count, since their far ends do not move, except the read-data trees
after the first gate behind the SRAMs, whose driver moves to the mouth (skid
data 263 to 73, staging 727 to 679). The write-path trees ahead of the
page-buffer drivers (1,559 buffers) keep their A0 count. The group table is
section 15.3 of the specification: 14,821 repair buffers and about 70,950
placed cells.

Hold buffers at the SRAM pins were estimated from A0. The 131 page-buffer
pins driven directly with no repair buffer have a median hold slack of
48.9 ps at FF (5 ps uncertainty), and each repair buffer on a pin's net adds
about 3.7 ps (fit over 338 pins). With the A0 clocks, C0's shorter nets and
5 ps more uncertainty need no extra hold buffer in that model. With SRAM
clocks balanced to the registers at FF, the plan review's figures (50 to
57 ps of arrival against 65 to 70 ps) give one or two a pin, 2,000 to
4,500, and a lead of 25 ps removes that deficit.

A trial of A0 with the placer keeping none of its repairs (flow otherwise as
A0, 2 threads, not routed) ended the clock-tree stage with 14,883 repair
buffers against 18,020 and 70,398 placed cells against 72,523, at a setup
WNS of +4.0 ps and hold of +7.06 ps, with 1,988 hold buffers against 1,868.
The same trial with the A0 settings reproduced A0's clock-tree counts
exactly.

4 Not checked
-------------

* The placer's 14,471 buffers are not split between setup and limits; the
  logs do not give it per buffer.
* Routed resistance leaves out vias.
* A0's offset between SRAM and register clocks at FF was not measured, so
  the balanced-clock hold figure rests on the plan review's numbers.
* The standard-cell positions that the estimate assumes were not placed,
  and the write-path trees were not modelled.
* ``flow/cell_census.tcl`` now also runs on a placed or clock-tree database
  without a sign-off folder. It then prints every table and says that the
  total was not compared with sign-off (``NOT COMPARED``). Its tables on the
  A0 final database are unchanged (compared line by line), and it still
  fails on an instance of no kind (a placed DEF with ``load_slew27705``
  renamed ``mystery1``).
