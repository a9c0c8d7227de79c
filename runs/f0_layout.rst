F0 trials and layout
====================

F0 is E0's RTL at 888.8 ps in the smaller outline of specification
section 18, laid out on a floorplan of its own at the B0 rules with D0's
spare plan. This record holds the runs that drew that floorplan (runs "F0
trial 1" to "F0 trial 5"), the full sign-off of trial 3 (run "F0 trial 3
sign-off"), the runs on trial 5's floorplan that went after the power goal
(runs "F0 trial 5 power" and "F0 power 1" to "F0 power 4") and the
sign-off of the layout that release 1.4 kept (run "F0 sign-off"). That
layout was never signed off, and the layout of record "F0 closure"
supersedes it.

F0's netlist was synthesized once from E0's patched copies with the B0
constraints at 888.8 ps (``make synth-f0``): 49,272 cells, 13,772 of them
registers, 20,546 um2 with the SRAMs, and the clock met by the estimate
with 1 ps in hand. Every trial lays out that netlist. A trial is judged on
its clock-tree database before any detailed route (``make trial-f0``):
``flow/trial_classes.tcl`` times the path classes at SS for setup and FF
for hold with the router's estimated wires, scan_en held at 0, OCV, the
uncertainty and the clock-gate and recovery checks, and reports power at
SS with the router's default activity, and ``flow/trial_route.tcl`` routes
the tree database globally with the route stage's layers and adjustments,
times the classes again on the routes and counts overflowed edges and cell
density in the floorplan's regions. Each trial's folder was laid out at 8
threads from its sources::

   make build/glt_f0_trialN/4_cts.odb F0_BUILD=build/glt_f0_trialN THREADS=8
   make trial-f0 F0_BUILD=build/glt_f0_trialN TRIAL_OUT=build/glt_f0_trialN/trial THREADS=8

Trial 1 was placed and its tree built before the region estimate of
specification section 18.3 was written down. The estimate does not depend
on it, and trial 1's floorplan was estimated afterwards with the same
script (section 2).

1 Trials 1 to 5
---------------

The floorplan of each trial is the committed ``flow/floorplan_f0.tcl`` of
the trial's commit. Each trial changed what the one before showed, as set
below.

=====  ================================================================  =========================================
Trial  Change                                                            Reason
=====  ================================================================  =========================================
1      columns 8.64, 22 (channel), 24.0 um; map stores in the middle     the region plan of section 18.3
       column; C0's port hold setup floor of 150 ps
2      channels 26 um; west 6.48 and middle 21.6 um; setup floor 60 ps   14 edges overflowed in the read channel at
                                                                         70%; 245 ports under the hold target
3      channels kept at 45% during global placement                      18 edges overflowed in both channels,
                                                                         61% and 68%: width drew cells
4      middle column 25.92 um, from the east column                      middle column at 70.5% at the tree and in
                                                                         the estimate, east column at 30%
5      channels kept at 40%                                              one read-channel edge overflowed at 41%
=====  ================================================================  =========================================

The figures at the clock tree and on the global routes are set below.

=================================  ========  ========  ========  ========  ========
Figure                             Trial 1   Trial 2   Trial 3   Trial 4   Trial 5
=================================  ========  ========  ========  ========  ========
cells at the tree                  65,455    65,283    65,646    65,198    65,441
SLVT share at the tree             1.56 %    1.39 %    1.35 %    1.32 %    1.50 %
port hold cells                    1,067     1,090     1,089     1,089     1,090
ports still under the target       245       134       15        21        816
setup at SS, all paths, tree       +36.8 ps  +6.5 ps   +24.0 ps  +31.2 ps  +2.2 ps
hold at FF, all paths, tree        +0.9 ps   +5.1 ps   -2.8 ps   +0.2 ps   +5.4 ps
setup on the global routes         +32.7 ps  +8.7 ps   +11.7 ps  +30.6 ps  +0.2 ps
hold on the global routes          -6.5 ps   -4.0 ps   -8.5 ps   -5.3 ps   +1.0 ps
overflowed edges                   14        18        0         1         0
power at SS, default activity      100.8 mW  102.4 mW  104.1 mW  103.7 mW  106.3 mW
of which sequential                29.1 mW   29.4 mW   29.8 mW   29.8 mW   29.6 mW
of which combinational             44.9 mW   44.4 mW   45.6 mW   45.7 mW   46.9 mW
of which clock                     5.7 mW    6.0 mW    6.1 mW    6.1 mW    6.1 mW
of which SRAMs                     21.2 mW   22.6 mW   22.6 mW   22.2 mW   23.7 mW
=================================  ========  ========  ========  ========  ========

The hold figures of the tree and the routes are those before the route
stage's hold repair, which mends them to 10 ps past the uncertainty. The
worst setup path of each trial at the tree is set below with the classes
that the ports' handshakes and the SRAMs give.

=================================  ========  ========  ========  ========  ========
Class at SS, tree                  Trial 1   Trial 2   Trial 3   Trial 4   Trial 5
=================================  ========  ========  ========  ========  ========
``pg_out_tready``                  +36.8 ps  +6.5 ps   +36.9 ps  +38.1 ps  +2.2 ps
``pg_in_tvalid``                   +53.1 ps  +43.6 ps  +75.6 ps  +77.5 ps  +31.7 ps
``nd_out_ready``                   +40.9 ps  +42.6 ps  +54.8 ps  +87.3 ps  +96.7 ps
register to register, clk          +38.8 ps  +53.3 ps  +24.0 ps  +31.2 ps  +34.6 ps
SRAM inputs                        +106.7    +130.4    +104.0    +134.6    +61.7 ps
                                   ps        ps        ps        ps
=================================  ========  ========  ========  ========  ========

The worst path of trials 1, 2 and 5 runs from ``pg_out_tready`` into the
read output buffer's head (``u_read.u_output.head``), and that of trials 3
and 4 between the bits of a register-port counter (``prog_frame_errors``,
``prog_chunks``). The ready input's class moves by up to 35 ps between
trials whose change does not touch it, as it did between E0's trials.

The cell density of each region at the tree and its overflowed edges on
the global routes are set below, in percent of the region's free row area
with the overflowed edges in parentheses where there are any.

==============  ===========  ===========  ========  ========  ========
Region          Trial 1      Trial 2      Trial 3   Trial 4   Trial 5
==============  ===========  ===========  ========  ========  ========
north, west     64.5         59.7         72.3      70.3      71.4
north, east     54.9         51.8         61.5      62.8      63.8
west column     32.8         28.5         45.6      41.1      46.5
program         63.8         60.8 (6)     36.5      37.7      35.5
cluster
middle column   54.9         61.0         70.5      62.8      64.4
read cluster    70.0 (14)    67.9 (12)    38.8      41.4 (1)  39.4
east column     48.3         43.9         65.4      64.4      65.0
south, west     63.4         63.3         67.4      67.8      68.6
south, east     56.0         57.4         62.7      64.6      65.1
==============  ===========  ===========  ========  ========  ========

The overflowed edges lay in the channels only, in rows where the macros'
M4 pins face each other (x = 160 to 173 um, y = 66 to 117 um in trial 1),
and each was over its adjusted capacity by one track with free tracks
beside it. Wider channels drew more cells into them (trial 2), and the
keep-out emptied them to 35 to 41% while the columns and bands took the
cells (trials 3 to 5). The pictures of the tree databases are
``runs/f0_trial1_cts.png`` to ``runs/f0_trial5_cts.png``.

2 Region estimate
-----------------

The estimate of specification section 18.3 puts no region of trial 4's and
5's floorplan above 55.8% before repair. On trial 1's floorplan it put the
middle column at 70.5% (``flow/region_estimate.py``, run on the
units of E0's placed database), which is what trial 4 changed. At the tree
the bands and the north regions stand 12 to 18 points above the estimate,
because the tree's 575 to 678 buffers, the 1,090 port hold cells behind the
input ports and the repairs land there, while the channels stand 10 points
above it under their keep-out.

3 Trial 3 sign-off
------------------

Trial 3 met every condition for detailed routing and was routed with no
violation (router: +12.8 ps setup, +6.4 ps hold). Run "F0 trial 3 sign-off"
(``signoff run signoff/glt_f0.toml --record``) passed 28 checks and failed
the power goal::

   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 52.273 (at most 51.55)
   SIGNOFF FAIL glt_f0 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup was met by +5.1 ps and hold by +4.7 ps, with 66,817 cells, an IR drop
of 0.79% at the supply budget and 558,517 um of wire. The power of each
group is set below against the expectation of specification section 18.8,
which scales E0's groups to 888.8 ps (``flow/power_expect.py``), and
against D0.

=================  ==========  ==========  ==========
Group              Expected    Trial 3     D0
=================  ==========  ==========  ==========
clock              3.786 mW    3.785 mW    3.664 mW
sequential         10.920 mW   11.086 mW   10.751 mW
combinational      4.819 mW    4.902 mW    4.652 mW
SRAMs              8.245 mW    8.501 mW    8.487 mW
total              27.770 mW   28.273 mW   27.554 mW
=================  ==========  ==========  ==========

The figures of the SRAMs and of the trial hold the map stores' 2 mW and
not the page buffers' 24 mW. By cell, the trial held 335 leaf buffers of
the clock tree (BUFx4) where D0 has 210 (+0.33 mW), and 2,424 buffers of
x10 to x16 where D0 has 887 (+0.46 mW, against 0.39 mW less in smaller
buffers). The tree stage's setup repair had sized 22,374 cells up and
1,591 down (+3.9% of area) to mend 756 ends, most of them on paths that
met, as the tree stage's log says, and it did the same in D0 and E0.

4 Power attempts on trial 5's floorplan
----------------------------------------

Trial 5's layout was routed (router: +46.0 ps setup, +4.9 ps hold, no
violation), and sign-off's power check alone on it gave 52.291 mW (run "F0
trial 5 power")::

   signoff run signoff/glt_f0.toml --only power -D f0=build/glt_f0_trial5 --out build/signoff/f0_power_t5

Each attempt below was laid out from its sources in a folder of its own on
trial 5's floorplan and measured by the same command, about six minutes a
run.

=======  ==============================================  =====================================  =========
Run      Change                                          Cause it answers                       Power
=======  ==============================================  =====================================  =========
power 1  setup repair gives slack beyond its target      the tree's sizing of every cell, most  52.067 mW
         back for area and power                         on paths that met
power 2  power 1 with clock leaves of 40 sinks within    trial 3's tree held 678 buffers        52.268 mW
         60 um                                           against D0's 535
power 3  power 1 with sizing limited to cells of at      x10 to x16 buffers at 2 to 4 times     52.196 mW
         most twice the area                             D0's count
power 4  power 1 with placement and repairs priced on    repairs priced power on default        see below
         the workload's port activity                    activity
=======  ==============================================  =====================================  =========

Power 1 took 0.22 mW off, from the combinational and clock groups (tree of
575 buffers, clock 3.591 mW). Power 2 built a tree of 511 buffers whose
longer leaf nets took 0.24 mW more in the clock group. Power 3 cut the
x16 buffers from 608 to 155 and the combinational group by 0.08 mW, but
its placement gave a tree of 645 buffers and 0.21 mW more clock power.
Power 4 drove the repairs with a VCD of the ports from the locked
testbench's workload run at 888.8 ps, which the router played on the
netlist: its own estimate of the workload at SS gave 22.4 mW against power
1's 22.3 mW, so it was not run through sign-off. The tree's buffer count
moves the clock group by about 0.2 mW from one placement to the next, as
much as any of the changes.

By group, power 1 stands against D0 as set below.

=================  ==========  ==========  ==========
Group              Power 1     D0          Difference
=================  ==========  ==========  ==========
clock              3.591 mW    3.664 mW    -0.073 mW
sequential         11.077 mW   10.751 mW   +0.326 mW
combinational      4.897 mW    4.652 mW    +0.245 mW
SRAMs              8.502 mW    8.487 mW    +0.015 mW
total              28.067 mW   27.554 mW   +0.513 mW
=================  ==========  ==========  ==========

By cell, power 1's repair buffers take 2.47 mW against D0's 2.43 mW and its
clock buffers 3.56 mW against 3.64 mW. The flip-flops take 0.33 mW and the
synthesized logic 0.16 mW more than D0's, with 13,844 flip-flops against
13,839: E0's buffers load a free entry on every edge, so more flip-flops
change state each cycle than in A0's RTL. The layout thus takes from D0's
figure what the plan looked for in it, and E0's RTL adds about 0.5 mW that
no layout change of the four recovered. Power 1 is the layout that F0
keeps, with its settings committed in ``flow/settings_f0.tcl`` and
``tools/f0_hooks.tcl``.

5 F0 sign-off
-------------

The layout of power 1 was built again in ``build/glt_f0`` from the
committed scripts (``make f0``, 8 threads), and its final DEF is that of
power 1 byte for byte (ffa8cc7cb184...). Run "F0 sign-off" (``signoff run
signoff/glt_f0.toml --record``, 26 minutes) passed every check but the
power goal::

   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 52.067 (at most 51.55)
   SIGNOFF FAIL glt_f0 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote F0's rows into ``runs/signoff.csv``, and the miss
stands in ``signoff/pending``. The figures of the run and of the own checks
on the same layout (``make own-checks-f0``, 7 of 7 passed) are set below
against trial 3's sign-off.

==========================================  ==============  ==============
Figure                                      Trial 3         F0 sign-off
==========================================  ==============  ==============
setup WNS at SS, func                       +5.1 ps         +17.5 ps
hold WNS at FF                              +4.7 ps         +3.9 ps
worst data slew at SS                       n/a             79.4 ps
placed cells, spares included               66,817          66,439
cell area                                   11,308 um2      11,257 um2
wire length                                 558,517 um      557,563 um
power on the workload at TT, with the       52.27 mW        52.07 mW
page buffers' 24 mW
static IR drop at the budget, VDD, VSS      0.79 %          0.84 %, 0.81 %
clock insertion at SS, own check            n/a             291.0 ps
clock transition, own check                 n/a             68.7 ps
SLVT share, own check                       n/a             1.43 %
hold buffers, share of cell area            n/a             1,836, 1.48 %
spare reach, register-port nets             n/a             23.51 um, 52.0 ps
==========================================  ==============  ==============

The worst setup path at SS runs between two bits of a register-port
counter (``read_chunks[4]`` to ``[26]``, +17.5 ps), and the worst
port path from ``pg_out_tready`` into the read output buffer's registered
ready (+20.3 ps). The worst data slew, 79.4 ps on a repair buffer's input,
is 4.4% over the 76.0 ps that design repair aims at, more than the 3.3%
that C0's layouts read (specification section 15.4), and it is within the
80 ps limit by 0.6 ps. The worst hold path at FF is +3.9 ps. The drop's
worst point is a clock buffer of the SRAM clock lead beside the program
map store. Equivalence, the RTL check, the testbench with coverage (100 %
of lines and branches) and mutants (30 of 30, 19 of 20 control) passed on
F0's netlist and E0's patched RTL, and the frozen check found A0's ports
and pin order unchanged.

6 Not checked
-------------

* Each trial ran once, at 8 threads. The ready input's class moved by up
  to 35 ps and the clock group's power by about 0.2 mW between placements
  whose change did not touch them, so single trials tell the sign of a
  change only where it is larger than that.
* The trials were judged with the router's estimated wires and global
  routes, and their power at SS with default activity, which compares
  trials with each other but not with sign-off's figure. Trials 1, 2 and 4
  were not routed. Trials 3 and 5 and powers 1 to 3 were routed, and only
  trial 3 and power 1 went through the whole sign-off.
* Power 4 was judged by the router's own play of the workload at SS only.
* The slew and hold margins of C0 were kept for the layout. Derived again
  afterwards on F0's own layout (``make margins MARGIN_LAYOUT=build/glt_f0
  MARGIN_SIGNOFF=build/signoff/glt_f0 MARGIN_SDC=constraints/glt_b0_func.sdc``)
  they are 10.5% for slew and 7.5 ps for hold, since sign-off read up to
  9.5% more slew than the router on pins from 60 ps up and hold between
  cells up to 6.1 ps worse. F0's worst slew read 4.4% over the repair
  target of 5.0%, which leaves 0.6 ps of the limit. The margins session's
  first run stopped on the unnamed nets of the spare cells' open outputs,
  which ``flow/margins.tcl`` now passes over.
* Trial 1 was placed before the region estimate was written down.
