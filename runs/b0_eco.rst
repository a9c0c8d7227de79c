B0 ECO
======

The B0 revision of glt is the routed A0 layout (netlist B, ``build/glt``)
re-signed to the B0 rules: a hold uncertainty of 10 ps in place of 5 ps and a
data transition limit of 80 ps in place of 100 ps. The clock tree, SRAMs,
flip-flops and pins stay as A0 left them, no flip-flop is added, and at most
3 % of the instances may be added, resized or moved. ``make b0`` runs
``flow/eco_b0.tcl`` on ``build/glt/6_final.odb`` and writes the database, DEF,
netlist and GDS of B0 to ``build/glt_b0``. The whole ECO took about 10 s at
8 threads.

1 Cause
-------

Timed with the B0 constraints on the A0 layout and the A0 extraction
(``build/glt/6_final.spef``), every setup and hold check still passed, but
three nets were over 80 ps at the slow corner. Each is driven by the QN
output of a scan flip-flop and also feeds the next scan input of its chain.
The ECO log shows them as below::

   eco: ---- A0 layout, B0 constraints
   worst slack max 24.35
   worst slack min 0.92
   _067133_/A                             80.00   81.40   -1.40 (VIOLATED)
   rebuffer30208/A                        80.00   80.70   -0.70 (VIOLATED)
   rebuffer29251/A                        80.00   80.23   -0.23 (VIOLATED)

Hold was met, with 0.92 ps to spare at
``u_read.u_input.entry[0][380]``, and 87 endpoints had less than 5 ps. These
are the NAND-side input paths into the read input stage, whose input delay
is 0 ps at the minimum.

2 Fix
-----

The ECO loads the A0 database with the functional B0 constraints and
``scan_en`` left free, as in the layout constraints, so that the shift paths
are timed for hold too. Every flip-flop, clock gate, SRAM and every cell and
net of the clock network (14,522 cells and 749 nets) is marked dont_touch,
and the marks stay in the B0 database. Repair then runs on the A0
extraction:

* ``repair_design`` with a slew margin of 2 %, which aims at 78.4 ps;
* ``repair_timing -hold`` with a margin of 2 ps beyond the 10 ps uncertainty,
  on the endpoints that miss that margin only.

The margins cover the difference between the router's extraction and
sign-off's, which was one to two picoseconds on the A0 layouts. Fillers and
decaps are then taken out and every unchanged cell is locked, so that
``detailed_placement`` moves only new and resized cells. The fillers clear of
those cells are put back under their own names, and plain fillers close the
remaining gaps. Only the nets on pins of new, resized or moved cells lose
their wires, and an incremental global route and ``detailed_route`` wire them
again.

The changes are listed below.

=====================  =====  ==============================================
Change                 Count  Cells
=====================  =====  ==============================================
Slew buffers           4      BUFx2 on the QN nets of four scan
                              flip-flops (``load_slew39566`` to ``39569``)
Hold buffers           7      BUFx2 before the D pins of
                              ``u_read.u_input.entry``
                              (``hold39570`` to ``39576``)
Resized                1      ``input25204``, BUFx2 to BUFx4, moved by
                              0.5 um and four rows
Removed                0
Fillers and decaps     15     taken out, 56 plain fillers put in
=====================  =====  ==============================================

The fourth slew net (``_008597_``, 79.07 ps) met the limit and missed the
margin. Together 12 of the 74,165 cells changed (0.016 %), against 2,224
allowed. Detailed routing rewired 24 nets with no violation, and the antenna
check found nothing. The DEF of B0 differs from that of A0 only in these
cells and nets. Pins, special nets, rows and tracks are the same.

3 Results
---------

The table below compares A0 and B0 under the B0 constraints. The router's
figures come from the ECO log on the router's own extraction of each layout
(``build/glt/6_final.spef`` and ``build/glt_b0/6_final.spef``).

=============================================  ========  ========
Figure                                         A0        B0
=============================================  ========  ========
Setup WNS, slow corner (ps)                    +24.35    +24.35
Hold WNS, fast corner, 10 ps uncertainty (ps)  +0.92     +2.12
Hold endpoints under 0 ps                      0         0
Hold endpoints under 5 ps                      87        78
Worst data transition, slow corner (ps)        81.40     77.81
Pins over 80 ps                                11        0
Cells changed                                  n/a       12
Cell area (um2)                                24,153    24,153
=============================================  ========  ========

The worst transition after the ECO is at ``rebuffer30212/A``. The area
figure holds cells and SRAMs, rounded to 1 um2. Sign-off gives the standard
cell area as 10,807.6 um2 for A0 and 10,808.4 um2 for B0.

4 Sign-off
----------

B0 is signed off by ``signoff run signoff/glt_b0.toml`` with the B0 limits,
the B0 mode constraints and a ``[frozen]`` table that compares the final
layout with ``build/glt/6_final.def``. The table keeps logic, clock tree,
placement, ports, pins, pin order and outline. Fillers do not count as
placed cells there. The one cell that the ECO moved, the NAND-side input
buffer ``input25204``, is listed as an exception with its reason.

Ahead of the whole run, a partial run (``--only slack,electrical,sdc``)
passed on the same layout. A first start of the whole run was stopped after
two minutes, because its ``[frozen]`` table did not yet list the moved input
buffer. The whole run then took 22 min. Every check passed except
``record``, which found no row for ``glt_b0`` in ``runs/signoff.csv``, so
the verdict was SIGNOFF FAIL. That row is on the pending list. The checks
antenna, rebuilt, levels and faults had nothing to judge.

The main figures of the whole run are given below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup slack, func, SS               +23.5 ps
Hold slack, func, FF, 10 ps         +4.4 ps (``nd_in_data[355]`` to
                                    ``u_read.u_input.entry[0][355]``)
Setup slack, shift, SS              +5,074.7 ps
Worst slew, SS                      79.5 ps at ``_051072_/A`` (limit 80 ps)
Frozen items                        8 of 8 pass
Cells added, resized, moved         11, 1, 1 (0 removed)
Nets rerouted                       24
Equivalence with netlist B          6 of 6 items pass
IR drop, VDD and VSS                0.70 % and 0.66 %
Router violations, LVS              0 violations, 0 of 77,488 nets open
==================================  ==========================================

Sign-off's worst slew lies 1.7 ps above the router's, on another pin, and
its hold slack 2.3 ps above the router's. The slew margin of the ECO thus
covers a real difference between the two extractions, while hold had room
to spare.

After this run, ``signoff run signoff/glt_b0.toml --record`` with the
checks that give the main figures (bench, size, placement, slack,
constrained, exceptions, routing, power) wrote the B0 rows of
``runs/signoff.csv``, and the pending row was removed. The whole run was
then repeated on the same layout and ended in::

   SIGNOFF PASS glt_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the table above.

5 Not checked
-------------

The ECO times setup and hold on the functional constraints with ``scan_en``
free, and shift mode is judged by sign-off alone. The DRC deck ran on 101 of
the die's 504 windows. The SRAMs have a typical view only, so every path
through them is an estimate. No B0 hand-off views (Liberty, LEF, SDC) are
written yet.
