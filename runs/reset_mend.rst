Reset mend
==========

A register read of CONTROL, STATUS or a counter whose request fall had not
yet passed the core's request synchronizer when a core reset began was
acknowledged with 0 on every revision. The core side of ``glt_cmd_cdc``
cleared ``busy_q`` and ``ack_q`` in reset but kept ``core_start`` live, so
the request level still high at the core started an access on every
``clk`` edge of the reset, and ``response_q``, which has no reset, took
the reset values while the register side was taking the answer across.
The mend adds ``~rst`` to ``core_start`` in the RTL that every revision
shares. The STATUS clear, the CONTROL write and the map command start act
only through ``core_start``, so none of them acts in reset now. An access
can still be performed on edge 2, before the reset reaches the core's
logic, and edge 3 clears its effect. A map command already in flight whose
store acknowledges just before edge 3 loads ``response_q`` on that edge
through the busy term, while ``ack_q`` is cleared, so the register side
never takes that answer and the command is performed again after the
reset. This record holds the test, the layouts of the seven revisions
from the mended RTL, the two changes of the flow that they needed, and
their sign-off (run "reset mend sign-off").

1 Test
------

``make test-reset-read`` sweeps a 20 ns core reset in 150 ps steps across
a read of each register (tests notes, section 3). Before and after the
mend it gave the counts below on A0's RTL, 2,136 reads a register. The
unmended RTL is kept as ``eco/glt_base_rtl.patch``, and the
target requires that copy to fail.

==================  ================  ================  ================
Register            Failed, before    Failed, after     Repeated after
                                                        the reset, after
==================  ================  ================  ================
CONTROL             598               0                 118
STATUS              597               0                 117
READ_FRAME_ERRORS   594               0                 115
==================  ================  ================  ================

Every failed read returned 0 and was acknowledged 4.5 to 5.9 ns before
core edge b+3, with the reset falling 6.75 to 18.0 ns after the rise of
``rp_req``. D1's, E0's and F0's copies pass with the same counts (E0's
at 800 ps differ by the phase of its clock).

2 Layouts
---------

