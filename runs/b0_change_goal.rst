B0 change goal
==============

The B0 ECO may add, resize or move at most 3% of the A0 instances. The
Escallonia-GLT Specification, section 14.6, derives the bound of 2,224 cells
from the 74,155 standard cells of the signed-off A0 layout, without taps,
fillers and decaps. Until this run the bound was printed in the ECO log and
judged by nothing, so a heavier ECO would still have passed sign-off.

1 Goal
------

``signoff/glt_b0.toml`` now holds a goal on the figures of the frozen check,
which compares the B0 DEF with the A0 DEF::

   [[goal]]
   figure = "b0_changed_cells"
   value  = "cells_added + cells_resized + cells_moved + cells_removed"
   max    = 2224

The B0 layout folder is the configuration's variable ``b0``, so that a run
can judge another layout with ``-D b0=FOLDER``.

2 Bad input
-----------

The goal was run on two inputs with
``signoff run signoff/glt_b0.toml --only frozen,goals -D b0=FOLDER``. The bad
input is a copy of the first B0 DEF (run "B0 record and sign-off") in which
the first 2,300 standard cells of the COMPONENTS section were moved right by
one site (0.054 um). Both runs took about 2 minutes.

=========================  ================  =========================================
Input                      b0_changed_cells  Goal
=========================  ================  =========================================
first B0 layout            13                met
B0 with 2,300 cells moved  2,313             ``fail b0_changed_cells: 2313 (at most 2224)``
=========================  ================  =========================================

The frozen check failed on the bad input as well (``fail placement: 2300
changes``). Under ``--only`` the run measured none of the other goals'
figures, so those goals reported errors and both verdicts were SIGNOFF FAIL.
Only the lines of the new goal are read here. The goal is judged in every
whole B0 sign-off from this run on.
