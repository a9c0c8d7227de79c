================================
Escallonia-GLT Integration Notes
================================

1 Block
=======

Escallonia-GLT is delivered as one flat hard block, ``glt``, built in ASAP7
for a 1.125 GHz core clock, and in revision E0 for 1.25 GHz. It contains
ten SRAMs and 63,000 to 76,000 placed standard cells, and it is delivered
in seven revisions. A0 is the routed
layout signed off at the rules of the Escallonia-GLT Specification. B0 is an
ECO on the A0 database that re-signs the same layout to the B0 hold and
transition rules, with the clock tree, SRAMs, flip-flops, pins and outline
frozen (section 8). C0 is a new layout of the same RTL at the B0 rules,
in the outline and pins of A0 (section 9). D0 is C0 with spare cells in its
base layers, and D1 is a metal-only change of D0 that adds stop on error,
CONTROL bit 2 (section 12). E0, the 1.25 GHz grade, holds D1's function in
its RTL and is laid out afresh in the outline and pins of A0 (section 13).
F0 holds E0's function at 1.125 GHz in a smaller die of its own, with A0's
ports and the edges, layers and order of A0's pins, and gated clocks on the
rings of its valid/ready buffers (section 14).

Every figure below names the run that made it. Runs are named by the titles
of their records. The revisions and the run that signed off each are listed
below, and section 15 gives what changed since release 1.5.

========  ======================  ==========================  ===============================
Revision  Final layout            Sign-off run                Verdict
========  ======================  ==========================  ===============================
A0        ``build/glt``           "reset mend sign-off"       SIGNOFF PASS glt, 28 passed
B0        ``build/glt_b0``        "reset mend sign-off"       SIGNOFF PASS glt_b0, 29 passed
C0        ``build/glt_c0``        "core start ECO sign-off"   SIGNOFF PASS glt_c0, 29 passed
D0        ``build/glt_d0``        "core start ECO sign-off"   SIGNOFF PASS glt_d0, 29 passed
D1        ``build/glt_d1``        "core start ECO sign-off"   SIGNOFF PASS glt_d1, 29 passed
E0        ``build/glt_e0``        "reset mend sign-off"       SIGNOFF PASS glt_e0, 29 passed
F0        ``build/glt_f0``        "reset mend sign-off"       SIGNOFF PASS glt_f0, 29 passed
========  ======================  ==========================  ===============================

Figures without a revision are those of A0 and hold for B0 unless section
8.4 gives another value. Figures that rest on the SRAMs' typical-only views
are estimates (section 7).


2 Outline and placement
=======================

2.1 Outline
-----------

The outline is fixed since RTL freeze (Escallonia-GLT Specification,
section 13.1). Its figures are given below, from sign-off in run "reset
mend sign-off" unless another source is named.

=========================  =================================================  ======================================
Quantity                   Value                                              Source
=========================  =================================================  ======================================
Die                        276.480 x 172.800 um (47,775.7 um2)                sign-off
Origin                     die's lower-left corner at (0, 0)                  final DEF
Core                       269.568 x 168.480 um (45,416.8 um2), from          sign-off, final DEF rows
                           (3.456, 2.160) to (273.024, 170.640)
Rows                       624 rows of 4,992 sites, 0.054 x 0.270 um          final DEF
Placed cells, cell area    75,553 cells, 10,922.6 um2                         sign-off
SRAM area                  13,171.1 um2                                       sign-off
Utilization                46.08 % at the floorplan (cells and SRAMs),        own check, sign-off
                           53.43 % routed (cells, taps and SRAMs)
=========================  =================================================  ======================================

2.2 SRAMs
---------

Each direction has a cluster of four page-buffer SRAMs in the north of its
half of the block and a map store in the south. The west half holds the
program direction and the east half the read direction. The SRAMs are placed
as listed below, read from the final DEF of run "reset mend layouts", where
they stand as in every earlier A0. Coordinates are the lower-left and
upper-right corners in um, and FN is the mirror image about the vertical
axis.

=====================================  ===============  ======  ====================  ====================
Instance                               SRAM             Orient  Lower left            Upper right
=====================================  ===============  ======  ====================  ====================
``u_prog.u_pgbuf.u_pb0.u_macro``       fakeram7_64x256  FN      (27.594, 110.160)     (60.844, 156.960)
``u_prog.u_pgbuf.u_pb1.u_macro``       fakeram7_64x256  N       (80.838, 110.160)     (114.088, 156.960)
``u_prog.u_pgbuf.u_pb2.u_macro``       fakeram7_64x256  FN      (27.594, 62.640)      (60.844, 109.440)
``u_prog.u_pgbuf.u_pb3.u_macro``       fakeram7_64x256  N       (80.838, 62.640)      (114.088, 109.440)
``u_prog.u_mapstore.u_store.u_macro``  fakeram7_128x64  N       (62.478, 28.080)      (79.198, 49.680)
``u_read.u_pgbuf.u_pb0.u_macro``       fakeram7_64x256  FN      (162.378, 110.160)    (195.628, 156.960)
``u_read.u_pgbuf.u_pb1.u_macro``       fakeram7_64x256  N       (215.622, 110.160)    (248.872, 156.960)
``u_read.u_pgbuf.u_pb2.u_macro``       fakeram7_64x256  FN      (162.378, 62.640)     (195.628, 109.440)
``u_read.u_pgbuf.u_pb3.u_macro``       fakeram7_64x256  N       (215.622, 62.640)     (248.872, 109.440)
``u_read.u_mapstore.u_store.u_macro``  fakeram7_128x64  N       (197.262, 28.080)     (213.982, 49.680)
=====================================  ===============  ======  ====================  ====================

The SRAMs of a cluster face their pins into a 19.994 um channel between its
two columns, the west column being mirrored. Every SRAM has a placement halo
of 2.16 um (``flow/floorplan.tcl``), and no standard cell or tap lies closer
to an SRAM than 2.160 um in the final DEF of run "third full sign-off". A
strip 6 um wide beside each SRAM's pin side is held to 30 % placement
density for the hold buffers at the SRAM inputs. These halos lie inside the
block and ask nothing of the parent.

2.3 Routing layers
------------------

The block uses the layers listed below. Signal wire lengths are summed by
layer from sign-off's routed nets in run "reset mend sign-off", whose total
is 603,005 um, and the directions are those of the kit's technology LEF.

=====  ==========  ===============================================  ===========  ==============
Layer  Direction   Use in the block                                 Signal wire  Parent above
=====  ==========  ===============================================  ===========  ==============
M1     vertical    cell pins, follow-pin rails                      0 um         no
M2     horizontal  signal, follow-pin rails                         85,443 um    no
M3     vertical    signal                                           172,086 um   no
M4     horizontal  signal, west and east pins, SRAM pins and        109,603 um   no
                   obstructions
M5     vertical    signal, clock, north and south pins, straps      113,822 um   no
M6     horizontal  signal, clock, straps                            79,389 um    no
M7     vertical    signal, clock, straps with the supply pins       42,660 um    no
M8     horizontal  none                                             0 um         yes
M9     vertical    none                                             0 um         yes
=====  ==========  ===============================================  ===========  ==============

The clock is routed on M5 to M7 and signals on M2 to M7. Sign-off found no
signal or supply net above M7, so the parent may route on M8 and M9 across
the whole block.

2.4 Keep-outs for the parent
----------------------------

