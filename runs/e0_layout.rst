E0 trials and layouts
=====================

E0 runs the core clock at 800 ps, with D1's function in its RTL, laid out
afresh on D0's floorplan and spare plan at the B0 rules (specification
section 17). This record holds the runs that set its RTL and layout: the
first trial of D1's patched RTL at 800 ps (run "E0 trial 1"), the first
layout of E0's own RTL (run "E0 layout 1") and its sign-off (runs "E0
layout 1 sign-off" and "E0 sign-off"), and three later trials for E0's
next stepping: clock gates on the output buffers' heads (runs "E0 trial
2" and "E0 trial 2 sign-off"), a lower setup floor for the port hold cells
(runs "E0 trial 3" and "E0 trial 3 sign-off") and both together (runs "E0
trial 4" and "E0 trial 4 sign-off"). Each trial was judged at the clock
tree with the router's estimated wires, by ``flow/trial_classes.tcl``::

   TRIAL_DB=BUILD/4_cts.odb TRIAL_OUT=BUILD/classes/cts.tsv BUILD=BUILD \
     FLOW_SETTINGS=flow/settings_e0.tcl ROUTER -threads 2 flow/trial_classes.tcl

The session times setup at SS and hold at FF with propagated clocks, the
derates and uncertainty of the E0 constraints, ``scan_en`` held at 0 and
the clock-gate and recovery checks on, and it reports power at SS with
the router's default activity, which compares trials with each other but
not with sign-off's figure on the workload at TT.

1 Trial 1, D1's RTL at 800 ps
-----------------------------

Run "E0 trial 1" synthesized D1's patched RTL with the E0 constraints and
laid it out through the clock tree on D0's floorplan chain in
``build/glt_e0_trial1``::

   make build/glt_e0_trial1/4_cts.odb E0_BUILD=build/glt_e0_trial1 E0_RTL_PATCHES= THREADS=8

Synthesis gave 49,901 cells and 13,766 registers, and estimated the clock
missed by 77 ps on a path from ``pg_out_tready``. At the clock tree the
layout held 69,454 cells, 5,550 of them SLVT (7.99%), against D0's 68,378
at the same stage. Timing repair at the tree left a worst setup slack of
-14.3 ps and a total of -3,349 ps. The classes that set E0's RTL changes
are listed below with the placement picture ``runs/e0_trial1_cts.png``.

=================================  =========  ==============================================
Class at SS                        Setup      Worst path
=================================  =========  ==============================================
all paths                          -14.3 ps   ``pg_out_tready`` to ``u_read.u_output``
                                              ``entry[1][144]``
``pg_out_tready``                  -14.3 ps   as above
``pg_in_tvalid``                   +0.5 ps    to ``u_prog.u_input_skid.entry[0][428]``
``nd_out_ready``                   +18.6 ps   to ``u_prog.u_output_skid.entry[0][202]``
register to register, clk          +18.3 ps   ``u_regport.read_frame_errors[0]`` to ``[31]``
read direction, register to        +21.7 ps   ``u_read.u_pgbuf.rd_slot_q`` to
register                                      ``u_read.u_output.entry[0][128]``
SRAM inputs                        +34.2 ps   to ``u_read.u_pgbuf.u_pb0`` ``wd_in[251]``
=================================  =========  ==============================================

The worst path runs from ``pg_out_tready`` through an input buffer and six
cells of the shifting buffer's fill and shift decode (NAND2, XOR2 and AND2
among them) into a tree of four buffers and two AO22 selects at entry 1,
276 ps inside the block against 263 ps available. The path from
``rd_slot_q`` is the same decode seen from the read side. Both the valid
inputs and the ready inputs reach every entry's enable, which is the cause
that the E0 plan names. The counters' worst path is their own 32-bit
carry. E0's RTL patch (``eco/glt_e0_rtl.patch``) therefore replaces the
shifting buffer with a head register and a ring whose enables come from
flip-flops (specification section 17.2), and registers the counters'
events beside them (section 17.3).