Every revision was built again from the mended RTL with the committed flow
at 8 threads (``make gds b0 d0 d1 e0 f0 c0 THREADS=8``, run "reset mend
layouts"). Synthesis gave netlist H for A0 to D0, 50,449 cells against
netlist B's 50,294, and D1's, E0's and F0's netlists were synthesized
again from their patched copies. A one-gate change of the RTL moved the
cell count by 155, and every layout is new.

The first build stopped at D0's route stage, where the D1 tap finder
found each STATUS register's data input driven by an AOI21, not by the
inverter that it looks for (section 4). The other revisions reached GDS
with the router's final figures below, A0 with a setup miss (section 3).

========  =====================  =======  ======  ==============
Revision  Netlist                Setup    Hold    Cell area
========  =====================  =======  ======  ==============
A0        H                      -1.59    +8.61   24,265 um2
C0        H                      +13.09   +4.13   24,593 um2
E0        E0's, 48,882 cells     +26.06   +3.53   24,604 um2
F0        F0's, 46,945 cells     +17.42   +2.05   24,083 um2
========  =====================  =======  ======  ==============

Slacks are in ps at SS for setup and FF for hold, by the router's timing
of the final database. Areas hold cells and SRAMs, as in the table of
runs.

3 A0 setup
----------

A0's three failing ends ran from ``pg_in_tvalid`` into the program input
buffer (``out_valid_q`` at -1.59 ps, ``entry[0][417]`` and ``[422]``),
through the valid input's fan-out and a hold buffer that the tree stage's
hold repair had placed on the path::

   u_prog.u_input_skid.out_valid_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1079.20 1080.79   -1.59 (VIOLATED)
   u_prog.u_input_skid.entry[0][417]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1086.98 1088.16   -1.18 (VIOLATED)

The route stage repairs setup to the uncertainty alone, and it stopped at
+0.72 ps on the global routes. Detailed routing then took 2.3 ps back. A
run of the route and final stages from the saved tree with a setup margin
of 10 ps (run "A0 setup margin trial") repaired to +28.6 ps on the global
routes and ended at +25.7 ps of setup and +9.7 ps of hold, for 3 um2 of
cells. A0's settings now repair setup 10 ps beyond the uncertainty on the
global routes (``route_setup_margin``). C0 and the revisions after it keep
no margin, and their final DEFs were byte for byte the same after the
change.

4 D1 taps
---------

D1's change reads the next value of each STATUS bit. On netlist B it
tapped the input of the inverter that drove each STATUS register, which
carried the complement. On netlist H the data input is driven by an AOI21
that makes the next value itself, so no net carries the complement. The
tap is now the data-input net, and each direction's "error bit set on this
edge" is a NOR2 of the two next values and an INV, where it was one NAND2
of the complements. The change takes 20 gates and one flip-flop, two more
than on netlist B. The other taps (the CONTROL write select, the reset's
complement, the CONTROL address decode, ``core_start`` and the map-store
acknowledge) were found as before, ``core_start`` now at the AND4 that
holds the reset term.

The ECO took 20 spares of the register-port cluster and one INV of island
11 (``spare_i11_inv_0``, 8.3 um from the centre of the CONTROL and STATUS
registers, counted in x plus y), since the cluster holds six INVs, and
changed 40 nets. The held route left no marker, and the comparison
with D0 found no difference outside M1 to M4 and their vias::

   eco: cells taken 21, nets changed 40
   compare: pass, 0 differences outside the rules, 13.0 s

5 B0
----

The B0 ECO on the new A0 swapped three cells to LVT in place
(``_052074_``, ``hold36584`` and ``hold37540``) and moved none. The 19
exceptions of B0's frozen table named the input and hold buffers that the
ECO had moved on netlist B's A0, and sign-off's frozen check failed on
them, since they match no change here::

   fail listed: 19 frozen.except names that match no change: input25125, input25135, input25136, input25151, input25182 and 14 more

The exceptions were dropped, and the 3% limit is taken of the new A0's
75,553 standard cells (2,266).

6 C0 and D0 power
-----------------

D0's sign-off failed on its power goal alone::

   fail power_mw: 27.781 (at most 27.68)

The goal is 1% over the 27.41 mW of release 1.1's C0, which the plan
takes D0's targets against. The mended netlist costs more power on every
revision (A0 27.76 mW against 27.54 mW, C0 27.56 mW against 27.41 mW),
and sign-off's power by instance puts D0's excess over the mended C0 in
its spares and their clock, listed below.

======================  =========  =========  =========
Group                   C0         D0         D0 - C0
======================  =========  =========  =========
clock-tree buffers      3.664 mW   3.803 mW   +0.139
spare cells             none       0.106 mW   +0.106
flip-flops              10.661 mW  10.672 mW  +0.011
repair buffers          2.885 mW   2.870 mW   -0.015
other logic             1.823 mW   1.808 mW   -0.015
SRAMs                   6.488 mW   6.487 mW   0
======================  =========  =========  =========

The final tree holds 618 buffers in D0 against 539 in C0. Run "D0 tree
probe" (``make tree-probe-d0 THREADS=8``, ``flow/tree_probe.tcl``) built
the tree as the tree stage builds it, on the placed databases of section
2, and wrote nothing back. It gives the share of the 74 spare flip-flops::

   c0    tree probe: spares kept, 537 tree buffers, 479 leaves
   kept  tree probe: spares kept, 618 tree buffers, 534 leaves
   cut   tree probe: spares cut, 579 tree buffers, 504 leaves

The first line is C0's placement, the second D0's, which reproduces D0's
tree, and the third D0's with the spare flip-flops' clock pins cut after
the load. The spares' clock takes 39 of the 81 buffers and D0's placement
the other 42. Taken by the share of buffers, the spares' 39 cost about
0.07 mW of the tree's 0.139 mW, and with the spare flip-flops' 0.106 mW
about 0.17 mW, more than the 0.12 mW between the mended C0 and the goal.
This is an estimate from the buffer counts: no power was computed on the
probe's trees. D0 therefore lies 0.82% over the mended C0,
inside the 1% of the plan's rule, and 0.37% over the figure that the plan
fixed. A D0 layout in a scratch folder whose setup repair gave back the
slack beyond its target, the setting of run "F0 power 1", read 27.75 mW
in sign-off's power check alone (run "D0 power trial"). It also moved the
map-store acknowledge's inverter behind a repair buffer, where D1's tap
finder did not look. The same setting on C0, whose power target is to stay below
the 27.54 mW of release 1.0's A0 and which reads 27.56 mW, gave 27.69 mW
(run "C0 power trial"), so the setting moves power by no more than a new
placement does, in either direction. Both misses stand in
``signoff/pending`` with their causes, and C0 and D0 keep the layouts of
section 2.

7 Sign-off
----------

E0, the first layout to finish, ran through sign-off once before the
flow's route stage changed (run "E0 mend trial sign-off"). Every check
passed but the record, whose setup row still held release 1.5's +6.5 ps
against +26.8 ps. The final DEFs of C0 to F0 did not change after that.

Run "reset mend sign-off" is ``signoff run signoff/NAME.toml --record``
on each level in turn, in the working tree at the layouts of section 2,
one level at a time. The verdicts are listed below.

::

   SIGNOFF PASS glt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL glt_d0 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_f0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN glt_d0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glt_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable, since each run wrote its figures to
``runs/signoff.csv``. D0's first run failed on its power goal (section 6),
and D0 ran again with the row of that miss in ``signoff/pending``, which
gave the OPEN verdict above on the same figures. A first run of D1 was
stopped in its DRC check when D0's power miss was found, so that the D0
trial could run. Its second run failed its size, equivalence and
gate-level checks, since ``signoff run`` had been called directly and D1's
synthesized netlist, which ``make signoff-d1`` builds first, was missing::

   SIGNOFF FAIL glt_d1 (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, levels, faults, record

``make synth-d1`` built it, and D1 ran a third time. The runs took 20 to
30 minutes each, one at a time, beside the supply-drop runs and, from F0
on, a CI run of another clone.

The figures are set below beside those of release 1.5.

========  ==================  ==================  ===================  ==================  ==============
Revision  Setup at SS (ps)    Hold at FF (ps)     Power (mW)           Placed cells        Worst drop
========  ==================  ==================  ===================  ==================  ==============
A0        +23.5 -> +30.7      +8.3 -> +9.4        27.54 -> 27.76       74,155 -> 75,553    0.70 -> 0.65 %
B0        +23.3 -> +31.1      +5.1 -> +4.4        27.54 -> 27.76       74,192 -> 75,553    0.70 -> 0.65 %
C0        +12.3 -> +14.7      +6.1 -> +4.9        27.41 -> 27.56       68,390 -> 68,119    0.76 -> 0.84 %
D0        +16.3 -> +9.4       +3.5 -> +7.6        27.55 -> 27.78       68,608 -> 68,926    0.70 -> 0.75 %
D1        +16.3 -> +9.4       +3.5 -> +7.6        27.55 -> 27.78       68,608 -> 68,926    0.70 -> 0.75 %
E0        +6.5 -> +26.8       +7.5 -> +3.9        30.48 -> 30.53       68,482 -> 67,959    0.91 -> 0.98 %
F0        +21.2 -> +19.6      +3.9 -> +3.2        47.72 -> 47.70       63,672 -> 63,604    0.69 -> 0.92 %
========  ==================  ==================  ===================  ==================  ==============

Hold of A0 is taken at the 5 ps uncertainty of the A0 rules, and of the
others at the 10 ps of the B0 rules. F0's power holds the 24 mW that its
limits add to the page buffers, and its drop is taken at that power. The
worst data slews at SS are 79.0 ps for A0 (limit 100 ps) and 71.6, 67.9,
78.3, 67.4 and 73.1 ps for B0, C0, D0, E0 and F0 (limit 80 ps). The own
checks passed 46 of 46 on the same layouts (checks notes, section 5).

8 Hand-off
----------

``make handoff readback THREADS=8`` wrote the views and hand-off folders of
the seven revisions from the same layouts, in the working tree, clean at
commit 2144649 (run "reset mend hand-off", 6 minutes). No layout stage
ran again, and the final DEFs kept their sums. The read-back ended in
``Result: PASS, 101 checks, 0 failed`` in each folder, and every manifest
gives commit 2144649 with a clean working tree.

9 Not checked
-------------

The layouts ran from floorplan to GDS in one command each, so they were
read after their detailed routes, not at the tree or on the global routes
before them. Each revision was laid out once from the mended RTL, and A0
twice. The figures rest on the SRAMs' typical views, as in every earlier
run. The reset read test drives the register port and the core reset
synchronizer alone, with the map stores tied off.
