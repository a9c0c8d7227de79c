D1 ECO
======

D1 adds stop on error (CONTROL bit 2, specification section 10.1) to the
routed D0 layout from D0's spare cells, with no cell added, removed, moved
or resized and no mask above M4 changed. ``make d1`` applies the patches of
``eco/`` to copies, synthesizes the patched RTL as the reference, runs
``flow/eco_d1.tcl`` on ``build/glt_d0/6_final.odb``, routes the changed nets
with every other wire held (``flow/eco_route.mk``), compares the result
with D0 and reads it back into a database. The whole ECO takes about one
minute at 8 threads. The run "D1 ECO" is four trials of that script, the
last on the D0 layout of run "D0 sign-off", and its sign-off.

1 Mapping
---------

No tool computes a functional patch, so the change is written as a gate list
in the ECO script and proved by sign-off's equivalence check against the
netlist synthesized from the patched RTL. Every tap is found from register
names, which the layout keeps, and from the cells that synthesis placed
between them (``flow/d1_taps.tcl``). Each gate takes the free spare of its
kind nearest to the CONTROL and STATUS registers. The new enable of each
direction is its old data input ANDed with "STOP_ON_ERR is 0, or no error
bit is set now or next", where the next STATUS value stands for the event.
The two differ only while the core reset is asserted, when the old data
input is 0 as well, so the equivalence is exact.

2 Trials
--------

The trials below ran on D0 layouts as they were then. Each changed one
thing, from the cause that the one before showed.

=====  ==========================  ===========================================  =========================================
Trial  D0 layout                   Result                                       Cause and change
=====  ==========================  ===========================================  =========================================
1      first D0 (36 islands, 32    six tapped nets over 80 ps at SS, the        the event registers lie up to 40 um from
       cluster cells)              read frame-error register's output at        the cluster; taps moved to the next STATUS
                                   129.0 ps; the map-acknowledge AND2's net     value beside the STATUS registers, and the
                                   runs on M5; the router took new branches     acknowledge to the inverter behind the
                                   up to M7; the fifth inverter came from       AND2; router held to M4
                                   island 11
2      same                        every net under 66 ps but the CONTROL        both drivers are x1 cells (AO21x1,
                                   write select, 87.7 ps, and core_start,       AND3x1); D0 cluster given six inverters
                                   82.8 ps
3      D0 with six cluster         select 86.1 ps and core_start 79.2 ps,       D0 sizes every x1 driver of a D1 tap to
       inverters (554b24cc4a9c)    from 31.4 and 42.1 ps in D0                  x2 (run "D0 sign-off", section 2)
4      D0 of run "D0 sign-off"     every net made or tapped at most 63.5 ps     none
       (e44fca37c20f)              at SS, worst setup slack through them
                                   +246.8 ps
=====  ==========================  ===========================================  =========================================

A stand-in of trial 2's logic on the C0 layout, with spare-like cells added
in a scratch copy, passed sign-off's equivalence and RTL checks before any
D0 layout existed, and trial 2 passed equivalence, RTL and frozen checks on
its D0 layout.

3 Change of trial 4
-------------------

The ECO took the 19 spares below, all of the register-port cluster. Their
places are those of D0.

======================  ====================  ==============  ================
Spare                   Master                Function        Place (um)
======================  ====================  ==============  ================
spare_rp_ff_1           SDFHx2_ASAP7_75t_L    STOP_ON_ERR     117.126, 40.905
spare_rp_nand2_3        NAND2x2_ASAP7_75t_L   prog_status     117.234, 41.715
spare_rp_nand2_7        NAND2x2_ASAP7_75t_L   prog_next       117.288, 41.445
spare_rp_nor2_0         NOR2x2_ASAP7_75t_L    prog_clear      117.774, 41.715
spare_rp_oai22_3        OAI22x1_ASAP7_75t_L   prog_keep       118.314, 41.715
spare_rp_inv_0          INVx2_ASAP7_75t_L     prog_enable     118.692, 41.715
spare_rp_nand2_4        NAND2x2_ASAP7_75t_L   read_status     117.234, 41.985
spare_rp_nand2_6        NAND2x2_ASAP7_75t_L   read_next       117.288, 41.175
spare_rp_nor2_1         NOR2x2_ASAP7_75t_L    read_clear      117.774, 41.985
spare_rp_oai22_0        OAI22x1_ASAP7_75t_L   read_keep       117.828, 41.445
spare_rp_inv_4          INVx2_ASAP7_75t_L     read_enable     118.746, 41.445
spare_rp_nand2_0        NAND2x2_ASAP7_75t_L   stop_load       116.694, 41.715
spare_rp_oai22_2        OAI22x1_ASAP7_75t_L   stop_next       118.098, 40.905
spare_rp_inv_1          INVx2_ASAP7_75t_L     map_idle        118.692, 41.985
spare_rp_nand2_5        NAND2x2_ASAP7_75t_L   read_start      117.234, 42.255
spare_rp_inv_3          INVx2_ASAP7_75t_L     stop_value      118.746, 41.175
spare_rp_nand2_1        NAND2x2_ASAP7_75t_L   read_control    116.694, 41.985
spare_rp_inv_2          INVx2_ASAP7_75t_L     response_old    118.692, 42.255
spare_rp_oai22_1        OAI22x1_ASAP7_75t_L   response_next   118.098, 40.635
======================  ====================  ==============  ================