2 Layout 1, E0's RTL
--------------------

Run "E0 layout 1" is ``make e0`` at 8 threads on E0's patched RTL, with
the settings of D0 and the E0 constraints (``flow/settings_e0.tcl``), the
SRAM clock lead of 25 ps at FF and no option of its own beyond the list of
register-port nets that the spare guard holds (``flow/spares_e0.tcl``).
Synthesis gave 48,780 cells with the ten SRAMs and 13,772 registers and estimated the clock
missed by 3 ps, on the core reset's path to ``pg_in_tready``. The layout
took about 7 minutes. The classes at the tree are set against trial 1
below, with the placement picture ``runs/e0_layout1_cts.png``.

=================================  ==========  ==========
Class at SS, at the tree           Trial 1     Layout 1
=================================  ==========  ==========
all paths                          -14.3 ps    +7.2 ps
``pg_in_tvalid``                   +0.5 ps     +45.0 ps
``pg_out_tready``                  -14.3 ps    +34.9 ps
``nd_in_valid``                    +33.5 ps    +58.7 ps
``nd_out_ready``                   +18.6 ps    +66.9 ps
register to register, clk          +18.3 ps    +26.6 ps
from the register port             +18.3 ps    +32.2 ps
SRAM inputs                        +34.2 ps    +45.9 ps
SRAM outputs                       +142.1 ps   +130.3 ps
page-side outputs                  +14.4 ps    +7.2 ps
cells at the tree                  69,454      67,876
SLVT share at the tree             7.99 %      3.88 %
power at SS, default activity      120.2 mW    112.5 mW
of which combinational             53.5 mW     50.1 mW
of which sequential                34.0 mW     31.3 mW
of which clock                     6.3 mW      6.1 mW
of which SRAMs                     26.4 mW     25.0 mW
=================================  ==========  ==========

The power totals above were read again with four digits from the same
tree stages, rebuilt when trial 2 was added (the tree stage of trial 1
rebuilt by the command above gave the same classes and cells): they are
120.2 and 112.5 mW, where this record first gave 120.1 and 113.2 mW, and
trial 1's clock group is 6.3 mW where it first gave 6.4 mW.

The four handshake classes gained 25 to 49 ps each, and the layout met
setup at the tree with 3.88% SLVT cells where trial 1 needed 7.99% and
still missed. The worst path moved to the core reset synchronizer's path
to ``pg_in_tready``, an output that the reset clears one edge ahead of the
logic behind it (specification section 11.3). The router's figures after
each later stage were as follows::

   route: ---- global route            worst slack max 5.86   min -6.31
   route: ---- global route repaired   worst slack max 4.80   min 10.04
   route: ---- detailed route          worst slack max 9.19   min 5.50

Global routing had no overflow and detailed routing ended with no
violation, on 535,342 um of wire. The final layout holds 68,482 cells,
2,718 of them SLVT (3.97%). Its picture is ``doc/layout_e0.png`` (``make
picture-e0``).

3 Sign-off
----------

Run "E0 layout 1 sign-off" was ``signoff run signoff/glt_e0.toml`` on that
layout (final DEF d5dcccb586e4...). Every check passed but ``record``,
which found no row of glt_e0 in ``runs/signoff.csv`` yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for glt_e0: run once with --record, and commit it
   SIGNOFF FAIL glt_e0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run "E0 sign-off" repeated it with ``--record`` on the same layout, which
wrote the 17 rows of glt_e0 in ``runs/signoff.csv`` and passed::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glt_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of both runs are the same. They are set against D0 of release
1.2 below.