The block's wires and straps use every layer from M1 to M7 across its area,
so the parent must place no cell inside the outline and route nothing there
on M1 to M7. Signal pins are reached from outside the die edge, on M5 at
the north and south edges and on M4 at the west and east edges. The block
sets no halo of its own around the outline. Its rows stop 2.160 um short of
the north and south edges and 3.456 um short of the west and east edges, so
that margin holds no cells.


3 Pins and supplies
===================

3.1 Signal pins
---------------

The block has 2,270 signal pins on its four edges and two supply pins on
its top face. The signal pins are summarized below by edge, from the final
DEF of run "third full sign-off". Positions are pin centres along the edge
in um, x on the north and south edges and y on the west and east edges.

=====  =====  =====  =================================  ====================  ======================
Edge   Layer  Pins   Ports, in order                    Span (um)             Pitch (um)
=====  =====  =====  =================================  ====================  ======================
north  M5     1,062  ``pg_in_*`` west half,             5.532 to 270.972      0.240 in each half
                     ``pg_out_*`` east half
south  M5     1,062  ``nd_out_*`` west half,            5.532 to 270.972      0.240 in each half
                     ``nd_in_*`` east half
west   M4     79     ``rp_*`` inputs, ``rst_n``,        108.492 to 68.172     0.480, and 1.920 on
                     ``clk``, ``reg_clk``,                                    each side of ``clk``
                     ``reg_rst_n``, ``rp_*`` outputs
east   M4     67     ``scan_en``, then ``scan_in[i]``   167.196 to 5.628      2.448
                     and ``scan_out[i]`` in pairs
=====  =====  =====  =================================  ====================  ======================

Every signal pin is a rectangle of 0.024 x 0.084 um that touches the die
edge, its long side normal to the edge. The Escallonia-GLT Pin Order gives
every pin in order with its position, and the edge, layer, bit order, first
and last position and pitch of every bus. It also compares the pins of A0
and B0, with the result given in section 8.4. The Escallonia-GLT Interface
Specification, section 3, states the order that these pins follow.

3.2 Supply pins and straps
--------------------------

The supplies are VDD and VSS, at a nominal 0.7 V. Their straps are listed
below, as measured from the special nets of the final DEF of run "third
full sign-off". Pitches are those between straps of one net.

=====  ==========  ===========  ==========================  ===============================================
Layer  Direction   Width (um)   Pitch (um)                  Extent (um)
=====  ==========  ===========  ==========================  ===============================================
M1     horizontal  0.018        0.540, one rail a row       x 3.456 to 273.024, every row
M2     horizontal  0.018        0.540, over the M1 rails    x 3.456 to 273.024, every row
M5     vertical    0.120        5.40, and 4.32 over SRAMs   y 2.137 to 170.663
M6     horizontal  0.288        10.80                       x 4.476 to 269.796
M7     vertical    0.544        21.60                       y 2.151 to 170.649, 13 straps a net,
                                                            VDD at x 7.784 to 266.984,
                                                            VSS at x 6.696 to 265.896
=====  ==========  ===========  ==========================  ===============================================

The 13 M7 straps of each net are its pin shapes, and a VSS strap lies
1.088 um west of each VDD strap, centre to centre. The parent connects each
net with horizontal M8 straps across the M7 straps, through V7 vias at the
crossings, and feeds every one of the 13 straps of each net. No other layer
carries a supply pin.

3.3 Static drop
---------------

Sign-off in run "reset mend sign-off" took the drop at the power of the
workload (section 3.4), with each net fed as an ideal supply over the whole
of its 13 M7 pin shapes. The drop is given below against the
specification's limit of 3 % of 0.7 V (21 mV) on each rail.

=====  ================  ===================  =======================================  ======================
Rail   Drop              Share of the 3 %     Worst point                              Left of 21 mV
=====  ================  ===================  =======================================  ======================
VDD    4.45 mV, 0.64 %   21 %                 ``clkbuf_4_3__f_clk`` at                 16.6 mV, 2.36 %
                                              (217.674, 159.570)
VSS    4.55 mV, 0.65 %   22 %                 ``u_read.u_mapstore.u_store.u_macro``    16.5 mV, 2.35 %
                                              at (205.622, 38.496)
=====  ================  ===================  =======================================  ======================