The ECO made 18 nets and changed 19 more: 15 tapped nets gained pins and
kept their wires, and four lost a pin and were routed again (the old data
inputs of PROG_EN, READ_EN and read data bit 2, and the cluster's tie net).
Their slew and the worst setup slack through each at SS, from the
read-back session on the routed parasitics, are given below for the nets
over 40 ps. The other 26 nets are at most 39.4 ps, and the tie net is a
constant.

===========================  =========================  ======  ==========
Net                          Role                       Slew    Setup slack
===========================  =========================  ======  ==========
_000298_                     STATUS bit 1, QN, tapped   63.5    +557.5
_000300_                     STATUS bit 3, QN, tapped   63.1    +523.6
_000297_                     STATUS bit 0, QN, tapped   60.8    +553.3
_000299_                     STATUS bit 2, QN, tapped   60.5    +489.9
spare_rp_ff_1_scan           STOP_ON_ERR QN, tapped     50.9    +662.6
_019625_                     CONTROL write select       48.8    +437.0
_019624_                     CONTROL address decode     48.5    +437.0
_019373_                     core_start                 47.8    +246.8
_000433_                     WDATA bit 2, QN            46.8    +566.8
net73169                     core reset, complement     42.4    +421.5
_019622_                     STATUS bit 3, next, n      40.6    +419.8
===========================  =========================  ======  ==========

The held route changed only M1 to M4 and V1 to V3, and the comparison with
D0 found no other difference (``flow/eco_compare.py``)::

   compare: pass, 0 differences outside the rules, 8.6 s
   changed_masks: M1, V1, M2, V2, M3, V3, M4 changed, 19 spares taken

4 Sign-off
----------

``signoff run signoff/glt_d1.toml --record`` on the layout of trial 4
(final DEF SHA-256 8d763078bf5e...) passed every check. The frozen check
held D1 against the D0 final DEF on its base layers, clock tree, ports,
pins, pin order, outline and the layers V4, M5, V5, M6, V6 and M7, and the
equivalence and RTL checks compared the final netlist with the netlist
synthesized from the patched RTL and with the patched RTL::

   PASS  equiv        6 of 6 items passed, 230 s
   PASS  frozen       12 of 12 items passed, 284 s
   PASS  rtl          6 of 6 items passed, 291 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS glt_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  ================  ==============  ==============
Figure                                      Limit             D0              D1
==========================================  ================  ==============  ==============
Cells added, removed, resized, moved        0                 (start)         0, 0, 0, 0
Nets rerouted (frozen check)                recorded          (start)         37
Setup WNS at SS, func                       at least 0        +16.3 ps        +16.3 ps
Hold WNS at FF, 10 ps uncertainty           at least 0        +3.5 ps         +3.5 ps
Worst slew at SS                            at most 80 ps     67.7 ps         67.7 ps
Power on the workload at TT                 recorded          27.554 mW       27.554 mW
Wire length                                 recorded          547,725 um      547,784 um
Line and branch coverage, patched RTL       90 %              (A0 bench)      100 %, 100 %
Mutants caught, all and control             26/30, 14/20      (A0 bench)      30/30, 19/20
==========================================  ================  ==============  ==============

The surviving control mutant is the one that A0's testbench leaves,
``map_start`` stuck at 1 (testbench notes). This sign-off ran on an
earlier state of the testbench patch, before three cases were added
against hand-made mutants of the new logic, which the sign-off draw did not
reach. The final patch passed the design, bench, coverage and mutant checks
with the same figures in runs of its own (testbench notes, section 10) and
in CI, and the whole sign-off of run "release 1.2". The power is that of the
workload run, in which STOP_ON_ERR stays 0, so the new gates barely switch.

5 Not checked
-------------

The tests of the change ran on the patched RTL and on both netlists in
sign-off's bench and gate simulation. No capture cycle of the new logic is
timed or simulated, as for the rest of the block. The spares that D1 left
free were not tried for a second change.
