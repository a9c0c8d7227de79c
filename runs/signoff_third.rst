Third full sign-off
===================

The third whole sign-off ran as ``make signoff`` on the layout of the second
route (netlist B, 50,304 synthesized cells), with the outline frozen, the
testbench that catches map accesses colliding with fetches, and an empty
``signoff/pending``. It took 19 min of wall time and 142 min of CPU. A clean
clone built the same final DEF byte for byte (``make views gds``, 2 min at 8
threads), so the layout signed off here is the one that the committed files
rebuild.

1 Verdict
---------

The last line of the run was::

   SIGNOFF PASS glt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are given below. Power and drop rest on the SRAMs' typical
Liberty and on the 1 mW that the limits add to each map store, so both are
estimates, as is every path through an SRAM.

==================================  ======================================
Figure                              Value
==================================  ======================================
Setup slack, func, SS               +23.5 ps
Hold slack, func, FF                +8.3 ps
Setup slack, shift, SS              +5,074.7 ps
Clock latency, clk, SS (mean)       261.7 ps
Clock skew, clk                     30.0 ps
Port skew, clk, SS                  15.9 ps (limit 44.4 ps)
Clock pin slew at TT                39.3 ps (limit 60 ps)
Power on the workload, TT           27.54 mW
IR drop, worst rail                 0.70 % (4.90 mV), fed at the M7 pins
Router violations, DRC markers      0, 0 beyond the stock rules
Placed cells, cell area             74,155, 10,808 um2
Line and branch coverage            100 %, 100 %
Mutants caught                      30 of 30, control 19 of 20
==================================  ======================================

2 Own checks
------------

The own checks ran after sign-off in the same target. The latency check
failed at first, because the copy that it breaks on purpose could no longer
find its edit sites: the RTL's declarations had been realigned. The sites are
now matched with any spacing, and the check then passed (``make
check-latency``). The figures of the own checks are listed below.

==================================  ===============  ==================
Check                               Target           Measured
==================================  ===============  ==================
Scan shift, 33 chains, 100 MHz      0 wrong bits     0
Control outputs after reset         0 unknown        0
Latency assertion, workload run     5 cycles         512 evaluations,
                                                     0 failures
Clock insertion delay, SS, func     350 ps           296.8 ps (derated)
Clock transition, every corner      80 ps            60.1 ps (SS)
SLVT share of cells                 25 %             0.75 %
Hold buffers, share of cell area    8 %              2.61 % (3,497)
Utilization at the floorplan        46 %             46.05 %
==================================  ===============  ==================

3 Not checked
-------------

The drop is taken with ideal supplies on the block's own M7 pins, so the
drop of the level above adds to it. The DRC deck ran on 101 of the die's 504
windows, as sign-off draws them. Antenna rules do not exist in the kit.