Drops of the levels add, so the parent's grid from the chip's supply to the
block's M7 straps, including the drop along the straps between the parent's
M8 crossings, must stay within the last column if 3 % is to hold at the
block's cells. The figure is taken at the workload's mean power. The layout
flow's own estimate at a flat activity of 0.2 at the slow corner, with each
map store charged its full clock energy at every cycle, gave 70.5 mW and
3.16 % on VDD and 3.49 % on VSS, with the worst points at the map stores'
pins (final stage of run "second route", in the record "First full
sign-off", section 3). The drop at full rate has no sign-off figure.

3.4 Power
---------

The power below was taken by sign-off in run "reset mend sign-off" on the
testbench's workload run, in the functional mode at the typical corner,
with activity from a simulation without cell delays. It is an estimate,
because the SRAMs' power comes from their typical Liberty and the limits add
1 mW to each map store.

=========================  =========  ==================================================
Part                       Power      Note
=========================  =========  ==================================================
Clock network              3.99 mW
Sequential cells           10.58 mW
Combinational cells        4.58 mW
SRAMs                      8.62 mW    Liberty energy, and 1 mW added per map store
Total                      27.76 mW   18.26 internal, 6.19 switching, 1.31 leakage,
                                      2.00 added
=========================  =========  ==================================================

The workload run lasts 4,383.7 ns and takes 121.7 nJ. It first loads 32 map
sets through the register port and then streams 16 chunks in each direction
at full rate, so the total is a mean over both phases and lies below the
power at full rate. Glitch power is left out. The Escallonia-GLT
Specification, section 14.4, budgets about 56 mW at full rate (estimate),
and the grid is sized for about 60 mW.

3.5 Static drop at the supply budget
------------------------------------

The drop of section 3.3 follows the workload's power, in which each
page-buffer SRAM draws 0.76 to 0.81 mW from its typical Liberty, while the
Escallonia-GLT Specification budgets 3 mW for each page buffer and 1 mW
for each map store. Runs "Supply drop of the mended A0 to E0" (A0, B0 and
E0) and "core start ECO supply drop" (C0, D0 and D1) took the drop of the
six revisions once more with sign-off's power and drop checks, on copies
of their configurations whose limits add 3 mW to each page buffer beside
the 1 mW of each map store (``make supply-drop``). That raises the power
on the workload by 24.0 mW in each revision, to 51.41 to 51.76 mW in A0 to
D1 and 54.53 mW in E0, or 73.4 to 73.9 mA and 77.9 mA at 0.7 V. The
locked limits are unchanged, and the figures below are a record beside
them, on the layouts that section 1 lists.

The table below gives each revision's drop per rail at the supply budget
beside its figure at the workload's power from the sign-off run of
section 1, with what the block leaves of the 3 % (21 mV) to the parent
level.

========  ====  ================  ======================================  ================  ================
Revision  Rail  Supply budget     Worst point at the supply budget (um)   Workload          Left of 3 %
========  ====  ================  ======================================  ================  ================
A0        VDD   0.74 %, 5.16 mV   ``u_prog.u_pgbuf.u_pb1.u_macro``        0.64 %, 4.45 mV   2.26 %, 15.84 mV
                                  (97.463, 133.632)
A0        VSS   0.80 %, 5.61 mV   ``u_prog.u_pgbuf.u_pb1.u_macro``        0.65 %, 4.55 mV   2.20 %, 15.39 mV
                                  (97.463, 133.248)
B0        VDD   0.74 %, 5.16 mV   as A0                                   0.64 %, 4.45 mV   2.26 %, 15.84 mV
B0        VSS   0.80 %, 5.61 mV   as A0                                   0.65 %, 4.55 mV   2.20 %, 15.39 mV
C0        VDD   0.76 %, 5.32 mV   ``clkbuf_4_6__f_clk`` (198.396,         0.76 %, 5.32 mV   2.24 %, 15.68 mV
                                  128.25)
C0        VSS   0.79 %, 5.56 mV   ``u_prog.u_pgbuf.u_pb3.u_macro``        0.66 %, 4.61 mV   2.21 %, 15.44 mV
                                  (97.463, 85.728)
D0        VDD   0.73 %, 5.12 mV   ``u_prog.u_pgbuf.u_pb3.u_macro``        0.68 %, 4.76 mV   2.27 %, 15.88 mV
                                  (97.463, 86.112)
D0        VSS   0.79 %, 5.56 mV   ``u_prog.u_pgbuf.u_pb3.u_macro``        0.70 %, 4.89 mV   2.21 %, 15.44 mV
                                  (97.463, 85.728)
D1        VDD   0.73 %, 5.12 mV   as D0                                   0.68 %, 4.76 mV   2.27 %, 15.88 mV
D1        VSS   0.79 %, 5.56 mV   as D0                                   0.70 %, 4.89 mV   2.21 %, 15.44 mV
E0        VDD   0.93 %, 6.52 mV   ``clkbuf_5_1__f_clk`` (56.592, 159.57)  0.93 %, 6.52 mV   2.07 %, 14.48 mV
E0        VSS   0.98 %, 6.85 mV   ``rebuffer93715`` (213.165, 136.62)     0.98 %, 6.85 mV   2.02 %, 14.15 mV
========  ====  ================  ======================================  ================  ================

No rail reaches 3 %, and the largest drop is E0's VSS, 0.98 %, which
leaves 2.02 % (14.15 mV) to the parent. In a hierarchy the IR-drop limit is
shared out between the levels, since their drops add, so the parent's grid
from the chip's supply to the block's M7 pins, including the drop along
the straps between the parent's M8 crossings, must stay within the last
column if 3 % is to hold at the block's cells. The drop is static, with
each net fed as an ideal supply over the whole of its 13 M7 pin shapes, so
the added current raises the drop only near the page buffers' pins: the
worst point moves to a page buffer of the program cluster on the rails of
A0, B0, D0 and D1 and on C0's VSS, and C0's VDD and both rails of E0 keep
the figure and worst point of the workload. The parent's own grid carries the added current.
The figures rest on the SRAMs' typical Liberty and the added milliwatts
and are estimates, like those of section 3.3.


4 Clocks
========

4.1 Clocks and modes
--------------------

The block has two clock inputs, asynchronous to each other, and no
generated clock. Both are used in the two modes listed below. Each clock pin
drives one BUFx16f_ASAP7_75t_L root buffer placed at the west edge, as read
from the final DEF of run "third full sign-off".

=========  ================  ========================  ========================  =====================
Clock      Pin               func                      shift                     Uncertainty
=========  ================  ========================  ========================  =====================
clk        west, M4,         1.125 GHz (888.8 ps)      100 MHz (10 ns)           setup 27 ps, hold
           y 86.412                                                              5 ps (A0), 10 ps (B0)
reg_clk    west, M4,         200 MHz (5 ns)            100 MHz (10 ns)           as clk
           y 84.492
=========  ================  ========================  ========================  =====================

In the shift mode ``clk`` and ``reg_clk`` are the scan shift clocks (section
6). The only crossings between the clocks are the register port's
synchronized handshake inside the block, so the parent needs no relation
between them.

4.2 Insertion delay
-------------------

Sign-off reports the mean arrival of each clock at the block's registers,
counted from the clock pin, at every corner. The parent balances its spine
to these figures, as if the block's clock pin were a sink with this
insertion delay. They come from run "reset mend sign-off" and are the same
in both modes.

======  ==============  ===================  ==============  ===================
Corner  clk, mean       clk, port registers  reg_clk, mean   reg_clk, port
        arrival         from the mean        arrival         registers from
                                                             the mean
======  ==============  ===================  ==============  ===================
SS      262.2 ps        13.6 ps              115.8 ps        1.9 ps
TT      196.9 ps        9.9 ps               87.5 ps         2.1 ps
FF      160.4 ps        9.2 ps               71.7 ps         2.2 ps
======  ==============  ===================  ==============  ===================

The third and fifth columns give how far the 4,843 ``clk`` and 115
``reg_clk`` registers on port paths lie from the mean at most, against
sign-off's limits of 44.4 ps and 250 ps, 5 % of each period. The project's
own clock-tree check on the same layout measured the ``clk`` insertion
delay at SS over every sink as 265.9 to 303.8 ps with the 5 % late derate,
against 350 ps (Escallonia-GLT Specification, section 14.5). It measured at
most 60.5 ps of clock transition at SS, 51.4 ps at TT and 49.3 ps at FF,
against 80 ps, and sign-off measured at most 39.9 ps at the register clock
pins at TT, against 60 ps. Sign-off's clock skew figure of run "third full
sign-off", 30.0 ps, has no counterpart in the report of run "reset mend
sign-off". B0 keeps the A0 clock tree.

4.3 Port budgets
----------------

Every input and output delay of the constraints is set against the mean
clock arrival at the block's registers, at each corner, through the
procedure ``at_mean_arrival`` of the sign-off command, which the
constraints source. The delays are listed
below. The maximum is the time that the parent takes outside the block, and
the minimum is 0 ps throughout. The last column gives what remains inside
the block at SS, as the Escallonia-GLT Specification, section 14.1, derives
it.

=================================  ========  =======================  =======================  =========================
Ports                              Clock     Input delay, max         Output delay, max        Inside the block
=================================  ========  =======================  =======================  =========================
``pg_*``                           clk       450 ps                   450 ps                   364 ps in, 279 ps out
``nd_*``                           clk       330 ps                   330 ps                   484 ps in, 399 ps out
``rp_*``                           reg_clk   2,000 ps (func),         2,000 ps (func),         2.93 ns in
                                             4,000 ps (shift)         4,000 ps (shift)
``scan_in[31:0]``,                 clk       355.5 ps (func),         355.5 ps (func),
``scan_out[31:0]``                           4,000 ps (shift)         4,000 ps (shift)
``scan_in[32]``, ``scan_out[32]``  reg_clk   2,000 ps (func),         2,000 ps (func),
                                             4,000 ps (shift)         4,000 ps (shift)
=================================  ========  =======================  =======================  =========================

The page-side and NAND-side ports keep their functional budgets in the
shift mode. An input budget of 450 ps runs from the instant at which the
clock edge reaches the block's registers on average, not from the ``clk``
pin. The parent meets it when its own interface registers are clocked at
the block's mean arrival of section 4.2, and any difference between the two
is skew that comes out of the budget. A late launch in the parent shortens
the input budget, and an early capture in the parent shortens the output
budget. Each port path bears the derate of the whole insertion delay, which
the inside budgets include.

Every input is timed as driven by a BUFx2_ASAP7_75t_L, the clock inputs
included, and every output with a load of 5 fF. Data transitions are held
to 100 ps in A0 and 80 ps in B0. In run "reset mend sign-off" the worst
setup slack, +30.7 ps at SS, lies on an input path (``pg_in_tvalid``), the
worst output setup slack is +132.1 ps (``pg_in_tready``), the worst input
hold slack at FF is +11.0 ps (``nd_in_data[191]``) and the worst output hold
slack at FF is +56.2 ps (``nd_out_data[263]``). Every output is driven
from a flip-flop.

``rst_n`` and ``reg_rst_n`` have no port budget. Each is bounded to one core
period (888.8 ps) from its pin to its synchronizer, with no hold check.
``scan_en`` is held constant in both modes (0 in func, 1 in shift), so its
delay is not timed (section 6.1).


5 Resets
========

Both resets are active low and asynchronous in assertion and release, and
each passes through a three-stage synchronizer of its own domain. Their
minimum length is given below (Escallonia-GLT Specification, section 11.4).

=============  ========  ===================================  ===========================
Reset          Domain    Minimum low time                     Condition
=============  ========  ===================================  ===========================
``rst_n``      clk       20 ns (23 ``clk`` cycles)            both clocks running
``reg_rst_n``  reg_clk   20 ns (4 ``reg_clk`` cycles)         both clocks running
=============  ========  ===================================  ===========================

Either reset may be asserted alone, at any phase. What each does at the
ports, edge by edge, is in the Escallonia-GLT Interface Specification,
section 8. The testbench run at the minimum length passed in run "reset mend
sign-off", and the project's own reset check on the same layout found no
unknown control output after both resets. In the shift mode both resets are
held high.


6 Scan
======

6.1 Ports and shift
-------------------

Every flip-flop is a scan flip-flop. The scan ports are ``scan_en``,
``scan_in[32:0]`` and ``scan_out[32:0]``, all on the east edge. A pattern
is shifted with ``scan_en`` at 1, both clocks at 10 ns (100 MHz) and both
resets held high. Chains 0 to 31 shift on ``clk`` and chain 32 on
``reg_clk``, so no chain crosses a clock domain and no lockup latch is
needed. No mode of its own times a capture cycle. With ``scan_en`` at 0 the
block is in its functional mode, which is timed at the functional clocks.

``scan_en`` drives the scan enables and the test enables of the clock gates
through a buffer tree whose delay no mode times. The tester must therefore
let ``scan_en`` settle before the first shift edge and before capture.

6.2 Chains
----------

The 33 chains are listed below by length and polarity, from the project's
own scan shift check in run "third full sign-off". The check on the layout
of run "reset mend layouts" found the same lengths and 13 inverting chains.
A chain inverts when ``scan_out[i]`` shows the complement of the bit shifted
into ``scan_in[i]``, and is plain otherwise.

================================================  ========  ============  =========
Chains                                            Clock     Flip-flops    Polarity
================================================  ========  ============  =========
0, 2, 5, 8, 10, 13, 16, 18, 21, 24, 26, 29        clk       427 each      inverting
1, 3, 4, 6, 7, 9, 11, 12, 14, 15, 17, 19, 20,     clk       426 each      plain
22, 23, 25, 27, 28, 30, 31
32                                                reg_clk   121           inverting
================================================  ========  ============  =========

The chains hold 13,765 flip-flops. A load of the longest chain takes 427
shift cycles, 4.27 us at 100 MHz. The check shifted a pattern through every
chain on the A0 final netlist for 870 cycles and compared 14,945 bits with
none wrong or unknown on that layout, and again on the layout of run "reset
mend layouts". Shift timing in run "reset mend sign-off" met setup with
+5,084.4 ps at SS.


7 What rests on the SRAMs' typical views
========================================

The SRAMs (fakeram7_64x256 and fakeram7_128x64) come with a typical Liberty
view and a LEF abstract only. The figures and views below rest on them and
are estimates.

* Every timing path to, from or through an SRAM, at every corner. The
  constraints derate the SRAMs by 10 % in place of 5 %. Every output is
  driven from a flip-flop, so no output arc of the Liberty views passes
  through an SRAM.
* The hold margin at the SRAM inputs (Escallonia-GLT Specification, section
  14.1), and the SRAMs' minimum period check, met with 731.8 ps to spare at
  the map stores in run "reset mend sign-off".
* The power of section 3.4, of which the SRAMs take 8.62 mW, and the static
  drop of section 3.3, which follows from it.
* The GDS, in which the SRAM cells are empty. DRC and LVS of the block took
  them as black boxes by their LEF pins.


8 B0 against A0
===============

8.1 Rules
---------

B0 keeps every A0 clock, port budget, exception and limit except the two
rules below, which its constraints set over the A0 constraints. At most 3 %
of the A0 instances may be added, resized or moved (Escallonia-GLT
Specification, section 14.6).

===========================  ========  ========
Rule                         A0        B0
===========================  ========  ========
Hold uncertainty             5 ps      10 ps
Data transition limit        100 ps    80 ps
===========================  ========  ========

8.2 ECO and frozen items
------------------------

The ECO loads the routed A0 database with the B0 constraints and repairs
transition and hold. It adds buffers and resizes cells only, never adds or
changes a flip-flop, and moves no cell but those that it adds or resizes.
Only the nets on their pins are routed again. Sign-off of B0 compares the
layout with the A0 final DEF and keeps logic, clock tree, placement, ports,
pins, pin order and outline frozen. A cell that the ECO moves is listed
as an exception, and the ECO on the A0 of run "reset mend layouts" moved
none. The counts of each kind of change are in section 8.4, and the
run record names every cell.

The pins of B0 are compared with those of A0 in name, layer, shape,
position and orientation by the Escallonia-GLT Pin Order, section 1.2,
which reads the two final DEFs and does not rely on the frozen items. Its
result is given in section 8.4.

8.3 dont_touch marks
--------------------

The ECO marks every flip-flop, clock gate and SRAM and every cell and net of
the clock network dont_touch (the counts are in section 8.4). The B0
database keeps these marks, because the next stepping's ECO starts from
this database under the same freeze of clock tree, flip-flops and SRAMs,
and the marks make repair skip those cells without a script having to set
them again. Anyone who must change a marked cell clears its mark first. The
marks live in the database only, and the DEF, GDS and netlist carry none.

8.4 B0 figures
--------------

The figures of B0 are collected below beside those of A0. Both columns come
from run "reset mend sign-off" and the own checks on the same layouts. The
rows marked ECO and the dont_touch row come from the ECO's log in run
"reset mend layouts", and the last row from the Escallonia-GLT Pin Order.

===========================================  ==============================  ==============================
Figure                                       A0                              B0
===========================================  ==============================  ==============================
Final DEF, SHA-256 (first 12 digits)         ae05df9417a9                    e438191debc7
Sign-off verdict                             SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
Setup slack, func, SS                        +30.7 ps                        +31.1 ps
Hold slack, func, FF                         +9.4 ps at 5 ps uncertainty,    +4.4 ps at 10 ps uncertainty,
                                             a scan input of                 a scan input of
                                             ``u_prog.u_output_skid``        ``u_prog.u_output_skid``
Output hold slack, func, FF                  +56.2 ps                        +51.0 ps
Setup slack, shift, SS                       +5,084.4 ps                     +5,084.4 ps
Worst data transition, SS                    79.0 ps (limit 100 ps)          71.6 ps (limit 80 ps)
Mean clk arrival, SS, TT, FF                 262.2, 196.9, 160.4 ps          262.2, 197.0, 160.4 ps
Port registers from the mean, clk, SS        13.6 ps                         13.6 ps
Placed cells, cell area                      75,553, 10,922.6 um2            75,553, 10,922.6 um2
Cells added, resized, moved, removed (ECO)   none                            0, 3, 0, 0
Nets routed again (ECO)                      none                            6
dont_touch marks                             none                            14,520 cells, 747 nets
Frozen items against A0                      not applicable                  7 of 7 pass
Static drop, VDD and VSS                     0.64 %, 0.65 %                  0.64 %, 0.65 %
Power on the workload, TT                    27.76 mW                        27.76 mW
Pins against A0                              not applicable                  identical
===========================================  ==============================  ==============================

The ECO resized ``_052074_``, ``hold36584`` and ``hold37540`` to LVT in
place, 3 changes against the 2,266 (3 %) that section 8.1 allows.


9 C0 against A0
===============

9.1 What differs
----------------

C0 is a new layout of the A0 RTL, at the B0 rules of section 8.1, built to
recover the repair buffers that A0 spends on distance. It is laid out from
the netlist at RTL freeze, whose ``core_start`` an ECO stage on the routed
database gives the core reset term (Escallonia-GLT Specification, section
15.6). It drops into the
chip in the place of A0. What the chip sees stays as A0 gave it, and the
inside of the block differs, as listed below.

==================================  ==========================================================
Item                                C0 against A0
==================================  ==========================================================
Outline, rows, pins, pin order      identical (sign-off's frozen check and the Escallonia-GLT
                                    Pin Order)
Supply pins and straps              the same M7 straps and pins, grid drawn anew around the
                                    macros
Netlist function                    identical (equivalence with the A0 synthesized netlist)
Page-buffer SRAMs                   PB1 and PB2 of each cluster exchange places and
                                    orientations (table below)
Map stores, register port           where A0 put them
Clock tree                          built anew with leaves of up to 32 registers; the six SRAM
                                    clock gates lead the registers by 16.7 to 41.6 ps at FF,
                                    three of them through clock buffers of their own
                                    (``clkbuf_lead_0`` to ``_2``)
Scan chains                         the same 33 chains and ports, each with the flip-flops,
                                    length and last flip-flop it had, reordered by clock leaf
Input ports                         1,055 input ports meet one of the kit's hold cells
                                    (HB1xp67 to HB4xp67) ahead of their port buffer
Rules                               B0's: 10 ps hold uncertainty, 80 ps data transition
==================================  ==========================================================

The page-buffer SRAMs of C0 are placed as listed below, read from its final
DEF. The map stores keep the places of section 2.2.

=====================================  ======  ====================  ====================
Instance                               Orient  Lower left            Upper right
=====================================  ======  ====================  ====================
``u_prog.u_pgbuf.u_pb0.u_macro``       FN      (27.594, 110.160)     (60.844, 156.960)
``u_prog.u_pgbuf.u_pb2.u_macro``       N       (80.838, 110.160)     (114.088, 156.960)
``u_prog.u_pgbuf.u_pb1.u_macro``       FN      (27.594, 62.640)      (60.844, 109.440)
``u_prog.u_pgbuf.u_pb3.u_macro``       N       (80.838, 62.640)      (114.088, 109.440)
``u_read.u_pgbuf.u_pb0.u_macro``       FN      (162.378, 110.160)    (195.628, 156.960)
``u_read.u_pgbuf.u_pb2.u_macro``       N       (215.622, 110.160)    (248.872, 156.960)
``u_read.u_pgbuf.u_pb1.u_macro``       FN      (162.378, 62.640)     (195.628, 109.440)
``u_read.u_pgbuf.u_pb3.u_macro``       N       (215.622, 62.640)     (248.872, 109.440)
=====================================  ======  ====================  ====================

C0 draws no low-density strips beside the SRAM pins, and its database holds
no dont_touch marks. The parent sees none of this.

9.2 C0 figures
--------------

The figures of C0 are collected below beside those of A0 and B0. A0 and B0
are those of section 8.4, and C0's come from run "core start ECO sign-off"
and the own checks on the same layout.

===========================================  ==================  ==================  ==================
Figure                                       A0                  B0                  C0
===========================================  ==================  ==================  ==================
Final DEF, SHA-256 (first 12 digits)         ae05df9417a9        e438191debc7        4e8463af49ab
Sign-off verdict                             PASS, 28 passed     PASS, 29 passed     PASS, 29 passed
Setup slack, func, SS                        +30.7 ps            +31.1 ps            +12.3 ps
Hold slack, func, FF                         +9.4 ps (5 ps)      +4.4 ps (10 ps)     +6.1 ps (10 ps)
Setup slack, shift, SS                       +5,084.4 ps         +5,084.4 ps         +5,095.4 ps
Worst slew, SS                               79.0 ps             71.6 ps             77.1 ps
Mean clk arrival, SS                         262.2 ps            262.2 ps            266.1 ps
Port registers from the mean, clk, SS        13.6 ps             13.6 ps             26.9 ps
Insertion delay, clk, SS (own check)         303.8 ps            303.9 ps            306.2 ps
Placed cells                                 75,553              75,553              68,390
Cell area                                    10,922.6 um2        10,922.6 um2        11,334.2 um2
Wire length                                  603,005 um          603,006 um          553,843 um
Static drop, VDD                             0.64 %              0.64 %              0.76 %
Power on the workload, TT                    27.76 mW            27.76 mW            27.41 mW
dont_touch marks                             none                14,520 cells,       none
                                                                 747 nets
Pins against A0                              not applicable      identical           identical
===========================================  ==================  ==================  ==================

C0 meets its target of at most 70,000 placed cells. It takes 0.35 mW less
than A0 on the workload, and 0.13 mW less than the 27.54 mW of release
1.0's A0, below which the plan sets its power. Its worst setup slack at
SS, +12.3 ps, lies on the path from the port ``pg_in_tvalid`` into the
program input buffer, which meets the port budgets of section 4.3 with
that much to spare. Its port registers lie within 26.9 ps of the mean
clock arrival at SS, against 13.6 ps in A0, inside the port skew limit of
44.4 ps. The run record "C0
attempts" gives the attempts and trials that led to the C0 flow. Release
1.1 was first declared with another C0 layout (final DEF 2164f2c92b7b...),
which missed both targets, and then with the layout of trial 10 (final DEF
f5e854ad1b43...), which met them with 67,572 placed cells and 27.48 mW;
neither is delivered.


10 Hand-off views
=================

10.1 Views
----------

Each revision is handed off as the views listed below. ``make views`` writes
the A0 views, ``make views-b0`` to ``make views-e0`` those of B0 to E0, and
``make handoff`` gathers the six revisions into hand-off folders. Each
revision's timing views and constraints are written from that revision's
own mode constraints. Each folder carries a manifest with the size and
SHA-256 sum of every file, the commit at which the views and the manifest
were written and whether the working tree was clean then. The databases
themselves carry no commit. In run "release 1.3" the six folders were
written at commit 63f9ef4 from a clean tree, in run "release 1.2" five at
f613e37, in run "release 1.1" three at 3dc2a09, and in run "release 1.0"
the folders of A0 and B0 at 0d6a23d, with the same layouts of A0 and B0
throughout.

=========================================  ==========================================================
View                                       Form
=========================================  ==========================================================
Routed database                            the router's own database, readable by the router that
                                           wrote it (tool notes), in B0 with the
                                           dont_touch marks of section 8.3
Layout                                     DEF
GDS                                        merged with the kit's cell layouts, SRAM cells empty
Abstract                                   LEF
Timing model, functional mode              Liberty, slow and fast corner
Netlist                                    Verilog without taps, fillers and decaps
Parasitics                                 SPEF, slow and fast corner
Constraints                                SDC, func and shift mode
=========================================  ==========================================================

The arcs and pin figures of the Liberty views are recorded with run
"hand-off views" and are not repeated here.

10.2 Known limits
-----------------

The views have the limits listed below.

* The two SPEF corners hold the same wire capacitance in total, because
  the kit has one set of RC extraction rules, and differ only in how five
  nets split it. Sign-off saw 95.04 pF of wire capacitance at every corner
  in A0 in run "reset mend sign-off".
* The Liberty views model the functional mode only. The shift-mode budgets
  of the scan ports are in the shift SDC alone.
* The Liberty views are written from the functional constraints without
  their driving cells, so that the parent's own drivers are counted once.
* The SRAMs have typical views only, and their GDS cells are empty
  (section 7).
* The netlist has no physical cells, so a comparison with the GDS needs the
  DEF's taps, fillers and decaps as well.
* The database of each revision opens only in the router that wrote it.
  Other tools read the DEF.


11 Checks not run
=================

The checks below were not run for the block as delivered.

* Timing of the parent and the block together, flat or on the block's
  Liberty, and the parent's drop with the block's current.
* Coupling from parent wires on M8 and M9 above the block, which the
  block's extraction did not see.
* The static drop at full rate (section 3.3).
* A capture cycle in the scan shift simulation, and any timing of
  ``scan_en``.
* DRC over the whole die. The deck ran on 101 of the die's 504 windows, and
  in A0 36,895 markers of 11 rules that stock blocks break too were not
  judged (run "reset mend sign-off").
  The kit has no antenna rules, and LVS traced the metal to the cells' pins
  without extracting devices.
* A comparison of the abstract LEF's pin positions with the DEF. The
  read-back of run "hand-off views" compares the LEF's pin count, names,
  directions and shapes with the DEF, and the Escallonia-GLT Pin Order is
  made from the DEF alone.


12 D0 and D1 revisions
======================

12.1 What differs
-----------------

D0 is a new layout of the A0 RTL on the C0 floorplan and flow, at the B0
rules, with spare cells in its base layers. It drops into the chip in
the place of A0 and C0. D1 is a metal-only change of D0: it adds stop on
error from D0's spares and changes only the masks of M1 to M4 and their
vias. The differences are listed below.

==================================  ==========================================  ==========================================
Item                                D0 against C0                               D1 against D0
==================================  ==========================================  ==========================================
Outline, rows, pins, pin order      identical (frozen check, Escallonia-GLT     identical (frozen check, pin order)
                                    Pin Order)
Function                            identical (equivalence with the A0          CONTROL bit 2, stop on error (section
                                    synthesized netlist)                        12.2), proved against the netlist
                                                                                synthesized from the patched RTL
Cells                               538 spare cells added: 36 islands of 14     identical cells and places; 19 spares of
                                    and a register-port cluster of 34           the cluster take the change
Clock tree                          built anew; 74 spare flip-flops are sinks   identical (frozen check)
                                    of the core tree
Scan chains                         the same 33 chains and ports, each spare    identical
                                    flip-flop on the chain of its nearest
                                    chain flip-flop
Masks                               every mask                                  M1, V1, M2, V2, M3, V3 and M4
dont_touch marks                    538 spare cells and their tie nets          the same
Rules                               B0's                                        B0's
==================================  ==========================================  ==========================================

12.2 CONTROL bit 2 for firmware
-------------------------------

In D1, CONTROL bit 2 is STOP_ON_ERR, read and written in the core clock
domain and cleared by the core reset. While it is 1, a direction whose
frame-error or map-invalid bit is set in STATUS, or is being set, has its
enable cleared, and a CONTROL write cannot set that enable again until
both of the direction's error bits are cleared. A cleared enable acts as a
firmware write of 0: chunks already accepted or buffered are delivered, and
no chunk is taken at the next input chunk boundary. The cycle-level rule
and the outcome of every request that meets an event are given in the
Escallonia-GLT Interface Specification, section 10, and in the
Escallonia-GLT Specification, section 10.1.

In A0 to D0 the bit reads 0 and ignores writes, so firmware can tell D1
apart by writing CONTROL with bit 2 set and reading it back. The usual
sequences are listed below.

=====================  ======================================================================
Task                   Register accesses
=====================  ======================================================================
Arm                    write CONTROL with STOP_ON_ERR alone, then write it with the enables,
                       so that an error bit left from before stops the direction before it
                       takes a chunk
Find the cause         read STATUS for the direction's bits and the frame-error and chunk
                       counters; the enable reads 0 in CONTROL
Restart                write 1 to both of the direction's error bits in STATUS, then write
                       CONTROL with the enable set, and read CONTROL back, since an error
                       between the two writes leaves the direction stopped
Disarm                 write CONTROL with STOP_ON_ERR at 0; a write that also sets an
                       enable of a stopped direction is not taken on that edge, so the
                       enable is written once more after it
=====================  ======================================================================

12.3 Spare map
--------------

D0's hand-off folder holds ``spare_map.tsv``, generated from the final DEF
by ``flow/spare_map.py``, with one line for each spare cell: its island,
the island's centre, the instance, master, lower-left corner in um,
orientation and tie net. The 36 islands each hold two SDFHx1, two INVx1,
two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, one BUFx2,
a TIEHIx1 and a TIELOx1, and every placed standard cell lies within
23.98 um of an island or the cluster. The cluster beside the CONTROL and
STATUS registers holds two SDFHx2, eight NAND2x2, four NOR2x2, four OAI22x1,
four AOI22x1, six INVx2, two XOR2x2, two BUFx4 and its tie cells. Every
input is tied low, every output is open, and the spare flip-flops are
clocked by the core tree with D tied low and stitched into the scan chains.
D1 takes 19 cells of the cluster (its hand-off folder lists them in
``changed_masks.txt``), which leaves 519 spares for a later change (run
"core start ECO layouts").

12.4 D0 and D1 figures
----------------------

The figures of D0 and D1 are collected below beside those of C0, all from
run "core start ECO sign-off" and the own checks on the same layouts.

===========================================  ==================  ==================  ==================
Figure                                       C0                  D0                  D1
===========================================  ==================  ==================  ==================
Final DEF, SHA-256 (first 12 digits)         4e8463af49ab        fc0a8a54fcd5        5278f1589db8
Sign-off verdict                             PASS, 29 passed     PASS, 29 passed     PASS, 29 passed
Setup slack, func, SS                        +12.3 ps            +16.3 ps            +16.3 ps
Hold slack, func, FF                         +6.1 ps (10 ps)     +3.5 ps (10 ps)     +3.5 ps (10 ps)
Worst slew, SS                               77.1 ps             67.7 ps             67.7 ps
Mean clk arrival, SS                         266.1 ps            253.7 ps            253.7 ps
Port registers from the mean, clk, SS        26.9 ps             19.9 ps             19.9 ps
Insertion delay, clk, SS (own check)         306.2 ps            290.0 ps            290.0 ps
Placed cells                                 68,390              68,608              68,608
Wire length                                  553,843 um          547,771 um          547,830 um
Static drop, worst rail                      0.76 % (VDD)        0.70 % (VSS)        0.70 % (VSS)
Power on the workload, TT                    27.41 mW            27.55 mW            27.55 mW
Nets routed again against the start          5 (core start ECO)  5 (core start ECO)  37
Pins against A0                              identical           identical           identical
===========================================  ==================  ==================  ==================

The workload run keeps STOP_ON_ERR at 0, so D1's power on it is D0's. D0
takes 0.14 mW more than C0, within the 1% of C0 of release 1.1 that its
goal allows.

13 E0 revision
==============

13.1 What differs
-----------------

E0 is the 1.25 GHz grade, for the faster bin of the controller. It holds
D1's function in its RTL and is laid out afresh on D0's floorplan and spare
plan, at the B0 rules with ``clk`` at 800 ps. It drops into the chip in the
place of A0, with A0's outline, pins and pin order, which its sign-off
keeps frozen against the A0 final DEF. What the chip team changes for the
1.25 GHz bin is listed below.

==================================  ==============================  ==============================
Item                                A0 to D1                        E0
==================================  ==============================  ==============================
``clk``, func                       1.125 GHz (888.8 ps)            1.25 GHz (800 ps)
``reg_clk``, and both clocks in     5 ns, 10 ns                     unchanged
shift
``pg_*``, ``nd_*``, ``rp_*``        450, 330 and 2,000 ps           unchanged
outside the block
``scan_in[31:0]``,                  355.5 ps                        320 ps (40% of 800 ps)
``scan_out[31:0]``, func
``rst_n``, ``reg_rst_n`` and the    one core period, 888.8 ps       one core period, 800 ps
crossings
port registers from the mean        at most 44.4 ps                 at most 40.0 ps
clock arrival, sign-off limit
minimum reset length                20 ns, 23 ``clk`` cycles        20 ns, 25 ``clk`` cycles
outline, pins and pin order         A0's                            A0's
firmware view                       CONTROL bit 2 in D1             as D1 (section 13.3)
spare map                           D0's hand-off folder            E0's hand-off folder
==================================  ==============================  ==============================

13.2 Constraints and views
--------------------------

``make handoff-e0`` writes E0's hand-off folder, ``build/handoff/glt_e0``,
with the views of section 10.1. Its functional SDC sets ``clk`` at 800 ps
over the B0 constraints and keeps every port delay in ps and every
exception, and its shift SDC is B0's. The Liberty views are
written from that functional SDC, so a parent timed at 888.8 ps on the
views of A0 to D1 must take E0's views for the faster bin. E0's own mean
clock arrival, reported by its sign-off, takes the place of the figures of
section 4.2 when the parent balances its spine. The Escallonia-GLT Pin
Order in the same folder compares E0's pins with A0's.

The figures of E0 that the parent uses are listed below, from run "reset
mend sign-off". Power and drop rest on the SRAMs' typical views and are
estimates.

==========================================  ======================
Figure                                      E0
==========================================  ======================
mean ``clk`` arrival at SS, TT, FF          263.9, 199.1, 162.7 ps
mean ``reg_clk`` arrival at SS              109.4 ps
power on the workload at TT                 30.53 mW
static IR drop, worst rail                  0.98 % (6.8 mV)
placed cells, spares included               67,959
==========================================  ======================

13.3 Firmware view
------------------

Stop on error works in E0 as in D1, and section 12.2 applies to E0
unchanged. CONTROL reads 4 after a write of 0xFFFFFFFC, and every register
reads as in D1, so firmware cannot tell E0 from D1 through the register
port and needs no change. E0's counters change one ``clk`` edge later than
D1's, which firmware cannot see (Escallonia-GLT Interface Specification,
section 11.3).

