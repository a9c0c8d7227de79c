============================
Escallonia-GLT Design Review
============================

1 Result
========

The plan was reviewed against the requirements before design work began.
Each fault below was shown with a concrete case, and the plan was changed as
stated. The plan as changed was reviewed again, and that review found the
three cases of section 3, whose fixes are adopted in the Escallonia-GLT
Specification. The plan of revision C0, a new layout of the frozen netlist,
was reviewed in the same way before any C0 work, with the four findings of
section 4, and the plan of revisions D0 and D1, spare cells and a
metal-only change built from them, before any D0 or D1 work, with the three
findings of section 5. The plan of revision E0, the 1.25 GHz grade with D1's
function in its RTL, was reviewed before E0's RTL and layout work, with the
five findings of section 6. The plan of revision F0, E0's function at
1.125 GHz in a smaller outline, and its locked limits were reviewed before
any F0 work, with the five findings of section 7, and the plan of F0's
closure by gated clocks on the valid/ready buffers' rings before its RTL
change, with the three findings of section 8.

The last column names the testbench run, RTL assertion or flow run that must
show each fault gone. The table records the review and its fixes, not the
results of those runs.


2 First review
==============

The twelve findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At 96 lanes each page bit needs a 16:1 select, both NAND ports need
       gearboxes, a slice can hold cells of two chunks, and a half group
       reaches the output register after 6 cycles. Removing 32 lanes saves
       about 2,400 cells per direction and adds about 5,000.
     - serious
     - LANES is fixed at 128, and elaboration rejects any other value with
       the reason.
     - trial synthesis, latency assertion
   * - 2
     - With a two-entry ``pg_out`` buffer, ``pg_out_tready`` falls while a
       read is in flight. The beat in flight fills the buffer, and the read
       data that follows, valid for one cycle only, is lost.
     - serious
     - Three entries, and a read is issued only when an entry is free,
       counting the read in flight.
     - pgout_window
   * - 3
     - A core reset at beat 20 makes the block take beat 21 as beat 0, and
       framing by count stays 21 beats off for every later chunk. An early
       last flag on beat 59 does the same with an offset of 4.
     - serious
     - Framing follows the last flag, and the beat after a last flag starts
       a chunk. Misframed chunks are flagged and counted, and since case 13
       they are dropped.
     - framing, reset_core
   * - 4
     - ``rst_n`` falls in mid-cycle and an asynchronously asserted reset
       clears the input buffer on the next edge, while the registered
       ``pg_in_tready`` is still high. The source counts a beat that is
       lost. ``rp_ack`` behaves the same at ``reg_rst_n``.
     - serious
     - The reset synchronizer synchronizes assertion too, and the ready
       outputs and ``rp_ack`` are cleared one edge before the logic enters
       reset.
     - reset_core, reset_reg, reset_both
   * - 5
     - ``nd_out_ready`` is low for 20 cycles, so the lane and read-schedule
       clock gates are closed. A two-edge reset then misses the valid bits,
       beat counter and slot ownership, and a stale beat leaves after
       release.
     - moderate
     - Every clock-gate enable is forced on while its domain is in reset.
     - reset_length
   * - 6
     - Chunk n's beats 60 to 63 reach the output register at W+128 to W+131,
       but chunk n+2 takes their slot back at W+127. A sideband word held per
       slot gives those beats chunk n+2's channel and tag. In the read
       direction three words are live at once.
     - moderate
     - The program direction swaps the word with the active map and carries
       it with each beat. The read direction carries it with each beat and
       stores it with the slot, as corrected by case 14.
     - sideband, workload
   * - 7
     - The farthest sinks lie 356 um from the clock pin, and with RVT
       buffers and clock gates the path takes about 393 ps, 413 ps with the
       derate, against 350 ps.
     - moderate
     - Every clock buffer and clock gate is LVT, a path has at most eight
       stages, and the trunk runs on M6 and M7.
     - first clock tree
   * - 8
     - The budgets left out 110 ps of clock-to-output, 30 ps of setup and
       the 5% derates. Register to register leaves about 675 ps, not 740 ps,
       and the page-side and NAND-side input budgets are about 365 and
       485 ps, not 410 and 530 ps.
     - moderate
     - The budgets are derived again with these terms.
     - first placement
   * - 9
     - The supply budget held only the 26 mW of the macros and counted the
       page buffers twice, since their Liberty already charges 3 mW each.
       The cells add about 30 mW, so a grid drawn for 26 mW would show about
       6.5% of drop.
     - moderate
     - The grid is sized for about 60 mW, sign-off adds 1 mW to each map
       store only, and the map-store clocks are gated to their accesses.
     - first full sign-off
   * - 10
     - A hold cell driving a 5 fF SRAM input reaches about 133 ps of
       transition at SS, over the 100 ps limit.
     - moderate
     - The cell at each SRAM pin is a BUFx2-class buffer, with any hold
       delay ahead of it.
     - first full sign-off
   * - 11
     - B0 freezes the clock tree and holds every net to 80 ps, so a tree
       built to the A0 limit of 100 ps could not be mended in B0.
     - moderate
     - The A0 tree is built to at most 80 ps at the slow corner.
     - first clock tree, first full sign-off
   * - 12
     - The read-direction estimate appeared to cover only two of the three
       529-bit delay stages.
     - moderate
     - None needed. The stages are clock-gated, so their 1,587 flip-flops
       need no enable multiplexers and cost about 1,600 cells, which the
       estimate holds. The shadow map stays, because a stall between fetch
       and swap needs it.
     - trial synthesis


