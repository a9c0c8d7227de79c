Core start ECO
==============

Laid out afresh from the netlist of the mended RTL (record "Reset mend"),
C0 took 27.56 mW on the workload, over the 27.54 mW of release 1.0's A0
below which the plan sets it, and D0 27.78 mW, over its goal of 27.68 mW,
while release 1.5's layouts of the same revisions took 27.41 and 27.55 mW.
The reset term of ``core_start`` is one gate, so this record carries it
into those layouts by an ECO on their routed databases in place of a new
synthesis: C0 and D0 are laid out from the base netlist, the netlist at
RTL freeze (netlist B), and a stage after detailed routing turns the AND3
of ``core_start`` into an AND4 with the core reset's complement. D1 is
then its metal-only ECO on that D0, in its release 1.5 form. A0, B0, E0
and F0 keep the layouts of run "reset mend sign-off".

1 Base layouts
--------------

``eco/glt_base_rtl.patch`` takes the reset term out of ``core_start`` in a
copy of the RTL, as the reset read test's known-bad copy did. Synthesis of
that copy gave 50,304 cells, 13,765 of them registers, as netlist B. In a
scratch folder, A0's floorplan of it and C0's stages to the final database
gave C0's final DEF ``b4b3d65ea78c``, byte for byte that of release 1.5.
D0's stages gave ``134cbb89feff`` where release 1.5 has ``e44fca37c20f``.
The spare placement reads the nets that D1's tap finder names, and the
finder of the mend taps each STATUS register's data input, where release
1.5's tapped the input of the inverter that drives it. With release 1.5's
finder D0 gave ``e44fca37c20f``. The finder now takes the inverter's
input where an inverter drives the register, as in netlist B, and the
data-input net otherwise, as in E0's and F0's netlists, and D1's gate list
is release 1.5's again. The gate list of the mend's D1, which only a D0 of
the mended netlist needs, is kept as ``flow/retired/d1_netlist_h.patch``
and runs at commit eebfdf5.

2 ECO stage
-----------

``flow/eco_mend.tcl`` runs on the routed database of each revision and
writes ``5_mend.odb``, which the finish stage reads. It finds the AND3
from ``ack_q``, ``busy_q`` and the request synchronizer through buffers and
the request's inverter, puts an AND4 of the same drive and flavour in its
place under its name, connects the fourth input to a copy of the core
reset's complement, legalizes that cell alone with every other cell locked,
puts back the fillers and decaps clear of it and routes its five nets again
(specification, section 15.6).

The first form took the copy whose driver lay nearest, ``net86121`` in C0,
8.3 um away but eight buffers down the reset tree. Extracted, the path
from the synchronizer through it and the AND4 into ``map_dir_q`` missed
setup by 9.18 ps::

   69.88  777.82 ^ _054821_/Y (AND4x2_ASAP7_75t_R)
          1107.78   data arrival time

The stage now ranks the copies by arrival at their driver plus 1 ps for
each um, tries the first six on the D input on estimated wires, and keeps
the one with the most setup slack at D. In both revisions that is the
synchronizer's QN net itself::

   C0  mend: reset copy _013428_     arrival  397.30 ps,  42.50 um away, setup slack at D  292.88 ps
   C0  mend: _054821_ placed at (113.616, 45.360) um, 0.432 um from the AND3
   D0  mend: reset copy _013428_     arrival  368.93 ps,  49.84 um away, setup slack at D  255.62 ps
   D0  mend: _054821_ placed at (116.262, 47.520) um, 0.000 um from the AND3
   C0  mend: nets rerouted      5 (_013424_, _013425_, _013428_, _019372_, _019373_)

Each detailed route of the five nets left no marker. The router's worst
slacks of the final databases are those of the base ones, +8.65 ps of
setup and +4.92 ps of hold in C0 and +12.61 and +4.71 ps in D0, since no
worst path runs through the AND4.

The stage was seen to fail on a database that already holds the term:
run on release 1.6's routed C0, it stopped with
``mend: 0 AND3 cells of the request, ~busy_q and ~ack_q, not one``. The
equivalence script of ``make equivalence``, run by hand on C0's final
netlist against the RTL, gave ``EQUIVALENT`` in 11 s, and on the netlist
of the scratch base layout of section 1, before the ECO,
``NOT-EQUIVALENT``::

   bash tools/equivalence.sh WORK build/glt_c0/6_final.v build/glt/synth_stages 4 RTL_FILES

