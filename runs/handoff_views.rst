Hand-off views
==============

The glt block is handed off in two revisions: A0, the layout of run "third
full sign-off" (``build/glt``), and B0, the ECO of run "B0 ECO". Both
revisions get their views from the same scripts. ``make views`` writes those
of A0 and ``make views-b0`` those of B0, each from its own mode constraints.
``make handoff`` gathers each revision into a folder under
``build/handoff``, reads every view back in fresh sessions and writes a
manifest. B0 was taken from a copy of the first B0 layout
(``build/b0_first_layout``), given to make as ``B0_BUILD``, while the B0 ECO
was being run again. Every run below used 3 threads. Both revisions read back
without a failed check.

1 Views and folders
-------------------

``flow/views.tcl`` writes one view set a session, from the build folder in
``BUILD`` and the mode constraints in ``FUNC_SDC`` and ``SHIFT_SDC``. Each
corner's Liberty has a session of its own. The model constraints are the
functional ones without ``set_driving_cell``, with the files that they source
written in place. B0's models thus give their pins the B0 transition limit
of 80 ps in place of 100 ps, while their arcs equal A0's but for one port
(section 4). The views' stamp no longer holds the thread count. Built
again at 3 threads, every A0 view came out byte for byte as the 8-thread
views of the sign-off run.

Each hand-off folder holds the files listed below, under the same names in
both revisions (A0 sizes).

======================  ===============  ==============================================
File                    Bytes            Content
======================  ===============  ==============================================
``glt.odb``             164,490,331      routed database
``glt.def``             90,621,454       final DEF
``glt.gds``             101,694,350      merged GDS
``glt.lef``             1,751,935        abstract
``glt_slow.lib``        5,967,627        timing model, functional mode, slow corner
``glt_fast.lib``        5,835,890        timing model, functional mode, fast corner
``glt_slow.spef``       89,872,143       parasitics, slow corner
``glt_fast.spef``       89,872,137       parasitics, fast corner
``glt_func.sdc``        992,390          functional mode constraints
``glt_shift.sdc``       992,331          scan shift mode constraints
``glt.v``               9,555,472        netlist without taps, fillers and decaps
``interface.rst``       20,557           ports and registers
``pin_order.rst``       11,960           pin order of both revisions
``map_store.rst``       20,958           map-store format
``readback.txt``        13,455           read-back summary
``manifest.txt``        2,325            names, sizes and SHA-256 sums
======================  ===============  ==============================================

``flow/manifest.py`` writes the manifest last. It gives the build folder of
the database, the commit at which the views were written and the commit at
which the manifest was written, each with the state of the working tree. In
these runs the tree was not clean, since the hand-off scripts were not yet
committed and other work was in progress.

The B0 database keeps the dont_touch marks that its ECO set. The next
stepping's ECO starts from this database under the same freeze of clock
tree, flip-flops and SRAMs, and the marks make repair skip those cells
without a script having to set them again. A cell that must change has its
mark cleared first.

2 Read-back
-----------

``flow/readback.tcl`` reads one view set in a fresh session of the router
with the kit's libraries, and ``flow/readback.py`` judges the sessions,
reads the GDS with KLayout and compares the views with each other. Any
failed check, non-zero exit, warning or error in a session log, or missing
facts file fails the read-back. The sessions are listed below.

==================  ===============================  ===============================
Session             Read                             Checked
==================  ===============================  ===============================
layout              kit LEFs, abstract, DEF          size, pin count, pin names and
                                                     directions, signal pin shapes
liberty_slow, fast  kit LEFs and Liberty of the      ports, clock pins, an arc of its
                    corner, abstract, model in a     kind at every port, the
                    wrapper netlist                  representative arcs
netlist (4)         kit Liberty of the corner,       link, SPEF annotation, clocks,
                    netlist, SPEF, SDC of the mode   slack for information
database            slow Liberty, database           cells by kind, dont_touch marks
                                                     on cells and nets
==================  ===============================  ===============================

The netlist sessions cover both corners in both modes. The summary then
checks the items below.

* The DEF, both Liberty models and every netlist session have the 2,270
  signal ports of the abstract, with the same directions.
* The database has the DEF's cells, and the netlist has them without taps,
  fillers and decaps.
