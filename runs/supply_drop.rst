Supply drop of A0 to E0
=======================

The released revisions' static drop was taken by sign-off at the power of
the workload, in which each page-buffer SRAM (fakeram7_64x256) draws 0.76
to 0.81 mW from its typical Liberty (``power/instances.tsv`` of the runs
below), and the locked limits add 1 mW to each map store
(fakeram7_128x64). The Escallonia-GLT Specification budgets 3 mW for each
page buffer and 1 mW for each map store. This run took the drop of the six
layouts of release 1.3 once more with 3 mW added to each page buffer as
well. It is a record and not a gate: the locked limits are unchanged, and
``signoff lock`` passes.

The comment beside ``macro_mw`` in the locked limits of A0 to E0 says that
the page buffers' Liberty clock energy gives the specified 3 mW. The
instance power above is about a quarter of that, so the released figures
do not reach the budget.

1 Run
-----

``make supply-drop`` (``flow/supply_drop.mk``) has ``flow/supply_drop.py``
write a copy of each revision's configuration and of the limits file that
it includes into ``build/supply_drop``. The copies differ from the
originals only in the include path of the limits file and in the line
``macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 1.0 }``, which the
generator checks; D0 and D1 still include ``signoff/glt_d_shared.toml``.
The runs read the final DEFs of release 1.3 in ``build/``, whose SHA-256
sums the reports give as f568b6d6f72d..., 0595e71926d0...,
b4b3d65ea78c..., e44fca37c20f..., 8d763078bf5e... and d5dcccb586e4..., and
built no layout. Each revision ran as ``make supply-drop-a0`` to ``make
supply-drop-e0``, one at a time, A0 to D0 each started when no other
sign-off ran, for example::

   signoff run build/supply_drop/glt_e0.toml --only power,ir --out build/signoff/supply_drop_e0

The ir check takes its activity from the power check's workload run, so
the two checks are all that ran. Each run ended in ``SIGNOFF PARTIAL`` with
2 passed. ``make supply-drop-table`` printed the figures from the six
reports. The wall times and the largest resident memory of one process
(``/usr/bin/time -v``) are given below. B0 and D0 shared the machine for
part of their time with sign-off runs of other work that started after
them, and D1 and E0 ran while other sign-off runs went on. The first start
of C0 was stopped after five minutes, since an F0 run had started two
seconds before it, and C0 ran again alone.

========  ===========  ============  ==========  ==============
Revision  Wall time    power check   ir check    Largest memory
========  ===========  ============  ==========  ==============
A0        11 min 51 s  396 s         699 s       1.55 GiB
B0        10 min 43 s  369 s         633 s       1.55 GiB
C0        10 min 52 s  364 s         647 s       1.51 GiB
D0        10 min 37 s  358 s         632 s       1.51 GiB
D1        12 min 25 s  424 s         740 s       1.51 GiB
E0        11 min 46 s  403 s         700 s       1.50 GiB
========  ===========  ============  ==========  ==============

2 Figures
---------

The drop per rail at the supply budget is given below beside that of run
"release 1.3" at the workload's power, read from that run's reports. The
worst points are in um. The last column is what the block leaves of the
3 % (21 mV) to the parent level.

========  ====  ================  ======================================  ================  ================
Revision  Rail  Supply budget     Worst point at the supply budget        Release 1.3       Left of 3 %
========  ====  ================  ======================================  ================  ================
A0        VDD   0.74 %, 5.16 mV   ``u_prog.u_pgbuf.u_pb1.u_macro``        0.70 %, 4.90 mV   2.26 %, 15.84 mV
                                  (97.463, 133.632)
A0        VSS   0.80 %, 5.61 mV   ``u_prog.u_pgbuf.u_pb1.u_macro``        0.66 %, 4.59 mV   2.20 %, 15.39 mV
                                  (97.463, 133.248)
B0        VDD   0.74 %, 5.16 mV   as A0                                   0.70 %, 4.90 mV   2.26 %, 15.84 mV
B0        VSS   0.80 %, 5.61 mV   as A0                                   0.66 %, 4.59 mV   2.20 %, 15.39 mV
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
E0        VDD   0.91 %, 6.36 mV   ``clkbuf_3_0_0_clk`` (62.046, 160.11)   0.91 %, 6.36 mV   2.09 %, 14.64 mV
E0        VSS   0.83 %, 5.84 mV   ``clkbuf_3_0_0_clk`` (62.046, 160.38)   0.83 %, 5.84 mV   2.17 %, 15.16 mV
========  ====  ================  ======================================  ================  ================