3 Second review
===============

The three cases of the second review are listed below. All three fixes are
adopted.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The core alone is reset after beat 40 of program chunk A, and the
       buffer manager holds beat 41. Once the direction is enabled again, the
       block takes beat 41 as beat 0 and samples its sideband, and the last
       flag on its beat 22 closes the chunk early. The reader would still
       send 64 beats of level codes with a normal last flag, so garbage could
       be programmed into NAND.
     - serious
     - A slot is handed to its reader only if the last flag arrived on beat
       63. Otherwise the chunk is dropped, the writer reuses the slot and the
       error is recorded. The whole chunk is buffered before reading starts,
       so no latency is added.
     - framing, reset_core, slot-ownership assertion
   * - 14
     - Each read beat carries its own sideband word through the delay
       registers, and the first page-buffer write comes no earlier than i0+6,
       when the word beside the lane result is that of beat 1 or later. The
       slot therefore stores a later beat's channel and tag.
     - serious
     - A first-beat marker travels with the beat, a holding register at the
       lane output captures that beat's word, and the writer stores the
       register with the slot on its first write.
     - sideband
   * - 15
     - Firmware loads set 37 and writes MAP_CMD, and ``reg_rst_n`` alone is
       asserted before ``rp_ack``. The master holds ``rp_req``, so the same
       MAP_CMD is taken after the reset, and with MAP_SEL and MAP_DATA
       cleared it writes zeros to set 0 and marks it valid.
     - serious
     - MAP_SEL, MAP_DATA_LO and MAP_DATA_HI are cleared by neither reset,
       and the reset table of the specification says that they keep their
       contents.
     - reset_reg, reset_length


4 Review of the C0 revision
===========================

The C0 plan was read against the cell census, the floorplan and the closure
records of the signed-off A0. Its four findings are listed below. The C0
figures that answer them are given in the Escallonia-GLT Specification,
section 15.

On the C0 layout of release 1.1 the covers read as follows. The census of
run "C0 attempts" (section 12) counts 68,390 placed cells against the
estimate of 70,950 and the target of 70,000 (C1), no hold buffer at the
SRAM pins against 162 in A0, with all six SRAM clock gates leading (C2), and
197 repair buffers on the register-port pin nets against 258 in A0 (C3).
The fifth run of "C0 sign-off" passed the frozen check on 4 of 4 items
against the A0 final DEF, and the generated pin order finds the pins of A0,
B0 and C0 identical (C4).

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A write-data net such as bit 44 of the even word drives the same pin
       of PB0 and PB2, one in each slot row. PB2's pin lies about 88 um
       below the north edge, so wherever the input buffer stands the net
       spans 105 to 133 um, and four macros do not fit one row of the
       134.8 um half core. Every page-buffer data net has a pin in the far
       row, so about 8,200 of the 9,720 distance buffers of A0 would stay.
     - serious
     - The two macros of a pair (PB0 with PB2, PB1 with PB3) face each other
       across the channel in one row. The cause of each census group's
       buffers is read first, and each group is estimated net by net before
       the first run, against a target of 70,000 placed cells.
     - cell census of every placed and routed C0 attempt against the
       estimate, run "C0 attempts"
   * - C2
     - On a short net into an SRAM write pin the data arrives at FF after 50
       to 57 ps, while a balanced SRAM clock needs 50 x 1.1 + 10 = 65 ps.
       Each of the 2,258 SRAM input pins would take one or two hold buffers,
       about 4,500 cells, which undoes the recovery.
     - serious
     - The SRAM clock branches are scheduled about 25 ps early at FF, paid
       from the SRAM input setup slack and checked against SRAM output hold
       and the clock-gate enables.
     - hold buffers at SRAM pins in the census of each C0 attempt, run
       "C0 attempts"
   * - C3
     - The register port has 76 nets to its pins and about 200 to the two
       map stores, which lie 135 um apart. At the west edge it would lengthen
       those nets by about 19,000 um and save 11,400 um on the pin nets.
     - moderate
     - The register port stays between the map stores.
     - register-port buffers in the census of C0, run "C0 attempts"
   * - C4
     - The frozen check of B0 keeps the clock tree, macros, flip-flops and
       placement of A0 and counts changed cells, which a new layout breaks by
       design, while nothing holds the ports, pins, pin order and outline of
       C0.
     - moderate
     - The C0 sign-off configuration keeps only ports, pins, pin order and
       outline against the A0 final DEF, with no change count.
     - sign-off frozen check of glt_c0, run "C0 sign-off"; generated pin
       order of A0, B0 and C0