* The GDS has one top cell ``glt``, inside the die, with one instance for
  each DEF component.
* The fast model is faster than the slow one at every representative output.
* The functional SDC has the clock periods of the design's configuration.
* A0 has no dont_touch mark. B0 has every SRAM, register, clock gate and
  clock-network cell and every clock net marked, and nothing else.

3 Results
---------

Both read-backs ended with::

   Result: PASS, 101 checks, 0 failed, 14 s of sessions and GDS
   Result: PASS, 101 checks, 0 failed, 13 s of sessions and GDS

The figures of both revisions are given below.

=========================================  ===================  ===================
Figure                                     A0                   B0
=========================================  ===================  ===================
LEF size (um)                              276.480 x 172.800    276.480 x 172.800
LEF and DEF area (um2)                     47,775.7             47,775.7
LEF pins (signal and supply)               2,270 + 2            2,270 + 2
LEF file (bytes)                           1,751,935            1,752,095
DEF components                             196,970              197,022
GDS top cell, extent (um)                  glt, 276.480 x       glt, 276.480 x
                                           172.800              172.800
GDS cell instances, vias                   196,970, 797,688     197,022, 797,740
Netlist cells                              74,165               74,176
Liberty cell area (um2)                    23,634.8             23,635.6
Unannotated drivers, all without a load    1                    1
Cells marked dont_touch                    0                    14,522
Clock nets marked dont_touch               0 of 749             749 of 749
Setup slack, func, slow (ps)               +19.5                +19.5
Hold slack, func, fast (ps)                +9.9                 +4.9
=========================================  ===================  ===================

The B0 marks are on 10 SRAMs, 13,765 registers, 26 clock gates and 721
clock-network cells, which is the count of 14,522 cells and 749 clock nets
that the ECO log gives. The one
unannotated driver is a tie cell (``_086790_``) whose net has no load.

The slacks are the router's timing of the hand-off netlist on the hand-off
SPEF, for information and not judged. Setup lies 4 ps below the +23.5 ps
that sign-off gave both revisions (runs "third full sign-off" and "B0 ECO").
Hold lies 1.6 ps above sign-off's +8.3 ps in A0 and 0.5 ps above its +4.4 ps
in B0. The differences were not investigated.

4 Figures for integration
-------------------------

The Liberty arcs below are evaluated in the wrapper at an input transition
of 20 ps on every input, clocks included, and a load of 5 fF on every output.
An input gives its setup and hold, an output its clock-to-output from the
early to the late arc, in ps. The B0 models give the same figures except
``nd_out_ready``, whose setup is 197.0 ps at the slow corner.

======  ===================  =======  =================  =================
Group   Port                 Clock    Slow               Fast
======  ===================  =======  =================  =================
pg_in   ``pg_in_tdata[0]``   clk      -56.6 / 162.1      -58.2 / 115.4
pg_in   ``pg_in_tready``     clk      457.4 to 530.1     254.1 to 298.5
pg_out  ``pg_out_tdata[0]``  clk      415.1 to 444.3     233.3 to 244.5
pg_out  ``pg_out_tready``    clk      101.9 / 159.1      42.9 / 105.5
nd_in   ``nd_in_data[0]``    clk      -73.8 / 174.9      -64.3 / 121.2
nd_in   ``nd_in_ready``      clk      488.2 to 601.4     278.0 to 338.1
nd_out  ``nd_out_data[0]``   clk      385.1 to 413.9     220.2 to 231.2
nd_out  ``nd_out_ready``     clk      197.1 / 176.6      84.5 / 116.9
rp      ``rp_wdata[0]``      reg_clk  206.0 / -71.3      89.1 / -18.9
rp      ``rp_rdata[0]``      reg_clk  398.4 to 414.1     209.3 to 217.0
scan    ``scan_in[0]``       clk      -62.8 / 146.6      -64.1 / 113.1
scan    ``scan_out[0]``      clk      422.3 to 449.0     241.6 to 252.2
scan    ``scan_in[32]``      reg_clk  149.2 / -72.2      60.1 / -18.9
scan    ``scan_out[32]``     reg_clk  419.0 to 454.6     224.1 to 236.1
resets  ``rst_n``            clk      -57.0 / none       -54.3 / none
resets  ``reg_rst_n``        reg_clk  -16.0 / none       -19.3 / none
======  ===================  =======  =================  =================