13.4 Spare map
--------------

E0 carries D0's spare plan, the 36 islands of 14 cells and the cluster of
34 beside CONTROL and STATUS, with the rules of section 12.3. D1's change is
in E0's RTL, so E0 uses none of the spares. The islands stand on D0's grid,
but their cells are placed with E0's layout, so a later metal change of E0
takes its spares from E0's own ``spare_map.tsv`` in its hand-off folder,
generated from E0's final DEF in the form of section 12.3, and not from
D0's.


14 F0 revision
==============

14.1 What differs
-----------------

F0 is the block for the 1.125 GHz product in a smaller die. It holds E0's
function, D1's with stop on error, at A0's ``clk`` of 888.8 ps, in RTL of
its own whose valid/ready buffers clock their rings through gates, and it
is a new full-layer layout in an outline of its own at the B0 rules, with
D0's spare plan. Its ports are A0's, and its pins keep A0's edges, layers
and order, so the chip's buses reach them as before, only closer together.
Sign-off's frozen check holds its ports and pin order against the A0 final
DEF. What the chip team changes to place F0 is listed below.

==================================  ==============================  ==============================
Item                                A0 to D1                        F0
==================================  ==============================  ==============================
die                                 276.480 x 172.800 um            243.000 x 151.740 um
                                    (47,776 um2)                    (36,873 um2)
