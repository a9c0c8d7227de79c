F0 closure
==========

Release 1.4 handed F0 off unsigned, with its power goal missed by 0.52 mW
(record "F0 trials and layout", run "F0 sign-off"). This record holds the
power expectation of the gated rings (specification section 19), the two
layouts of F0's new RTL, the reading of each at the tree and on the global
routes, and the sign-off of the layout that F0 keeps (run "F0 closure
sign-off"). The outline, pins, floorplan, grid, spares and the setup
repair setting of run "F0 power 1" stay those of release 1.4.

1 Power expectation
-------------------

The expectation was taken before any layout of the new RTL, on the layout
and sign-off folder of release 1.4's F0::

   make ring-expect-f0 RING_BASE=build/glt_f0_r14 RING_SIGNOFF=build/signoff/glt_f0_r14 THREADS=4

The workload ran on F0's RTL with every ring gate's enable counted
(``make ring-duty-f0``, 4,954 ``clk`` edges). Its lines were::

   RING u_prog.u_input_skid.ring[0] 4
   RING u_prog.u_output_skid.ring[0] 1027
   RING u_read.u_input.ring[0] 4
   RING u_read.u_output.ring[0] 1027
   RING u_read.u_output.ring[1] 4
   PASS ring_expect: 47.880 mW expected, 3.420 mW under 51.30 mW

The four edges of each input ring are the first edges after power-up,
whose enable is unknown and counts as open. The expectation and its parts
are in the specification, section 19.3.

2 Layouts
---------

Both layouts ran the committed flow at 8 threads (``make f0 THREADS=8``)
with F0's own repair margins of 10.5% for slew and 7.5 ps for hold.

=======  ==========================================================  ===========================================
Layout   RTL                                                         Result
=======  ==========================================================  ===========================================
1        the ring entries as elements of one array, each on its own  sign-off's RTL check stopped: the array read
         gated clock                                                 as a memory that it could not map
2        each ring entry a register of its own in its generate      SIGNOFF PASS, run "F0 closure sign-off"
         block
=======  ==========================================================  ===========================================

Synthesis gave 46,866 cells for either form, 2,406 fewer than release
1.4's F0, with the same 13,772 registers: the ring entries lost their load
selects. Layout 1 went through sign-off once (27 passed) and failed the RTL
check, the goals and the record. Its power was 47.60 mW, and only its
recorded figures and the pending row of the old miss failed the goals and
the record. Layout 2's netlist differs from layout 1's only in the ring entries'
names.

Each layout ran from floorplan to GDS in one command, so its tree and
global routes were read after the detailed route, on the saved tree
database (``make trial-f0 THREADS=8``, ``flow/ring_gates.tcl``), and not
before it as the trial discipline asks. The figures of layout 2 are set
below beside trial 5 of release 1.4, whose floorplan and settings it keeps
(record "F0 trials and layout", section 1).

=================================  ==============  ==============
Figure                             Release 1.4,    Layout 2
                                   trial 5
=================================  ==============  ==============
cells at the tree                  65,441          63,083
SLVT share at the tree             1.50 %          1.71 %
port hold cells                    1,090           1,087
ports still under the target       816             1,051
setup at SS, all paths, tree       +2.2 ps         +17.2 ps
hold at FF, all paths, tree        +5.4 ps         +4.7 ps
setup on the global routes         +0.2 ps         +11.8 ps
hold on the global routes          +1.0 ps         -2.7 ps
worst ring gate enable, tree       none            +98.5 ps
overflowed edges                   0               0
power at SS, default activity      106.3 mW        98.4 mW
of which sequential                29.6 mW         25.0 mW
of which combinational             46.9 mW         43.5 mW
of which clock                     6.1 mW          5.5 mW
of which SRAMs                     23.7 mW         24.5 mW
=================================  ==============  ==============

The worst setup path at the tree and on the routes runs from
``pg_out_tready`` into the read output buffer, as in trial 5. The hold
figures are those before the route stage's hold repair, which mended the
worst, a scan input of a read ring entry. More ports stay under the
port's hold target, since the input ring bits lost the load select behind
the port hold cell. The router's power is at SS with its default activity
and is not comparable with sign-off's workload figure, so the expectation
was judged on sign-off's figure. The region densities at the tree are set
below in percent of each region's free row area, with no overflowed edge
on the global routes.

==============  ========  ========
Region          Trial 5   Layout 2
==============  ========  ========
north, west     71.4      66.6
north, east     63.8      58.9
west column     46.5      48.5
program         35.5      34.5
cluster
middle column   64.4      62.3
read cluster    39.4      39.9
east column     65.0      60.7
south, west     68.6      64.7
south, east     65.1      63.5
==============  ========  ========

3 SRAM clock lead
-----------------

On release 1.4's tree the two read page-buffer gates found no lead. The
tree stage of that layout was run again with each candidate of the lead
search printed, and the cause was read from it. The gates stand at x = 164
and 184 um, at the east end of the read cluster, and their clock arrived
at 103 and 114 ps at FF. Every tree buffer within 80 um that arrives early
enough lies on a leaf net, which the search never loads. The candidates of
the buffered search lay 110 to 160 um away, and the lead buffer, placed
beside them, drove the long wire to the gate: its slew reached 48 to 81 ps
against the cap of 55 ps, and the wire's delay left a lead of 0.9 to
17.3 ps. The one candidate with a lead over 15 ps, ``clkbuf_1_0__f_clk``
at 140 um, gave 67.3 ps of slew.

The tree of F0's new netlist holds an inner buffer (``clkbuf_2_1__f_clk``)
over the read cluster, so both gates lead without a buffer of their own
and no change of the lead search was needed::

   clock_lead: u_read.u_pgbuf.u_slot0_gate.u_icg  2 pins, on clkbuf_2_1__f_clk (60.5 um), fast arrival 155.1 -> 122.3 ps (lead 32.8), clock slew 36.3 ps
   clock_lead: u_read.u_pgbuf.u_slot1_gate.u_icg  2 pins, on clkbuf_2_1__f_clk (53.3 um), fast arrival 157.7 -> 124.0 ps (lead 33.7), clock slew 42.3 ps
   clock_lead: 6 of 6 SRAM clock gates lead, 1 through a buffer of their own

The census of the final layout counts no hold buffer before an SRAM input
pin, against 123 in release 1.4. The lead does not depend on the search
finding such a buffer on every tree, and a later tree may again leave the
read gates without one.

4 F0 closure sign-off
---------------------

Run "F0 closure sign-off" (``signoff run signoff/glt_f0.toml --record``,
23 minutes) ended::

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS glt_f0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures and those of the own checks on the same layout (``make
own-checks-f0``, 7 of 7 passed) are set below beside release 1.4's F0.

==========================================  ==============  ==============
Figure                                      F0, release     F0 closure
                                            1.4             sign-off
==========================================  ==============  ==============
setup WNS at SS, func                       +17.5 ps        +21.2 ps
hold WNS at FF                              +3.9 ps         +3.9 ps
worst data slew at SS                       79.4 ps         70.3 ps
placed cells, spares included               66,439          63,672
cell area                                   11,257 um2      10,818 um2
wire length                                 557,563 um      555,300 um
power on the workload at TT, with the       52.07 mW        47.72 mW
page buffers' 24 mW
static IR drop at the budget, VDD, VSS      0.84 %, 0.81 %  0.67 %, 0.69 %
clock insertion at SS, own check            291.0 ps        308.1 ps
clock transition, own check                 68.7 ps         64.9 ps
SLVT share, own check                       1.43 %          1.76 %
hold buffers, share of cell area            1,836, 1.48 %   1,984, 1.65 %
hold buffers at SRAM input pins             123             0
spare reach, register-port nets             23.51 um,       23.39 um,
                                            52.0 ps         56.7 ps
==========================================  ==============  ==============

The worst setup path runs from ``pg_out_tready`` into the read output
buffer's head (+21.2 ps at SS). Every ring gate's enable is timed by
sign-off as a clock-gating check at SS with no exception, and on
sign-off's extraction ``flow/ring_gates.tcl`` reads the worst at +118.2 ps
(the read input buffer, from its ``out_valid_q``). Equivalence and the RTL
check proved all 13,772 registers, the testbench passed with 100% of lines
and branches covered, and sign-off's mutants were 30 of 30 and 19 of 20
control caught, with the carried survivor 90 (``map_start``).

The power split by group (``flow/power_split.py``) is set below against
D0 (run "D0 sign-off"), release 1.4's F0 and the expectation, without the
page buffers' 24 mW.

=================  ===========  ===========  ===========  ===========
Group              D0           Release 1.4  Expected     Closure
=================  ===========  ===========  ===========  ===========
clock              3.664 mW     3.591 mW     2.963 mW     2.760 mW
sequential         10.751 mW    11.077 mW    7.510 mW     7.755 mW
combinational      4.652 mW     4.897 mW     4.904 mW     4.708 mW
SRAMs              8.487 mW     8.502 mW     8.502 mW     8.502 mW
total              27.554 mW    28.067 mW    23.880 mW    23.725 mW
=================  ===========  ===========  ===========  ===========

The flip-flops take 0.25 mW more than expected, which is about the D-pin
power of the idle ring flip-flops that the expectation left out. The logic
takes 0.19 mW less, since the load selects that the gates removed were not
priced. F0 is 3.83 mW under D0's 27.55 mW.

The hold buffers rose by 148. The input rings' D now comes straight from
the ports, and 687 repair hold buffers end at their entries (``make
hold-sources REVISION=f0``), against 340 at the program input ring in
release 1.4, while the 123 at the read SRAM pins are gone.

5 Margins on the new layout
---------------------------

``make margins MARGIN_LAYOUT=build/glt_f0 MARGIN_SIGNOFF=build/signoff/glt_f0``
compared the router with sign-off on the final layout. On pins from 60 ps
up sign-off read at most 6.2% more slew than the router, which derives a
slew margin of 7.5% with 1.4 ps in reserve, and it read hold between cells
at most 5.29 ps worse, which derives a hold margin of 6.5 ps. Both are
inside the 10.5% and 7.5 ps that this layout was repaired with.

6 Not checked
-------------

* Neither layout was read at the tree or on the global routes before its
  detailed route, since each ran to GDS in one command. Both were read
  afterwards on their saved databases.
* Layout 2 ran once, at 8 threads, so the spread of its figures between
  placements was not measured.
* The expectation priced neither the D-pin power of idle ring flip-flops
  nor the removed load selects. Their sum moved the result by 0.06 mW.
* The lead search of the SRAM clock gates was not changed. Its failure on
  release 1.4's tree is explained, and on the new tree it found an inner
  buffer near the read gates.