The clock pins carry a minimum period and a minimum pulse width, given
below in ps.

=========  ==============  ===========  ==============  ===========
Clock      Period, slow    Width, slow  Period, fast    Width, fast
=========  ==============  ===========  ==============  ===========
clk        852.2           119.2        488.4           67.6
reg_clk    781.8           73.5         399.2           38.4
=========  ==============  ===========  ==============  ===========

Every port has an arc of its kind except ``scan_en``, which the functional
mode holds at 0. The resets have a setup arc and no hold arc, since their
hold checks are dropped in the constraints.

5 Bad input
-----------

``make readback-negative`` reads a copy of the A0 folder whose LEF lacks the
pin ``rp_ack``, and passes only if the read-back fails with the LEF's pin
count among the failures. It failed 18 of 63 checks, among them::

   fail    layout              lef_pin_count                    LEF 2271, DEF 2272
   fail    layout              lef_pin_names                    0 only in the LEF, 1 only in the DEF (rp_ack)
   fail    views               ports_def                        2270 ports against 2269 LEF signal pins, 0 missing, 1 extra, 0 of other direction rp_ack

Both Liberty sessions stopped with an error, since the wrapper could not
connect ``rp_ack`` to the abstract. The check of the model constraints in
``flow/views.tcl`` was seen to stop a view session on a functional SDC that
sources a file by a relative path.

6 Timings
---------

The wall times of the targets are given below, at 3 threads on a shared
machine. The views were written afresh in the first two.

=====================================================  =========
Target                                                 Wall time
=====================================================  =========
``views`` (A0, four view sessions)                     31.7 s
``views-b0`` (B0, four view sessions)                  33.3 s
``handoff-a0`` (copy, read-back, manifest)             17.1 s
``handoff-b0`` (copy, read-back, manifest)             16.7 s
``readback-a0``                                        15.3 s
``readback-b0``                                        15.2 s
``handoff`` with every file current (manifests only)   2.6 s
``handoff`` after a comment changed in the views       60.2 s
script
``readback-negative``                                  14.1 s
=====================================================  =========

In the second ``handoff`` run both revisions' views were written again and
came out equal, so the read-back stamps, which hold the files' sums, kept
both read-backs from running. Every read-back session took 2 s or less. The final stages were named to
make with ``-o`` in these runs, because each stage stamp holds the thread
count and 3 threads would otherwise have rebuilt A0 from the floorplan.

7 Not checked
-------------

The points below were not read back or remain open.

* The Liberty's clock-tree path arcs (insertion delay), power and leakage
  were not read. The read-back requires a hold arc at the representative
  ports only, and a setup arc at every other input.
* The model is written from the functional mode only, so ``scan_en`` has no
  arc, and the shift budgets are in the shift SDC alone. The router warns
  that the model leaves out exceptions given with ``-through`` or ``-to``,
  which covers the constraints' clock-to-clock exceptions. Which arcs this
  changes was not examined.
* The two SPEF files come from the same extraction rules but are not equal
  byte for byte. In each revision they split the capacitance of 5 nets
  (of 77,474 in A0) differently, with equal totals.
* The GDS is checked for its top cell, extent and instance count, not for
  its layers. The DEF is read for its die, pins and components only, and
  supply pins are compared by name and use, not by shape. The netlist is
  compared by ports and cell count, not by function, and the SDC by its
  clocks and by a read without warnings.
* The mark check classifies cells as the ECO does (registers, clock gate
  masters, cells on clock nets), so it cannot find a fault that both share.
* The manifest does not know the commit that built each database. The B0
  folder of this record comes from the first B0 layout.

The hand-off folders were made again in run "release 1.0" by ``make
release`` on a clean clone, B0 from the layout of run "B0 margins". Both
read-backs passed 101 checks with none failed. The B0 folder there holds
197,132 DEF components and GDS cells, 2,272 LEF pins on a LEF of
276.480 x 172.800 um, and the dont_touch marks on all 14,522 frozen cells
and 749 clock nets.