The filler and wire steps that the stage shares with B0's ECO moved into
``flow/eco_place.tcl``, and B0's final DEF stayed ``e438191debc7``.

3 Layouts
---------

Run "core start ECO layouts" is ``make b0 c0 d0 d1 e0 f0 THREADS=8`` in
the working tree, with every stage redone whose inputs changed. A0's
finish stage ran again, since the finish script now reads the database
that ``ROUTE_DB`` names, and gave the same DEF, so B0 did not run. E0's
and F0's stages ran again, since the tap finder changed, and gave the same
DEFs as release 1.6. The final DEFs are listed below.

========  ================  ================  ====================
Revision  Release 1.6       Now               Same as
========  ================  ================  ====================
A0        ae05df9417a9      ae05df9417a9      release 1.6
B0        e438191debc7      e438191debc7      release 1.6
C0        9c0928c6789a      4e8463af49ab      new
D0        f7f6a95ec753      fc0a8a54fcd5      new
D1        57dc41b1b99e      5278f1589db8      new
E0        e83bd2aa8c27      e83bd2aa8c27      release 1.6
F0        53494839a181      53494839a181      release 1.6
========  ================  ================  ====================

D1's ECO took 19 spares, all of the register-port cluster, and changed 37
nets, and its comparison with D0 found no difference outside M1 to M4 and
their vias::

   eco: cells taken 19, nets changed 37
   compare: pass, 0 differences outside the rules, 9.7 s

Sign-off's power check alone, run on C0 and D0 before their whole
sign-off, read 27.411 and 27.554 mW.

4 Sign-off
----------

Run "core start ECO sign-off" is ``signoff run signoff/NAME.toml
--record`` on C0, D0 and D1 in turn, in the working tree at commit
ee6eac4, one level at a time. D0's power row and C0's own power key were
taken out of ``signoff/pending`` before D0's run. The runs took 24, 21 and
22 minutes, the first beside the own checks of the three revisions and the
second beside the supply-drop runs below. The verdicts were::

   SIGNOFF PASS glt_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable, since each run wrote its figures to
``runs/signoff.csv``. D0's power goal read::

   goals | power_mw | 27.554 (at most 27.68)

The figures are set below beside those of release 1.5 and release 1.6.

========  ====================  ====================  ==================  ==================  ===================
Revision  Setup at SS (ps)      Hold at FF (ps)       Power (mW)          Placed cells        Worst drop
========  ====================  ====================  ==================  ==================  ===================
C0        +12.3, +14.7, +12.3   +6.1, +4.9, +6.1      27.41, 27.56,       68,390, 68,119,     0.76, 0.84, 0.76 %
                                                      27.41               68,390
D0        +16.3, +9.4, +16.3    +3.5, +7.6, +3.5      27.55, 27.78,       68,608, 68,926,     0.70, 0.75, 0.70 %
                                                      27.55               68,608
D1        +16.3, +9.4, +16.3    +3.5, +7.6, +3.5      27.55, 27.78,       68,608, 68,926,     0.70, 0.75, 0.70 %
                                                      27.55               68,608
========  ====================  ====================  ==================  ==================  ===================

Each cell gives release 1.5, release 1.6 and this run in that order. The
worst data slews at SS are 77.1 ps for C0 and 67.7 ps for D0 and D1, and
the wire lengths 553,843 um, 547,771 um and 547,830 um. D1's frozen check
found no change to the base layers, the clock tree, the ports, pins, pin
order or outline, or the layers from V4 up.

``make own-checks-c0``, ``-d0`` and ``-d1`` at 8 threads on the same
layouts passed 6 of 6, 7 of 7 and 7 of 7 (checks notes, section 5).

5 Supply drop
-------------

Run "core start ECO supply drop" is ``make supply-drop-c0 supply-drop-d0
supply-drop-d1`` and ``make supply-drop-table`` on the same layouts, with
3 mW on each page buffer beside 1 mW on each map store. C0 took 51.41 mW
and D0 and D1 51.55 mW, with at most 0.79 % of drop on each (VSS, at
``u_prog.u_pgbuf.u_pb3.u_macro``), so E0's 0.98 % of run "Supply drop of
the mended A0 to E0" stays the largest of the six.

6 Documents
-----------

The specification tells the register handshake as it is (sections 11.2 and
15.6) and no longer how it came about in sections 11.2, 15, 16 and 17, and
the README's section 1 no longer repeats the closed item of its section 4.
The history of the fault and its mend stands in the record "Reset mend"
and in this record.