5 Review of the D0 and D1 revisions
===================================

The D0 and D1 plan was read against the specification and the register-port
RTL of release 1.1. Its three findings are listed below. The fixes are
adopted in the Escallonia-GLT Specification, sections 10.1 and 16, and in
the Escallonia-GLT Interface Specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A stop that clears an enable by a single pulse can be undone by a
       CONTROL write. After a read-direction stop firmware reads CONTROL as
       0b101, clears the read bits of STATUS and writes 0b111. A program
       frame error between that read and that write clears PROG_EN, and the
       write sets it again. A write performed again after a register-port
       reset does the same, and a write of STOP_ON_ERR on the edge of an
       event had two possible outcomes.
     - serious
     - The stop is a level. While STOP_ON_ERR is 1, a direction with an
       error bit set in STATUS, or an event setting one, keeps its enable at
       0 whatever a CONTROL write carries, until firmware has cleared both
       of its error bits. A write of STOP_ON_ERR acts from the next edge.
     - D1 testbench cases of the patched bench (read-modify-write race,
       CONTROL write on the event's edge, STOP_ON_ERR write on the event's
       edge, write repeated after a register-port reset), run on the patched
       RTL and on the final netlist by the sign-off of glt_d1; model tests
       of stop on error
   * - S2
     - The change needs about fifteen gates, two of them OAI22, against
       about ten logic cells with one OAI22 in a grid island. At x1 drive a
       NAND2 or AOI22 reaches 80 ps at SS with one 1 fF load at about 30 um
       of M2 to M4, and a tapped net repaired to about 76 ps in C0 gains
       about 30 ps from one more pin and 10 um on an x1 driver. D1 may add
       or resize no cell, so such a net would need new D0 masks.
     - serious
     - A denser cluster of spares beside CONTROL and STATUS, with x2 gates
       where the kit has them, four AOI22x1 and four OAI22x1, two BUFx4 and
       two flip-flops. The register port's control and status nets are held
       to at most 60 ps at SS in D0, and D1's ECO is run and signed off on
       the routed D0 database before D0 is released.
     - run "D1 ECO" (sign-off slew and setup of every net that the ECO made
       or tapped, own check); run "D0 sign-off" (slew of the register
       port's control and status nets, own check)
   * - S3
     - A define in the register port would change the RTL of release 1.1
       after RTL freeze, although an ECO keeps the frozen RTL and scripts
       and puts its changes in patches. The locked testbench already holds
       its maximum of twelve runs, so D1 could not add a run of its own.
     - moderate
     - D1's RTL and testbench changes are patches in ``eco/``, applied to
       copies in D1's build folder. The bench patch folds the stop cases
       into existing runs and changes only the expectations that the change
       alters, such as CONTROL reading 4 after a write of 0xFFFFFFFC.
     - A0's RTL and testbench unchanged (sign-off lock, and the patches
       applied to copies); D1's sign-off bench, coverage and mutants on the
       patched copies


6 Review of the E0 revision
===========================