core, from the die origin           3.456, 2.160 to 273.024,        3.456, 2.160 to 239.544,
                                    170.640 um                      149.580 um
north and south pins                0.240 um apart, 5.532 to        0.192 um apart in each stream,
                                    270.972 um                      5.292 to 225.468 um
west pins                           108.492 to 68.172 um, ``clk``   same order and span, 97.932 to
                                    at the middle of the edge       57.612 um
east pins                           2.448 um apart, 167.196 to      2.160 um apart, 147.132 to
                                    5.628 um                        4.572 um
M7 straps, each net                 13, every 21.6 um               11, every 21.6 um
``clk`` and the port budgets        888.8 ps, as A0                 unchanged
rules                               A0 rules (A0), B0 rules (B0     B0 rules
                                    to D1)
firmware view                       CONTROL bit 2 in D1             as D1 and E0 (section 13.3)
spare map                           D0's hand-off folder            F0's hand-off folder
==================================  ==============================  ==============================

14.2 Pin map
------------

The north edge carries ``pg_in_*`` over the program cluster, centred on
x = 56.186 um, and ``pg_out_*`` over the read cluster, centred on
x = 174.608 um. The south edge carries ``nd_out_*`` and ``nd_in_*`` below
them at the same centres. Each stream keeps A0's order west to east (data
bits, user bits, valid, ready and last) at 0.192 um, four M5 tracks, and
spans 101.8 um, and 16.7 um separate the two streams of an edge. The west
edge keeps A0's pins, order and span, with ``clk`` at the middle of the
edge, and the east edge carries ``scan_en`` and then ``scan_in[i]`` beside
``scan_out[i]``, north to south, 2.160 um apart. The Escallonia-GLT Pin
Order in F0's hand-off folder gives every pin with its position, edge by
edge, and compares F0 with A0 by name, direction, edge, layer and order.

