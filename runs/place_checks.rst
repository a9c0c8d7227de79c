Placement checks on planted faults
==================================

The flow through placement ends with ``checks/place_check.tcl``, which fails
the ``place`` target on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or a supply pin off the grid, and on an SLVT share
over the specification's 25 %. Each kind of fault was
planted once in a scratch copy of the constraints or of the placed database
of the first placement (``build/glt/3_place.odb``), and the check was run
on it. The repository itself was not changed for these runs.

1 Clean database
----------------

On the unchanged database every part passed, and the two reset synchronizer
inputs were listed as bounded by their ``set_max_delay`` alone::

   note constrained: u_core_reset.stage0$_DFF_P_/D is bounded by set_max_delay alone
   note constrained: u_regport.u_reg_reset.stage0$_DFF_P_/D is bounded by set_max_delay alone
   PASS sdc_objects
   PASS sdc_exceptions
   PASS constrained
   PASS macros
   PASS placement
   PASS supplies
   note slvt: 1737 of 70963 cells (2.4 %)
   PASS slvt

2 Planted faults
----------------

Each fault, and the lines that the check printed for it, is listed below.
Every run ended with exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - Lines printed
   * - Both NAND-side output delays removed from ``glt_func.sdc``
     - ``FAIL constrained: Warning: There are 533 unconstrained endpoints.
       nd_in_ready``, nine more endpoints, then ``FAIL constrained: 521 more
       endpoints``
   * - ``set_load`` on ``pg_out_tdta[*]``, a misspelt port
     - ``FAIL sdc_objects: glt_func.sdc:149 get_ports pg_out_tdta[*] matches
       nothing``
   * - ``set_max_delay`` from ``pg_in_tvalid`` to ``rp_ack``
     - ``FAIL sdc_exceptions: glt_func.sdc:150 set_max_delay matches no path``
   * - ``u_prog.u_pgbuf.u_pb1`` moved onto ``u_pb0``, 1.001 um to the right,
       with status PLACED
     - ``FAIL macros: u_prog.u_pgbuf.u_pb0.u_macro overlaps
       u_prog.u_pgbuf.u_pb1.u_macro``, ``... is PLACED, not fixed``,
       ``... is off the site and row grid of the core`` and
       ``FAIL placement: check_placement: DPL-0033``
   * - VDD pin of one cell disconnected
     - ``FAIL supplies: _048893_/VDD is not on VDD or VSS``
   * - 20,000 RVT cells swapped for their SLVT twins
     - ``FAIL slvt: 30.6 % of the cells are SLVT, over 25 %``

3 Not covered
-------------

The macro check takes the kit's manufacturing grid, which is 1 nm on ASAP7,
so only the site and row grid of the core catches a macro that is slightly
off. A macro that is legal but turned by 90 degrees was not planted. The
check of exceptions asks only whether a timing path exists between the
named objects, not whether the exception is right.