The five findings of the review of the E0 plan are listed below. The fixes
are adopted in the Escallonia-GLT Specification, section 17, and in the
Escallonia-GLT Interface Specification, section 11.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A registered ready on the output side brings ``nd_out_ready`` or
       ``pg_out_tready`` to the buffer one cycle late. A head that stays
       valid after the sink has taken its beat offers that beat again in
       the next cycle, and the sink takes it twice. A head that waits until
       the registered ready shows the transfer offers a beat every other
       cycle, which halves the rate.
     - serious
     - The live ready stays on the head register's load. The head and ring
       buffer cuts its fan-out to the head's load through one gate and the
       flags, and timing repair builds the select tree into the 529 head
       bits, with no clock gate added. Clock gates on groups of 32 head
       bits were built later as a trial, routed and run through sign-off,
       and are not released (runs "E0 trial 2" and "E0 trial 2
       sign-off", and with a lower port hold floor "E0 trial 4 sign-off").
     - path classes ``pg_out_tready`` and ``nd_out_ready`` at 800 ps in
       E0's part of the record "Closure by path class"; the locked
       testbench's workload run at full rate and its stalls and
       pgout_window runs under backpressure, on E0's RTL and netlists
   * - E2
     - One more cycle of input latency fails the locked stop cases. A
       misframed last beat accepted on edge a sets the event register on
       a+1, and STATUS and PROG_EN change on a+2, so the first beat of the
       next chunk, offered for a+4, must wait. An added input cycle moves
       STATUS and PROG_EN to a+3, and that beat is then taken on a+4 and
       its chunk delivered.
     - serious
     - No cycle is added. A free entry loads the port's data on every edge
       with an enable from flip-flops only, and the valid input steers only
       the occupancy count, the registered ready and valid, the write
       pointer and the head's last flag.
     - the locked stop cases of D1's testbench patch, on E0's RTL and final
       netlist
   * - E3
     - The SRAM clock lead is paid from the SRAM input setup slack, which C0
       kept at +75.0 ps at 888.8 ps. With 88.8 ps less the same lead leaves
       the SRAM inputs at about -13.8 ps at 800 ps.
     - moderate
     - Each lead is derived again at SS for E0, and the hold cells that a
       shorter lead needs are placed at the SRAM pins, as in C0.
     - SRAM-input and SRAM-output classes at SS and FF in E0's part of the
       record "Closure by path class"
   * - E4
     - The power goal leaves no room for added registers. About 1,060 input
       flip-flops would take about 1.2 mW, half of the 2.4 mW that the goal
       allows above D0's power scaled to 1.25 GHz for the faster cells and
       their leakage.
     - moderate
     - No input register is added. The allowance is 8% over D0's 27.55 mW
       scaled to 1.25 GHz (30.61 mW), which gives the goal of 33.0 mW.
     - sign-off's power goal of glt_e0; E0's power split beside D0's in its
       sign-off record
   * - E5
     - A chunk counter split into two halves, with the carry into the high
       half taken an edge later, can return a value that it never held. At
       0x0000FFFF the low half wraps one edge before the high half is
       incremented, so a read in that cycle returns 0x00000000.
     - moderate
     - The event is registered a cycle before the increment, and the 32-bit
       sum is not split.
     - counter test across a carry of the low half
       (``make test-e0-counters``), outside the locked testbench


7 Review of the F0 revision
===========================

The F0 plan and its locked limits were read against the specification, the
pin order, the C0, D0 and E0 records, the cell census and the floorplan,
grid and spare scripts of release 1.3. Its five findings are listed below.
The fixes are adopted in the Escallonia-GLT Specification, section 18, and
in the Escallonia-GLT Integration Notes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The band below the clusters cannot hold A0's units. At 94.3 um of
       cluster height about 43 um stay below the clusters, about 8,700 um2
       of rows after the map stores and the halos. The flip-flops of the
       staging banks, lane results, NAND-side buffers, delay registers and
       map copies take 3,636 um2 there, and with the lanes and quarter
       selects the band is at about 68% before repair and 75 to 80% after.
     - serious
     - Each region's cell area is taken from E0's placed database and set
       against the floorplan's regions before the layout is judged. The map
       stores move out of the band into a column between the clusters, and
       the staging banks spread from their channels to the channel mouths
       and the columns beside the clusters, until no region is estimated
       above about 60% before repair.
     - the region estimate (``make region-estimate-f0``, specification
       section 18.3); global routing with no overflow by region on each
       trial before detailed routing (runs "F0 trial 1" to "F0 trial 5")
   * - F2
     - The grid would be set against a power that the specification does
       not assume. Sign-off takes the drop at the workload's power, in
       which each page buffer draws about 0.8 mW, while the specification
       assumes 3 mW per page buffer and 1 mW per map store. A strap pitch
       set for 3% at the workload's power could pass sign-off with the
       specification's case near twice as high, in 23% less area.
     - serious
     - F0's limits add 3 mW to each page buffer and 1 mW to each map store,
       so that sign-off judges the drop at no less than the specification's
       budget, and the power goal rises by the same 24 mW. The drop of A0
       to E0 at that budget is taken by sign-off's drop check on copies of
       their configurations.
     - sign-off's drop check of ``glt_f0``; the table of the six revisions'
       drop at the budget in the integration notes (run "Supply drop of A0
       to E0")
   * - F3
     - The east pins cannot keep A0's pitch. A0 places 67 east pins
       2.448 um apart, a span of 161.6 um, and F0's die is 151.74 um tall.
     - moderate
     - The east pins keep their order and are spread again over the new
       edge.
     - the pin-order check of F0 against A0 by edge and order; sign-off's
       frozen check of the pin order
   * - F4
     - The power goal leaves no margin for E0's RTL. E0 took 30.48 mW at
       800 ps. Its dynamic power scaled to 888.8 ps, with its leakage and
       the map stores' 2 mW kept, gives 27.77 mW, 0.22 mW over D0's
       27.55 mW, and layouts of one netlist already move power by about
       0.5%.
     - moderate
     - The goal stays at D0's figure. The expected figure of each power
       group is written before the first run, and the recovery is planned
       from shorter wires, fewer repair and port hold buffers and fewer
       SLVT cells at the slower clock.
     - sign-off's power goal of ``glt_f0``; the power split by group beside
       D0's and E0's in F0's record (``flow/power_expect.py``)
   * - F5
     - The outline differs from the requirements' 46%. The requirements fix
       the outline at 46% starting utilization, and the specification and
       the floorplan check hold it there, while F0 starts at 60%.
     - moderate
     - A0 to E0 keep the requirements' outline, and F0's is the
       derivative's own. F0's section of the specification states its
       outline and why it differs, and the floorplan check takes F0's
       figures for F0 only.
     - the floorplan check of F0; A0 to E0's floorplan checks unchanged


8 Review of the F0 closure
==========================

The plan of F0's closure, gated clocks on the rings of the four valid/ready
buffers, was read against the valid/ready buffer and E0's patch of it, its
four instances, the clock-gate wrapper, the F0, E0 and closure records, the
constraints and the clock gate's Liberty before any work on it. Its three
findings are listed below. The fixes are adopted in the Escallonia-GLT
Specification, section 19.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F6
     - A gate enable from a ready or valid port cannot meet 888.8 ps. The
       ICGx2 gate needs 48 to 52 ps of enable setup at SS, and a gate over
       a 529-bit entry runs about 110 ps ahead of its flip-flops at SS.
       pg_out_tready reaches the read output buffer's registered ready at
       +20.3 ps against a flip-flop setup of 14.7 ps, so an enable from it
       would miss by about 125 ps, and pg_in_tvalid (+72.2 ps) and
       nd_out_ready (+56.0 ps) fall short too.
     - serious
     - No port input reaches a gate enable. An output buffer loads its
       free entry on a push while the head or the ring holds a beat, and
       an input buffer while in_ready is high and the internal ready
       leaves the beat for the ring, so only loads of the free entry are
       added and every port edge stays E0's.
     - setup of every ring gate's enable at SS in sign-off's timing with
       no exception; the enable budgets (``flow/ring_gates.tcl``,
       specification section 19.2); the lockstep run against E0's RTL
       (``make test-f0-lockstep``)
   * - F7
     - The change cannot stay inside glt_skid or on E0's copies. glt_skid
       has no scan_en input, so a wrapper inside it could only tie its test
       enable, and the ring flip-flops would then take no clock in shift.
       F0's synthesis, four-state run and latency check read E0's patched
       copies, so a patch there would change E0, and without it those
       checks would test E0's RTL under F0's name.
     - moderate
     - The patch changes glt_skid, glt_prog and glt_read, with scan_en on
       every ring gate, and F0 gets its own source folder, design
       description and check inputs.
     - the scan flush of F0's chains with the ring flip-flops on them;
       F0's four-state run on its own RTL; A0 to E0's final DEFs byte for
       byte those of release 1.3
   * - F8
     - Gated rings lengthen hold repair on the port paths. Behind a gate a
       ring bit's D comes straight from the input data, without the load
       select of about 10 ps at FF. The 1,059 input-ring bits take pg_in
       and nd_in from ports with a minimum input delay of 0, where F0
       already holds 340 repair hold buffers beyond the port hold cells.
       The expectation also left out the power of those hold buffers and of
       the repair that F0's own 10.5% slew margin adds.
     - moderate
     - Both costs are estimated before the layout, and the hold-buffer
       target is the specification's 8%, with the buffers at the read
       SRAM pins removed at their cause.
     - the power expectation in F0's record beside sign-off's groups
       (``make ring-expect-f0``); the own check of hold-buffer area