14.3 Grid and supply
--------------------

F0's grid has A0's layers, widths and pitches (section 3.2), fitted to its
core. The 11 M7 straps of each net are its pin shapes, VDD at x = 7.784 to
223.784 um and VSS 1.088 um west of each, from y = 2.151 to 149.589 um.
The parent feeds every strap from M8, as for A0. F0's sign-off takes the
drop with 3 mW added to each page buffer and 1 mW to each map store, which
puts it at no less than the specification's supply budget. The figures
are set below (run "reset mend sign-off"), and they rest on the SRAMs'
typical views and are estimates.

=====  ================  ===================  =====================================  ======================
Rail   Drop              Share of the 3 %     Worst point                            Left to the parent
=====  ================  ===================  =====================================  ======================
VDD    6.42 mV, 0.92 %   31 %                 ``clkbuf_1_0__f_reg_clk`` at           14.6 mV, 2.08 %
                                              (105.192, 92.610)
VSS    5.02 mV, 0.72 %   24 %                 ``clkbuf_2_1__f__015956_`` at          16.0 mV, 2.28 %
                                              (105.192, 92.880)
=====  ================  ===================  =====================================  ======================

14.4 Spare map
--------------

F0 carries D0's spare plan on its own core: 35 islands of 14 cells on a grid
of 7 by 5 tiles of 33.73 by 29.48 um, and the cluster of 34 beside CONTROL
and STATUS, 524 cells with 72 flip-flops, with the rules of section 12.3.
Every placed cell lies within 23.61 um of an island or the cluster (own
checks on the layout of run "reset mend layouts"). F0 uses none of the
spares, and a later metal change of F0 takes them from the ``spare_map.tsv``
of F0's hand-off folder, generated from F0's final DEF in the form of
section 12.3.

