First route
===========

The first route took netlist A (48,676 synthesized cells) from the clock tree
to GDS with ``make route finish gds views`` at 8 threads. The clock tree it
started from had, on estimated wires, 1.6 ps of setup slack at the slow
corner and 6.5 ps of hold slack at the fast one, with an insertion delay of
276.1 to 298.2 ps on ``clk`` by the tree builder's own report. The route
stage took 21 s, and the stages from it to the views and GDS took under a
minute more.

1 Global route
--------------

The global router cuts the capacity of each layer by an adjustment. M2 gives
about half its tracks to the pins of the cells, so it takes 0.5, M3 takes 0.3
and M4 to M7 take 0.2. On netlist B the two settings below were compared on
the same clock tree database, before any repair.

========================  ================  ==============  ===========
Adjustment                Edges over        Tightest gcell  Wire (um)
========================  ================  ==============  ===========
0.3 on M2 to M7           213 (216 tracks)  100 %           745,927
0.5, 0.3, 0.2 by layer    69 (70 tracks)    105 %           742,381
========================  ================  ==============  ===========

The tightest gcell is given as a share of what detailed routing can fill
there. Every edge over its adjusted capacity still had free tracks in both
runs. The
overflow that remains lies in the channel of the read cluster, between
x = 194 and 216 um and y = 83 and 128 um, where the page buffers' pins face
each other. On netlist A the setting by layer left 24 edges before repair and
19 after it, and detailed routing cleared them.

2 Repair on global routes
-------------------------

Slew and capacitance are repaired first, then setup at the slow corner and
hold at the fast corner with a margin of 5 ps beyond the 5 ps uncertainty.
The route log (``build/glt/5_route.log``) shows the step on netlist A, in
which hold repair added 1,552 buffers::

   route: ---- global route
   worst slack max -4.20
   worst slack min 0.19
   tns max -8.84
   route: ---- global route repaired
   worst slack max 24.90
   worst slack min 11.10

The one limit left after repair is the input of ``clkbuf_3_3__f_clk``, at
87.8 ps against the clock path's 80 ps by the estimate of the global routes.
Extracted from the routed wires, the same pin reads 68.8 ps, and the worst
register clock pin 57.4 ps, both at the slow corner. The clock tree was not
changed at this stage.

3 Filler cells
--------------

The first try placed fillers of LVT alone and stopped, because the rows of
RVT cells found no filler of their implant. Each threshold flavour needs
fillers of its own. With the plain fillers of all three flavours, placed
after detailed routing, the rows took 642,589 filler instances. The decap
cells of 4 to 22 sites cut that to 116,396. They carry M1 shapes, so they are placed ahead of detailed
routing, where the router sees them.

4 Detailed route
----------------

Detailed routing on M2 to M7 reached no violation at its sixth iteration
(5,953, 1,140, 383, 72, 36, then 0) and kept it to the tenth, in 7 to 9 s. It laid
588,163 um of wire and 716,810 vias, with no wire on M1 and none above M7.
The antenna check found nothing, as the kit gives no antenna rules.

5 Timing after routing
----------------------

The table below sets the router's own timing on its extraction against
sign-off's, which ran ``--only slack,electrical`` on the same DEF and
extracted the wires afresh.

===================================  ===========  ==============
Figure                               Router       Sign-off
===================================  ===========  ==============
Setup WNS, slow corner (ps)          +30.97       +30.33
Hold WNS, fast corner (ps)           +8.55        +9.20
Setup WNS, shift mode (ps)           n/a          +4,991.6
Slew, capacitance and fanout         no violator  13 of 13 pass
===================================  ===========  ==============

The worst setup path runs from ``pg_in_tvalid`` to the program input skid
(``u_prog.u_input_skid.entry[1][351]``), and the worst hold path from
``u_regport.map_wdata_q[38]`` to the scan input of ``map_wdata_q[32]``. Hold
buffers took 3.08 % of the cell area (4,117 buffers) and SLVT cells 0.63 %
of the cells, against limits of 8 % and 25 %.

6 Room left for the next revision
---------------------------------

The next revision raises the hold uncertainty to 10 ps and holds every data
net to 80 ps. On this layout, with sign-off's parasitics, it would touch the
instances counted below, against the 3 % of instances that it may change.

=====================================================  ======
Item                                                   Count
=====================================================  ======
Endpoints under 5 ps of hold slack at the fast corner  0
Nets between 80 and 100 ps of transition               2
Instances touched, one driver or buffer for each       2
Cells of the layout, without taps and fillers          73,163
3 % of the cells                                       2,194
=====================================================  ======

The two nets are ``_000620_`` and ``_047446_`` (80.3 to 80.5 ps at the slow
corner). On netlist B the same count gave no endpoint and one net.

7 Not checked
-------------

The comparison of layer adjustments was made on one netlist and judged at
global route alone, and only the chosen setting was routed in detail. The
drop on the supplies was estimated by the router at a flat activity of 0.2
only (see run "first full sign-off"). The SRAMs have a typical view alone, so
every path through them is an estimate.
