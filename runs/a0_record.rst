A0 record renewal
=================

The ``glt`` rows of ``runs/signoff.csv`` gave a die area of 47,626.6 um2,
while the released A0 measures 47,775.7 um2. This run renewed those rows
from a whole sign-off of the released A0 layout, and explains the
difference.

1 Run
-----

The run read the A0 layout of ``build/glt`` (final DEF SHA-256
f568b6d6f72d..., that of release 1.0) with its GDS and the committed
configuration::

   signoff run signoff/glt.toml --record --out build/signoff/a0_record

It ended in ``SIGNOFF PASS glt: 28 passed`` in about 30 min, with every check
as in release 1.0, and wrote 17 figures. The changed rows are listed below.

==================  ============  ============
Figure              Before        After
==================  ============  ============
cell_area_um2       10,749.9      10,807.6
core_area_um2       45,271.4      45,416.8
die_area_um2        47,626.6      47,775.7
hold_slack_ns       0.009196      0.008289
setup_slack_ns      0.030328      0.023470
wire_length_um      588,163       593,644
==================  ============  ============

The other eleven rows (bench figures, exceptions, periods, power, cell
count) did not change.

2 Cause
-------

The rows were first written by the first full sign-off, on netlist A, whose
outline came from netlist A's area before RTL freeze (a core of
45,271.4 um2). RTL freeze then fixed the outline from netlist B (624 rows of
4,992 sites, 45,416.8 um2), and the run "record renewal" renewed only the
cell count and the power on netlist B (run "record renewal"). Area, slack
and wire length kept netlist A's values. The record check allows 2 % (of the
period for a slack), and the die area differed by 0.31 %, the setup slack by
0.77 % of the period and the wire length by 0.93 %, so every later run of A0
passed it without renewing them. The ``glt_b0`` rows were written by run "B0
margins" on the final outline and needed no change.