14.5 F0 figures
---------------

``make handoff-f0`` writes F0's hand-off folder, ``build/handoff/glt_f0``,
with the views of section 10.1 written from the B0 constraints at 888.8 ps.
The figures of F0 that the parent uses are listed below, from run "reset
mend sign-off". Power and drop rest on the SRAMs' typical views and are
estimates.

==========================================  ======================
Figure                                      F0
==========================================  ======================
mean ``clk`` arrival at SS, TT, FF          263.5, 199.9, 164.0 ps
mean ``reg_clk`` arrival at SS              106.6 ps
power on the workload at TT                 23.70 mW, 47.70 mW with
                                            the page buffers' 24 mW
static IR drop at the budget, worst rail    0.92 % (6.4 mV)
placed cells, spares included               63,604
==========================================  ======================

F0's power on the workload is 3.85 mW under the goal of its locked limits,
D0's 27.55 mW of release 1.2 (Escallonia-GLT Specification, section 19.6).

14.6 Changes since release 1.4
------------------------------

Release 1.4's F0, whose final DEF is ffa8cc7cb184..., was never signed off
and is superseded. Release 1.5's F0 is a new layout of a new netlist in the
same outline, floorplan, pins, grid and spares. Its RTL adds F0's own patch,
which clocks each ring entry of the four valid/ready buffers through a
clock gate with ``scan_en`` as its test enable, so that an idle ring takes
no clock (Escallonia-GLT Specification, section 19). The ports behave as
E0's at every edge, and the firmware view, the pins and the port budgets
are unchanged. What the chip team sees change is listed below.