==========================================  ==================  ============  ============
Figure                                      Limit               D0            E0
==========================================  ==================  ============  ============
Core period                                 888.8 ps, 800 ps    888.8 ps      800 ps
Setup WNS at SS, func                       at least 0          +16.3 ps      +6.5 ps
Hold WNS at FF, 10 ps uncertainty           at least 0          +3.5 ps       +7.5 ps
Placed cells, spares included               at most 75,000      68,608        68,482
Synthesized cells, SRAMs not counted        recorded            50,294        48,770
Power on the workload at TT                 at most 33.0 mW     27.55 mW      30.48 mW
Static IR drop                              at most 3 %         0.70 %        0.91 %
Clock latency at SS (sign-off)              recorded            253.7 ps      255.4 ps
Port skew at port registers                 at most 40.0 ps     19.9 ps       14.4 ps
Wire length                                 recorded            547,725 um    535,342 um
Line and branch coverage                    90 %                100 %         100 %, 100 %
Mutants caught, all and control             26/30, 14/20        30/30, 19/20  30/30, 19/20
==========================================  ==================  ============  ============

The worst setup path runs from ``pg_out_tready`` through its input buffer,
the OR gate of the head's load and a tree of four buffers into an AO32
select of ``u_read.u_output.head[316]``, +6.5 ps. One cell of that tree is
a hold buffer (BUFx2, 31.7 ps), which the port's hold margin of the layout
constraints put there. The worst hold path, +7.5 ps, is at FF.

Power is split below by the groups of sign-off's report, beside D0's on
the same workload at TT (``make power-split``). The total grows by
10.6 %, against the 11.1 % of the faster clock, the clock network and the
combinational group by 15 %, the sequential group by 12.8 % and the SRAMs
with the map stores' fixed 2 mW by 3.6 %.

==========================  ==========  ==========
Group                       D0          E0
==========================  ==========  ==========
total                       27.55 mW    30.48 mW
clock network               3.66 mW     4.21 mW
sequential                  10.75 mW    12.13 mW
combinational               4.65 mW     5.35 mW
SRAMs and map-store adder   8.49 mW     8.80 mW
leakage, all groups         1.33 mW     1.34 mW
==========================  ==========  ==========

The 2,718 SLVT cells leak 0.034 mW on the workload at TT, against an
estimated 0.003 mW for the same cells in LVT, so SLVT adds about 0.030 mW
of leakage (``make power-split``, which scales each cell by the mean of its
Liberty states).

The own checks passed 7 of 7 on this layout (``make own-checks-e0``): the
floorplan check 11 of 11 and 10 of 10 on the final DEF, the scan shift of
15,458 bits through 33 chains with no mismatch, the reset check with
``clk`` at 800 ps, the latency assertion 512 times with no failure, the
clock insertion delay at SS of 289.5 ps with derates and a worst clock
transition of 68.4, 61.4 and 59.5 ps at SS, TT and FF, 3.97 % SLVT cells
and 2,109 hold buffers at 1.56 % of the cell area, and the spare check
with 538 spare cells, every standard cell within 23.79 um of a spare
group, 74 spare flip-flops on their nearest chains and 19 register-port
nets at most 49.3 ps at SS.

4 Clock tree and SRAM clock lead
--------------------------------

E0 keeps D0's tree settings (LVT buffers, leaves of up to 32 sinks within
50 um) and used no useful skew, since setup was met at the tree without
it. The SRAM clock lead was derived again at 800 ps on layout 1. The lead
of 25 ps at FF that C0 set for hold is paid from the SRAM input setup
slack at SS, which kept +45.9 ps at the tree and +130.2 ps after routing
with that lead. The lead therefore stays at 25 ps, and the hold classes of
the SRAM inputs are given in the record "Closure by path class", section 7.
The run "D0 clock trace" (record "Cell census", section 5.1) found that
the hold at the write data of ``u_read.u_pgbuf.u_pb1`` depends on how the
tree builder clusters the staging registers' clock gates, which E0 draws
anew. ``make sram-hold`` on layout 1 gives E0's figures for that SRAM in
the record "Closure by path class", section 7.

