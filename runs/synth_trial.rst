Trial synthesis
===============

The trial synthesis is ``make synth`` on the complete RTL at 128 lanes, with
the functional constraints (888.8 ps on ``clk``), the slow corner libraries in
three thresholds and 8 threads. This record also gives the first placement of
the same netlist (``make place``) and the two equivalence checks that
followed. The tool's own lines are kept in ``tools/logs/synth_trial.txt``.

1 Cell count
------------

The count is set against the estimate of the plan's budget section in the
table below.

=================================  ==========  ===========  ==========
Figure                             Estimate    Trial        Change
=================================  ==========  ===========  ==========
Cells before placement             44,000      48,676       +10.6 %
Flip-flops                         12,700      13,765       +8.4 %
Cell area, SRAMs left out (um2)    8,000       7,646        -4.4 %
SRAM area (um2)                    13,170      12,827       -2.6 %
=================================  ==========  ===========  ==========

The count includes the ten SRAMs and 26 clock gates. Every flip-flop is a
DFFHQN (13,747 of size x1), so each one has a scan twin. All 1,024 flip-flops
of the map stores' active copies stay as separate registers, although they are
equal by design. The count lies well inside the sign-off bar of 1.5 times the
planned size. The SRAM area is the sum of the kit's views, 8 page-buffer
macros of 1,517.4 um2 and 2 map-store macros of 344.0 um2.

The threshold mix of the netlist is given below. The SLVT share is far under
the specification's 25 %.

===========  ======  ======
Threshold    Cells   Share
===========  ======  ======
LVT          1,135   2.3 %
RVT          46,337  95.2 %
SLVT         1,194   2.5 %
===========  ======  ======

2 Timing and checks
-------------------

Synthesis reported the core clock as met with 2 ps to spare by its estimate of
the layout. Its latest path runs from the core reset synchronizer's last stage
(``u_core_reset.stage2``) to ``pg_in_tready``. Timed with ideal clocks and
wires by fanout alone, before any buffering, the same netlist showed -164.7 ps
of worst slack. Both figures are estimates and decide nothing. The run took
12 s of CPU in 6.3 s and 0.55 GB.

The synthesized netlist was proved equal to the RTL (9.5 s). After the
floorplan, scan swap, two global placements, scan stitch and legalization, the
placed netlist was proved equal to the RTL as well (10.4 s), with scan_en held
at 0 and the scan outputs left out.

3 First placement
-----------------

The placed design held 70,963 standard cells beside 5,960 taps, against the
plan's 52,000. Placement added 2,179 port buffers and the buffer trees that
synthesis leaves to the layout on large fanouts. Its worst setup slack was
-56.4 ps with -4.76 ns in all, on estimated wires and ideal clocks, before
timing repair. The placement log (``build/glt/3_place.log``) ends with these
lines::

   Design area 23776 um^2 53% utilization.
   worst slack max -56.36
   tns max -4763.49

The worst endpoints are data inputs of the program input skid
(``u_prog.u_input_skid.entry``) and scan enables of the program staging bank.
The scan enable is timed at the core period in the layout constraints only,
so that its tree is built. The SLVT share after placement was 2.4 %.

4 Not checked
-------------

No clock tree, routing or hold repair has run, so nothing here is a sign-off
figure. The SRAMs have a typical view only, so every figure that involves
them is an estimate.