The power on the workload rose by 24.00 mW in each revision, the eight
page buffers' 3 mW: to 51.54 mW in A0 and B0 (27.54 mW at release), 51.41
mW in C0 (27.41), 51.55 mW in D0 and D1 (27.55) and 54.48 mW in E0
(30.48), with the SRAMs at 32.49 to 32.80 mW. No rail reaches 3 %. The
straps are fed as ideal supplies over their whole length, so the added
current raises the drop only near the page buffers' pins. Where the worst
point moved there, the rail's figure rose by 0.04 to 0.15 points. Where it
stayed elsewhere, on C0's VDD and on both rails of E0, the figure and the
worst point are those of release 1.3.

3 From the reports
------------------

The last lines of A0's run, and the drop items of E0's::

   PASS  power        4 of 4 items passed, 396 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_128x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 699 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M7; VSS over its 13 pin shapes on M7
   figures: power_mw=51.54
   SIGNOFF PARTIAL glt (not signed off): 2 passed; not run: lock, design, bench, ...

   drop/VDD  0.909 % (at most 3), 6.36 mV at clkbuf_3_0_0_clk (62.046, 160.11)
   drop/VSS  0.83386 % (at most 3), 5.84 mV at clkbuf_3_0_0_clk (62.046, 160.38)

The drop solver's script of A0 (``ir/VDD.tcl``) gives each page buffer
3.76 to 3.80 mW, against 0.76 to 0.80 mW in the release run. The table
step fails on a report that is missing, on a missing check or rail and on
an item that it cannot read. Pointed at a folder that does not exist, it
stopped at the first revision::

   $ make supply-drop-table SUPPLY_DROP_OUT=build/signoff/no_such_run
   supply_drop: build/signoff/no_such_run_a0/report.json is missing
   make: *** [flow/supply_drop.mk:60: supply-drop-table] Error 1

4 Not run
---------

No other check ran, so the runs are no sign-off, and they wrote nothing to
``runs/signoff.csv``. The drop at full rate was not taken: the logic's
activity is the workload's mean, and only the SRAMs are raised to the
budget. The parent's feed points (``power.sources``) were not given, so
the drop along the M7 straps between the parent's M8 crossings is not in
these figures, and current density was not judged. Power and drop rest on
the SRAMs' typical Liberty and the added milliwatts and are estimates. F0
is not in this run.

5 Supply drop of the mended A0 to E0
------------------------------------

The mend of the register handshake gave A0 to E0 new layouts (record
"Reset mend"), and ``make supply-drop THREADS=8`` took their drop again at
the supply budget with the same copies of the configurations (run "Supply
drop of the mended A0 to E0"). The runs read the final DEFs of run "reset
mend layouts" (ae05df9417a9..., e438191debc7..., 9c0928c6789a...,
f7f6a95ec753..., 57dc41b1b99e... and e83bd2aa8c27...), one revision after
another, while the sign-off runs of run "reset mend sign-off" shared the
machine. Each ended in ``SIGNOFF PARTIAL`` with 2 passed, and the table
step printed the figures below, in 55 minutes for the six.

========  ====  ================  ======================================  ================
Revision  Rail  Supply budget     Worst point                             Left of 3 %
========  ====  ================  ======================================  ================
A0        VDD   0.74 %, 5.16 mV   ``u_prog.u_pgbuf.u_pb1.u_macro``        2.26 %, 15.84 mV
A0        VSS   0.80 %, 5.61 mV   ``u_prog.u_pgbuf.u_pb1.u_macro``        2.20 %, 15.39 mV
B0        VDD   0.74 %, 5.16 mV   as A0                                   2.26 %, 15.84 mV
B0        VSS   0.80 %, 5.61 mV   as A0                                   2.20 %, 15.39 mV
C0        VDD   0.84 %, 5.87 mV   ``clkbuf_leaf_0_clk``                   2.16 %, 15.13 mV
C0        VSS   0.80 %, 5.62 mV   ``clkbuf_leaf_0_clk``                   2.20 %, 15.38 mV
D0        VDD   0.73 %, 5.12 mV   ``u_prog.u_pgbuf.u_pb3.u_macro``        2.27 %, 15.88 mV
D0        VSS   0.79 %, 5.56 mV   ``u_prog.u_pgbuf.u_pb3.u_macro``        2.21 %, 15.44 mV
D1        VDD   0.73 %, 5.12 mV   as D0                                   2.27 %, 15.88 mV
D1        VSS   0.79 %, 5.56 mV   as D0                                   2.21 %, 15.44 mV
E0        VDD   0.93 %, 6.52 mV   ``clkbuf_5_1__f_clk``                   2.07 %, 14.48 mV
E0        VSS   0.98 %, 6.85 mV   ``rebuffer93715``                       2.02 %, 14.15 mV
========  ====  ================  ======================================  ================

The worst rail of the mended layouts drops 0.98 % at the budget, in E0,
against 0.91 % before the mend. The power of the runs with the page
buffers at 3 mW was 51.76 mW for A0 and B0, 51.56 mW for C0, 51.78 mW for
D0 and D1 and 54.53 mW for E0. What section 4 leaves out holds for these
runs as well.