5 Trial 2, clock gates on the output heads
------------------------------------------

Review finding E1 names two ways to cut the live ready's fan-out on the
output side: a select tree into the head bits, which E0 uses, or clock
gates on groups of the head register with the ready in their enable. Run
"E0 trial 2" built the second on E0's RTL, after the release run, to set
the two side by side at the tree. Its patch (``eco/glt_e0_trial2_gates.patch``,
applied after E0's and not part of E0) clocks the kept head bits of the
``pg_out`` and ``nd_out`` buffers from one ``glt_clock_gate`` for each
group of 32 bits, with the head's load as the enable and ``scan_en`` as
the test enable, 34 gates in all. The cleared last bit keeps its select::

   make build/glt_e0_trial2/4_cts.odb E0_BUILD=build/glt_e0_trial2 \
     E0_RTL_PATCHES="eco/glt_e0_rtl.patch eco/glt_e0_trial2_gates.patch" THREADS=8

Synthesis gave 47,709 cells and 13,772 registers and estimated the clock
missed by 7 ps, on the core reset's path to ``pg_in_tready`` as in layout
1. Placement and the tree took under a minute. The locked testbench with
D1's locked bench patch passed on the trial's RTL (``signoff run --only
design,bench,coverage,mutants`` with the E0 configuration pointed at the
trial's design description, not committed): 16 of 16 bench items, the
coverage items and the mutant items, with the same surviving control
mutant (``map_start`` stuck at 1). Both columns below come from
``flow/trial_classes.tcl`` at the tree, layout 1's from the tree stage of
run "release 1.3", whose final DEF is that of layout 1. The picture is
``runs/e0_trial2_cts.png``.

=================================  ==========  ==========
Class at SS, at the tree           Layout 1    Trial 2
=================================  ==========  ==========
all paths                          +7.2 ps     +14.1 ps
``pg_out_tready``                  +34.9 ps    +36.0 ps
of which into a head gate          none        +58.9 ps
``nd_out_ready``                   +66.9 ps    +96.7 ps
``pg_in_tvalid``                   +45.0 ps    +20.6 ps
``pg_in_tdata``                    +76.9 ps    +25.3 ps
``nd_in_valid``                    +58.7 ps    +28.3 ps
register to register, clk          +26.6 ps    +14.1 ps
SRAM inputs                        +45.9 ps    +123.3 ps
page-side outputs                  +7.2 ps     +47.6 ps
hold at FF, all paths              -0.1 ps     +5.2 ps
cells at the tree                  67,876      63,676
SLVT share at the tree             3.88 %      2.32 %
clock gates                        26          60
power at SS, default activity      112.5 mW    108.6 mW
of which combinational             50.1 mW     46.3 mW
of which sequential                31.3 mW     31.4 mW
of which clock                     6.1 mW      6.3 mW
=================================  ==========  ==========

The gates take the ready's fan-out off the data path: the worst path from
``pg_out_tready`` now ends at the ring's write pointer, and those into the
gates' enables keep +58.9 ps, against +34.9 ps into the select tree of
layout 1. The trial holds 4,200 cells fewer at the tree, 1,153 SLVT cells
fewer and 3.9 mW less at SS with the router's default activity. The
input-side classes and the register-to-register class lost 12 to 52 ps
on this placement, with no change of their logic, which shows how far one
placement of this netlist moves from another. The trial's worst path is
register to register in the program direction.

The trial was then routed with the same command and ``6_final.def`` in
under a minute. The router gave +12.3, +1.6 and +4.8 ps of setup after
global route, its repair and detailed route, with no violation. Run "E0
trial 2 sign-off" was ``signoff run`` on a copy of E0's configuration that
names the trial's folder, its design description and the released A0 DEF
as the frozen start, with its own ``--out``. The copy was not committed
and was removed after the run. Every check passed but ``record``, which
has no row for the copy's name::

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL glt_e0_trial2_tmp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks passed 7 of 7 on it (``make own-checks-e0`` with the
trial's folder). Its figures are set against E0's below.

==========================================  ============  ============
Figure                                      E0, layout 1  Trial 2
==========================================  ============  ============
Setup WNS at SS, func (sign-off)            +6.5 ps       +21.1 ps
Hold WNS at FF (sign-off)                   +7.5 ps       +5.7 ps
Placed cells, spares included               68,482        63,939
Synthesized cells, SRAMs not counted        48,770        47,699
Power on the workload at TT                 30.48 mW      30.67 mW
of which clock network                      4.21 mW       4.43 mW
of which sequential                         12.13 mW      12.18 mW
of which combinational                      5.35 mW       5.26 mW
Static IR drop                              0.91 %        0.83 %
Wire length                                 535,342 um    533,804 um
Clock insertion at SS, own check            289.5 ps      288.2 ps
Clock transition at SS, own check           68.4 ps       61.4 ps
SLVT share, own check                       3.97 %        2.36 %
Hold buffers, share of cell area            1.56 %        1.43 %
Register-port nets at SS, spare check       49.3 ps       56.6 ps
==========================================  ============  ============

The gated heads give 14.6 ps more setup margin, 4,543 cells fewer and a
shorter worst clock transition, for 0.19 mW more on the workload, of
which the clock network takes 0.23 mW more with its 34 added gates. The trial
is signable by every check but the record. E0 stays layout 1, which is
signed off, recorded and released in release 1.3, and the gated heads are
the candidate cut for the next stepping of E0.

6 Trials 3 and 4, the port hold cells' setup floor
--------------------------------------------------

The census of layout 1 (record "Cell census", section 6) traced 682 of its
1,556 repair hold buffers to the paths from the input ports into their
buffers' head and ring registers. The tree stage puts a hold cell behind an
input port only while the port keeps its setup slack above a floor, set to
150 ps for C0 at 888.8 ps. The input budgets are fixed in ps, so at 800 ps
every input port keeps 88.8 ps less setup slack, and layout 1 left 483
ports under the port hold target where D0 left 39. Trial 3 lowers the floor
to 60 ps, so that the hold cells reach the ports whose path inside the
block is as long as the 150 ps floor allowed at D0's period, and changes
nothing else (``flow/settings_e0_trial3.tcl``). Its netlist is that of
layout 1, byte for byte. Trial 4 adds the same floor to trial 2's gated
heads. Each was laid out from its sources to the final DEF in about three
and a half minutes at 8 threads::

   make build/glt_e0_trial3/6_final.gds E0_BUILD=build/glt_e0_trial3 \
     E0_SETTINGS=flow/settings_e0_trial3.tcl THREADS=8
   make build/glt_e0_trial4/6_final.gds E0_BUILD=build/glt_e0_trial4 \
     E0_SETTINGS=flow/settings_e0_trial3.tcl \
     E0_RTL_PATCHES="eco/glt_e0_rtl.patch eco/glt_e0_trial2_gates.patch" THREADS=8

The classes at the tree, from ``flow/trial_classes.tcl``, are set below
beside those of layout 1 and trial 2. The session now also counts the
cells at the tree as the cell-mix check does, without taps, fillers, decaps
and SRAMs, and it gave the counts and SLVT shares of this record for all
five tree databases. The pictures are ``runs/e0_trial3_cts.png`` and
``runs/e0_trial4_cts.png``.

=================================  ==========  ==========  ==========  ==========
At the tree                        Layout 1    Trial 3     Trial 2     Trial 4
=================================  ==========  ==========  ==========  ==========
port hold cells                    553         1,076       553         1,083
ports still under the target       483         96          536         218
setup at SS, all paths             +7.2 ps     +7.4 ps     +14.1 ps    +13.8 ps
``pg_in_tvalid``                   +45.0 ps    +53.1 ps    +20.6 ps    +13.9 ps
``pg_in_tdata``                    +76.9 ps    +49.7 ps    +25.3 ps    +34.1 ps
``pg_out_tready``                  +34.9 ps    +36.2 ps    +36.0 ps    +19.9 ps
``nd_in_valid``                    +58.7 ps    +57.7 ps    +28.3 ps    +34.6 ps
``nd_in_data``                     +137.7 ps   +108.2 ps   +126.1 ps   +93.8 ps
``nd_out_ready``                   +66.9 ps    +74.4 ps    +96.7 ps    +88.5 ps
register to register, clk          +26.6 ps    +22.7 ps    +14.1 ps    +13.8 ps
hold at FF, all paths              -0.1 ps     -0.2 ps     +5.2 ps     +5.2 ps
cells at the tree                  67,876      67,383      63,676      63,110
SLVT share at the tree             3.88 %      3.44 %      2.32 %      2.21 %
power at SS, default activity      112.5 mW    112.3 mW    108.6 mW    108.8 mW
of which combinational             50.1 mW     49.8 mW     46.3 mW     46.4 mW
of which sequential                31.3 mW     31.3 mW     31.4 mW     31.4 mW
of which clock                     6.1 mW      6.1 mW      6.3 mW      6.5 mW
of which SRAMs                     25.0 mW     25.0 mW     24.5 mW     24.5 mW
=================================  ==========  ==========  ==========  ==========

The lower floor doubled the port hold cells in both netlists and cut the
ports left under the target to 96 and 218. The hold cells cost the data
inputs 27 ps (``pg_in_tdata``) and 29 ps (``nd_in_data``) of setup in
trial 3, which both keep over 49 ps, and the worst path stayed the core
reset's path to ``pg_in_tready`` at +7.4 ps. In trial 4, ``pg_out_tready``
lost 16 ps against trial 2 with no change of its logic, as the input-side
classes of trial 2 moved against layout 1 (section 5). The router's figures
after the tree are set below, with the hold buffers that each routed layout
holds: the port hold cells of the tree stage and the repair hold buffers
that ``make hold-sources`` traces on the final database.

=================================  ==========  ==========  ==========  ==========
Routed                             Layout 1    Trial 3     Trial 2     Trial 4
=================================  ==========  ==========  ==========  ==========
setup after global route           +5.9 ps     +11.4 ps    +12.3 ps    +4.5 ps
hold after global route            -6.3 ps     -3.9 ps     +1.4 ps     +0.2 ps
setup after detailed route         +9.2 ps     +10.9 ps    +4.8 ps     +24.4 ps
hold after detailed route          +5.5 ps     +5.8 ps     +6.2 ps     +6.6 ps
port hold cells                    553         1,076       553         1,083
repair hold buffers                1,556       319         1,313       226
hold buffers in all                2,109       1,395       1,866       1,309
=================================  ==========  ==========  ==========  ==========

Hold repair bought 1,237 buffers fewer in trial 3 than in layout 1 and
1,087 fewer in trial 4 than in trial 2. Of trial 3's 319, 163 still lie on
paths from the input ports into the program input buffer's ring and head,
against 639 in layout 1. Global and detailed routing ended with no
overflow and no violation in both trials.

Both trials were run through sign-off as trial 2 was, on a copy of E0's
configuration that names the trial's folder and design description and
the released A0 DEF as the frozen start, with its own ``--out``, and each
copy was removed after its run. Run "E0 trial 3 sign-off" passed every
check but ``record``, which has no row for the copy's name::

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL glt_e0_trial3_tmp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run "E0 trial 4 sign-off" ended the same way::

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL glt_e0_trial4_tmp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The layouts that were signed off were built at 8 threads and then laid out
again at 4 and 2 threads by the make call that wrote their GDS, since the
thread count is an input of every layout stage. Both trials were therefore
laid out once more in fresh folders with the commands above at 8 threads,
which gave the same tree and final DEFs byte for byte (final DEFs
1d753bf8ae63... for trial 3 and 827e0e6d7d4e... for trial 4).

The own checks passed 7 of 7 on both (``make own-checks-e0`` with the
trial's folder and settings). The figures of sign-off and the own checks
are set against layout 1's and trial 2's below.

==========================================  ==========  ==========  ==========  ==========
Figure                                      Layout 1    Trial 3     Trial 2     Trial 4
==========================================  ==========  ==========  ==========  ==========
Setup WNS at SS, func (sign-off)            +6.5 ps     +7.0 ps     +21.1 ps    +43.8 ps
Hold WNS at FF (sign-off)                   +7.5 ps     +7.5 ps     +5.7 ps     +5.6 ps
Placed cells, spares included               68,482      67,686      63,939      63,599
Power on the workload at TT                 30.48 mW    30.40 mW    30.67 mW    30.65 mW
of which clock network                      4.21 mW     4.20 mW     4.43 mW     4.49 mW
of which sequential                         12.13 mW    12.14 mW    12.18 mW    12.18 mW
of which combinational                      5.35 mW     5.26 mW     5.26 mW     5.18 mW
Static IR drop                              0.91 %      0.85 %      0.83 %      0.83 %
Wire length                                 535,342 um  533,443 um  533,804 um  546,462 um
Clock insertion at SS, own check            289.5 ps    288.9 ps    288.2 ps    288.9 ps
Clock transition at SS, own check           68.4 ps     69.9 ps     61.4 ps     62.4 ps
SLVT share, own check                       3.97 %      4.60 %      2.36 %      2.25 %
Hold buffers, own check                     2,109       1,395       1,866       1,309
Hold buffers, share of cell area            1.56 %      1.09 %      1.43 %      1.08 %
Register-port nets at SS, spare check       49.3 ps     47.6 ps     56.6 ps     51.5 ps
==========================================  ==========  ==========  ==========  ==========

The lower floor takes 714 hold buffers out of layout 1's netlist (34 %)
and 557 out of trial 2's (30 %), with the hold slack at FF unchanged
within 0.2 ps and 0.08 mW less on the workload in trial 3. The worst setup
path of all four layouts runs from ``pg_out_tready``, into the read output
head in layout 1 and into the output buffer's registered ready in the
three trials. It kept +7.0 ps in trial 3, where the lower floor also moved
the SLVT share up from 3.97 % to 4.60 %, and +43.8 ps in trial 4 against
trial 2's +21.1 ps. Trial 4's worst hold path is a scan input at FF, +5.6
ps, and its wire grew by 2.4 % over trial 2's. Trial 4 is the lowest in
cells and hold buffers and the highest in setup margin of the four routed
E0 layouts, for 0.17 mW more than layout 1 on the workload, still 2.35 mW
under the goal. Neither trial is released. E0 stays layout 1 of release
1.3, and trial 4's two changes are the candidates for E0's next stepping.

7 Not checked
-------------

* The trials were judged with the router's estimated wires at the tree,
  and their power with its default activity at SS. Trial 1 was not
  routed. Layout 1 and trials 2 to 4 were routed and run through
  sign-off, and only layout 1 is released.
* Each trial ran once. Trial 2 showed classes that its change does not
  touch moving by 12 to 52 ps from one placement to another, so the setup
  figures of trials 3 and 4 tell less than their hold buffer counts. The
  floor of 60 ps is the only lower value tried.
* The select tree of layout 1 was chosen over clock gates on groups of the
  head register (review finding E1) before the clock-gate variant was
  built. Trial 2 built that variant after the release run. Every sign-off
  check but the record passed on it, and so did the own checks, with more
  setup margin and fewer cells but more power than layout 1. It is not
  released.
* Power, drop and every SRAM path rest on the SRAMs' typical views and
  are estimates.
* The LVT figure of the SLVT leakage is an estimate from the Liberty
  states, not a second power run.