==========================================  ====================  ====================
Item                                        Release 1.4           Release 1.5
==========================================  ====================  ====================
sign-off                                    FAIL, power goal      PASS
power on the workload at TT, with 24 mW     52.07 mW              47.72 mW
mean ``clk`` arrival at SS                  256.7 ps              270.0 ps
static IR drop at the budget, worst rail    0.84 %                0.69 %
clock gates                                 26                    31
scan chains                                 33                    33, the ring
                                                                  flip-flops on them
placed cells, spares included               66,439                63,672
==========================================  ====================  ====================

The spare map, views and hand-off folder of F0 were written again from
release 1.5's layout. The layout of section 15 takes new ones, and a metal
change of F0 must take the ``spare_map.tsv`` of its new hand-off folder.


15 Changes since release 1.5
============================

15.1 Register handshake in a core reset
---------------------------------------

In release 1.5 a register read of CONTROL, STATUS or a counter that met a
core reset could be acknowledged with 0 on every revision. The core side of
the register handshake kept starting accesses while the core reset was
asserted and rewrote the response word while the register side was taking
it across. The RTL that all seven revisions share now holds the core reset
in ``core_start``, so no access starts in the reset. A read that meets a
core reset returns the value that it had before the reset or is performed
again after it, as the Escallonia-GLT Interface Specification, section 9,
states. No port, pin, pin order, outline, constraint or firmware view has
changed, and the chip needs no change at the block's boundary.

15.2 New layouts and hand-off
-----------------------------

A0, E0 and F0 are laid out from the netlists that synthesis makes of the
new RTL, and B0 by its ECO on the new A0, which resizes three cells
(section 8.4). Their layouts, netlists, views, spare maps and hand-off
folders are new (run "reset mend layouts"). C0 and D0 keep release 1.5's
layouts but for one cell and five nets: they are laid out from the netlist
at RTL freeze, as in release 1.5, and an ECO stage on each routed database
turns the AND3 of ``core_start`` into an AND4 with the core reset's
complement (Escallonia-GLT Specification, section 15.6). D1 is its
metal-only ECO on that D0 and takes 19 spares (section 12.3). Their
netlists, views and hand-off folders are new too (run "core start ECO
layouts"), and a later metal change of D0 or D1 must take the
``spare_map.tsv`` of the new hand-off folder. None of release 1.5's views
or hand-off folders fits the new layouts. Release 1.6 held other layouts
of C0, D0 and D1, laid out from the new RTL's netlist, and none of their
views or hand-off folders fits either. The hand-off folders of the new
layouts are those of release 1.7 (run "release 1.7"), whose DEFs are
byte for byte those of run "core start ECO sign-off".

15.3 Figures
------------

The main figures of each revision are set below, for release 1.5 and for
the new layouts. Release 1.5's are those that these notes gave for its
layouts, from the runs "release 1.0" (A0, B0), "C0 sign-off" (fifth run),
"D0 sign-off", "D1 ECO", "E0 sign-off" and "F0 closure sign-off". The new
ones come from run "reset mend sign-off" for A0, B0, E0 and F0 and from
run "core start ECO sign-off" for C0, D0 and D1. Slacks are at SS for setup and
at FF for hold, power is on the workload at TT, and the clock arrival is
the mean ``clk`` arrival at SS. F0's power holds the page buffers' 24 mW,
and its drop is taken at that power.

========  ===========  ============  ========  =======  ========  =======  ========  =======
Revision  Layout       Final DEF     Setup     Hold     Power     Placed   clk at    Worst
                                     (ps)      (ps)     (mW)      cells    SS (ps)   drop
========  ===========  ============  ========  =======  ========  =======  ========  =======
A0        release 1.5  f568b6d6f72d  +23.5     +8.3     27.54     74,155   261.7     0.70 %
A0        now          ae05df9417a9  +30.7     +9.4     27.76     75,553   262.2     0.65 %
B0        release 1.5  0595e71926d0  +23.3     +5.1     27.54     74,192   261.7     0.70 %
B0        now          e438191debc7  +31.1     +4.4     27.76     75,553   262.2     0.65 %
C0        release 1.5  b4b3d65ea78c  +12.3     +6.1     27.41     68,390   266.1     0.76 %
C0        now          4e8463af49ab  +12.3     +6.1     27.41     68,390   266.1     0.76 %
D0        release 1.5  e44fca37c20f  +16.3     +3.5     27.55     68,608   253.7     0.70 %
D0        now          fc0a8a54fcd5  +16.3     +3.5     27.55     68,608   253.7     0.70 %
D1        release 1.5  8d763078bf5e  +16.3     +3.5     27.55     68,608   253.7     0.70 %
D1        now          5278f1589db8  +16.3     +3.5     27.55     68,608   253.7     0.70 %
E0        release 1.5  d5dcccb586e4  +6.5      +7.5     30.48     68,482   255.4     0.91 %
E0        now          e83bd2aa8c27  +26.8     +3.9     30.53     67,959   263.9     0.98 %
F0        release 1.5  7a3246df5ae3  +21.2     +3.9     47.72     63,672   270.0     0.69 %
F0        now          53494839a181  +19.6     +3.2     47.70     63,604   263.5     0.92 %
========  ===========  ============  ========  =======  ========  =======  ========  =======

C0's, D0's and D1's figures in this table equal release 1.5's, since their
layouts differ from release 1.5's only in the core start cell and its five
nets, and in D1 in the change's nets.

15.4 Figures of earlier layouts
-------------------------------

The figures below are not given here for the new layouts, and they stay
those of the runs named with them.

* Sign-off's clock skew figure of section 4.2 and the chain polarity list
  of section 6.2 (run "third full sign-off"). The scan check found the
  same chain lengths and number of inverting chains on the new A0.

