First full sign-off
===================

The whole sign-off ran once, as ``signoff run signoff/glt.toml --record``, on
the layout of the first route (netlist A, run "first route"). It took
19 min of wall time and 119 min of CPU. Rows of ``signoff/pending`` for checks
that had never run were still listed, and every check that passed under one
was failed for that row alone. The verdict was SIGNOFF FAIL.

1 Results
---------

The checks and their results are listed below. A check marked "row only"
passed in every item and failed only because its pending row had to go.

=============  ==========  ====================================================
Check          Result      Figure or cause
=============  ==========  ====================================================
lock           pass        both locked limit files equal
design         pass        14 of 14
size           pass        48,193 of 104,000 planned cells
slack          pass        setup +30.3 ps (func, SS), hold +9.2 ps (func, FF)
electrical     pass        13 of 13
routing        pass        no rule violation, open or short
drc            pass        258 rules; 37,378 markers in 12 rules that stock
                           blocks break too
lvs            pass        0 of 76,475 nets open, 0 shorts, 2,272 port labels
clocks         row only    port skew 18.0 ps against 44.4 ps; clock pin slew at
                           TT 40.0 ps against 60 ps
placement      row only    taps at most 12.4 um from every cell
macros         row only    LEF, Liberty and model agree
grid           row only    both supplies fed and connected
antenna        row only    the kit has no antenna rules
corners        row only    one set of RC rules serves slow and fast
sdc            row only    24 items
constrained    row only    20 items
exceptions     row only    16 exceptions, each with a reason
goals          row only    lane use 100 %, 512 bits a cycle each way
record         row only    16 figures written to ``signoff.csv``
bench          fail        10 of 15 runs pass
coverage       fail        needs the testbench to pass
mutants        fail        needs the testbench to pass
gatesim        fail        synthesized netlist: every run; final netlist: read
                           error
equiv          fail        read error of the final netlist
rtl            fail        read error of the final netlist
structure      fail        read error of the final netlist
crossings      fail        read error of the final netlist
power          fail        read error of the final netlist
ir             fail        needs the power
parasitics     fail        565 of 76,472 nets without parasitics
=============  ==========  ====================================================

2 Cause and fix
---------------

Seven checks failed on one fault. Sign-off writes the final netlist from the
DEF, and the reader stopped on it::

   ERROR: Cannot add cell `\scan_en_level0_0' because a signal with the same
   name was already created at .../layout/final.v:73069.7-73069.23!

The scan_en tree gives each of its buffers and the net that the buffer drives
one name. Verilog has a single name space for nets and instances in a module,
so the netlist cannot be read, and the parasitics of the same 565 nets were
lost in the SPEF reader. The final stage (``flow/finish.tcl``) now renames
every net that shares its name with an instance by adding ``_net``. Only names
change, so the routed wires stay as they were. On the layout of netlist B the
stage renamed 465 nets.

The checks that depend on the netlist were then run on the second route
(netlist B) with ``--only slack,electrical,parasitics,equiv,rtl,structure,crossings,power,ir``.
The table below compares the two runs.

=============  ==============================  ==================================
Check          First full sign-off (A)         Netlist checks (B, nets renamed)
=============  ==============================  ==================================
equiv          read error                      pass, with scan_en at 0
rtl            read error                      pass, with scan_en at 0
structure      read error                      pass
crossings      read error                      pass
parasitics     565 nets without parasitics     pass
power          read error                      workload fails on the netlist
ir             read error                      needs the power
slack          setup +30.3 ps, hold +9.2 ps    setup +23.5 ps, hold +8.3 ps
electrical     13 of 13                        13 of 13
=============  ==============================  ==================================

The workload now fails on the final netlist for another reason::

   %Error: glt_tb.sv:263: Assertion failed in glt_tb.report: scan_out is not
   zero

The testbench expects ``scan_out`` at 0, as the RTL ties it, while the final
netlist drives it from the last flip-flop of each chain. The power and the
drop on the supplies therefore have no sign-off figure yet.

3 Drop on the supplies
----------------------

The final stage estimates the drop at a flat activity of 0.2 at the slow
corner, with the supplies fed at their M7 pins. On netlist B it gave 70.5 mW,
19.9 mV (3.16 %) on VDD and 22.0 mV (3.49 %) on VSS. Both worst points are
the supply pins of the two map stores, which this estimate charges with
their Liberty's clock energy at every cycle, 3.2 mW each, where the
specification assumes 1 mW for a map store whose clock is gated to its
accesses. The worst standard cell saw 7.0 mV on VDD and 7.1 mV on VSS, and
the worst page buffer 6.2 mV. The limit of 3 % is judged by sign-off at the
workload's power.

4 Not checked
-------------

Gate-level simulation of the renamed final netlist and the checks of the
layout were not run again in the follow-up. Both were covered by the second
full sign-off on netlist B, whose record also gives
sign-off's drop on the supplies.
