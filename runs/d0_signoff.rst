D0 sign-off
===========

D0 lays out the A0 synthesized netlist (``build/glt/1_synth.v``) again on
the C0 floorplan, with C0's stage scripts, settings and SRAM clock lead, and
with spare cells in its base layers (specification section 16). ``make d0``
writes it to ``build/glt_d0`` in about 1.5 minutes at 8 threads. The run
"D0 sign-off" is ``signoff run signoff/glt_d0.toml --record`` on the layout
whose final DEF has the SHA-256 e44fca37c20f..., followed by ``make
own-checks-d0`` on the same layout. Its rows in ``signoff.csv`` are those
of this run.

1 Spare plan as built
---------------------

The floorplan stage loads the C0 floorplan and places the grid islands
before global placement. The core is cut into 8 by 5 tiles of 33.70 um, the
35 um pitch of the plan fitted to the core. Of the 40 tile centres, 12 were
moved off the SRAMs onto the nearest free rows and 4 pairs on either side of
a channel were merged, which leaves 36 islands. The plan's estimate of about
30 islands cannot reach every row within 25 um on this core: with fewer
tiles the pitch exceeds 35 um, and removing any further island broke the
reach on trial floorplans. The floorplan log gives the grid as below::

   floorplan: 8 by 5 tiles of 33.70 by 33.70 um, 12 centres moved off the SRAMs, 4 merged, 36 islands

Each island holds the 14 cells of the plan. The register-port cluster is
placed ahead of design repair at the centroid of the CONTROL and STATUS
registers, whose place is only known after global placement, then legalized
and fixed. It holds 34 cells, two inverters more than the first D0, because
the first trial of run "D1 ECO" needed five inverters and took its fifth
from a grid island. D0 holds 538 spare cells, 74 of them flip-flops.

The spare flip-flops are placed as DFFHQNx1 and swapped with every other
flip-flop. The swap makes them anew, so the pre-repair hook puts each back
on its slot and links it behind the nearest chain flip-flop, and the
post-tree hook checks the link again after the chains are reordered::

   spare flops: 72 back on their slots, 74 linked behind the nearest chain flip-flop (at most 42.5 um away)
   spare tree: 74 spare flip-flops on the chain of their nearest chain flip-flop, 0 linked again

Every spare and its tie net is dont_touch from the stage that last rewires
it on, and the flip-flops are free while the tree is built, since a
dont_touch flip-flop stops the tree builder. The masters and places of all
``spare_*`` cells are the same in the floorplan, placement, tree, route and
final DEFs.

2 Register-port nets
--------------------

The first D1 trial on an early D0 tapped two nets whose drivers are x1
cells, the CONTROL write select (an AO21x1) and ``core_start`` (an AND3x1).
Their slew rose from 31.4 and 42.1 ps in D0 to 86.1 and 79.2 ps with one or
two spare pins on them, which confirms review finding S2. D0 therefore sizes
every x1 driver of a net that D1 taps to x2, where the route stage loads the
repaired tree, and sizes up any driver of the register port's nets that is
estimated above 55 ps::

   spare guard: d1 tap control_select, _055073_ sized from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R for the tap
   spare guard: d1 tap core_start, _054821_ sized from AND3x1_ASAP7_75t_R to AND3x2_ASAP7_75t_R for the tap
   spare guard: 34 register-port nets, worst slew 49.6 ps estimated at SS (guard 55 ps), 9 drivers sized up, 0 nets left over

3 Results
---------

Sign-off ended as below. The figures of D0 are set against those of C0 of
release 1.1 (run "C0 sign-off", fifth run) in the table that follows::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glt_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  ================  ==============  ==============
Figure                                      Limit             C0              D0
==========================================  ================  ==============  ==============
Placed cells, spares included               at most 70,000    68,390          68,608
Power on the workload at TT                 at most 27.68 mW  27.41 mW        27.55 mW
Setup WNS at SS, func                       at least 0        +12.3 ps        +16.3 ps
Hold WNS at FF, 10 ps uncertainty           at least 0        +6.1 ps         +3.5 ps
Worst slew at SS                            at most 80 ps     77.1 ps         67.7 ps
Wire length                                 recorded          553,799 um      547,725 um
Static IR drop                              at most 3 %       0.76 %          0.70 %
Clock latency at SS (sign-off)              recorded          266.1 ps        253.7 ps
Port skew at port registers                 at most 44.4 ps   26.9 ps         19.9 ps
Register-port nets, slew at SS (own)        at most 60 ps     50.1 ps         50.0 ps
Largest distance to a spare group (own)     25 um (plan)      none            23.98 um
==========================================  ================  ==============  ==============

Power is 0.14 mW, or 0.52 %, above C0's, of which the clock network takes
0.14 mW (3.66 mW against 3.53 mW) for the 74 spare flip-flops on the tree.
The worst setup path is the same family as in C0, the valid input's fan-out
into the program input buffer. The frozen check passed 4 of 4 items against
the A0 final DEF, and the equivalence check proved the layout equal to the
A0 synthesized netlist, so the spare flip-flops needed no entry of their
own.

The own checks passed 7 of 7 (``make own-checks-d0``). The scan shift moved
15,201 bits through 33 chains of 13,839 flip-flops with no mismatch; the
clock insertion delay at SS is 290.0 ps and the clock transition at most
66.9 ps; SLVT cells are 2.27 % and hold buffers 1.00 % of the cell area; and
the spare check found 538 cells in 36 islands and the cluster, every
standard cell within 23.98 um of one, every spare flip-flop on the chain of
its nearest chain flip-flop, and the register port's 34 nets at most 50.0 ps
at SS.

The spare check first failed on this layout, with the two flip-flops of
island 21 on no chain. The shift itself passed: their chain runs through an
inverter pair that timing repair put on a chain net, which the check's
tracer did not pass. The tracer now passes inverters as well, and the
layout was built again from the same inputs to the same final DEF.

4 Not checked
-------------

Power, like every power figure of the block, rests on the SRAMs' typical
views and is an estimate. The spares' own leakage is in the figure, and no
D1 activity on them is. The islands were not judged for routing access
from M2 to M4 beyond what run "D1 ECO" used.
