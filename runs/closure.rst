Closure by path class
=====================

The glt block is signed off at SS for setup and at FF for hold, in the
functional mode at the 888.8 ps core period and in the shift mode at
10 ns. This record gives the worst sign-off slack of each path class, with
its endpoint and startpoint, for A0 (run "third full sign-off") and for the
B0 layout of run "B0 margins", which release 1.0 delivers, reads the worst
setup path of the block, and sets the C0 layout of release 1.1 against A0
(section 5). D0 is set against C0 in section 6, and E0, whose core period
is 800 ps, against D0 in section 7.

1 Sessions
----------

``flow/path_classes.tcl`` runs one OpenSTA session (``openroad``, 2
threads) for one mode and corner. It reads the corner's Liberty files of
``flow/libraries.tcl``, the final DEF and the SPEF that sign-off extracted,
then the mode's constraints from the repository root. Clocks are
propagated, and on-chip variation, recovery, removal and clock-gating checks
are timed, as sign-off times them. Each class is a ``-from`` or ``-to``
selection of ``find_timing_paths``, and classes may overlap. A session fails
when the worst class is not the worst path of the mode, when a scan input or
SRAM input is left untimed, or when its worst slack differs by more than
0.5 ps from sign-off's figure in the folder's ``report.json``, which a layout
read with another layout's sign-off folder would show. The inputs of the
eight sessions are listed below. Each session took 2 to 3 min.

========  ======================================  ===========================  ================================
Revision  Layout                                  Sign-off folder              Constraints
========  ======================================  ===========================  ================================
A0        ``build/glt/6_final.def``               ``build/signoff/a0_third``   ``glt_func.sdc``,
                                                                               ``glt_shift.sdc``
B0        ``build/glt_b0/6_final.def``            ``build/signoff/b0_margin``  ``glt_b0_func.sdc``,
                                                                               ``glt_b0_shift.sdc``
========  ======================================  ===========================  ================================

The sessions of one revision run one after another::

   make path-classes REVISION_SIGNOFF=build/signoff/a0_third
   make path-classes REVISION=b0 REVISION_SIGNOFF=build/signoff/b0_margin

Without these variables the target reads ``build/glt`` with
``build/signoff/glt``, or ``build/glt_b0`` with ``build/signoff/glt_b0``
for ``REVISION=b0``. Each session leaves a table of its classes, the
constraints as read, its worst path and, in the functional mode at SS, the
paths from ``pg_in_tvalid``.

Sign-off times the flip-flops and clock gates with copies of the kit's
flip-flop Liberty files, kept in its folder under ``liberty/``. In these
copies the clock gates' CLK to GCLK fall arc has no condition. The kit's
condition on that arc holds whenever ``scan_en`` is 1, and the timer then
disables the gates' unconditional arcs, so in the shift mode no rising clock
passes a clock gate. With the kit's own files a shift session at FF timed
only 5,559 of the 16,023 scan and SRAM inputs, and its worst hold came out at
+8.6 ps, because the mean clock arrival of the port delays moved from 161.19
to 161.59 ps. The functional figures were the same with either set. The
sessions therefore read sign-off's copies of those three files and the kit's
files for the rest.

2 Agreement with sign-off
-------------------------

The worst slack of each mode is compared below with sign-off's own figure in
``report.json``. Every pair is equal to within 0.001 ps, and so are the
endpoints.

========  =====  =======  ==============  ==============
Revision  Mode   Check    Sessions (ps)   Sign-off (ps)
========  =====  =======  ==============  ==============
A0        func   setup    +23.470         +23.470
A0        func   hold     +8.289          +8.289
A0        shift  setup    +5,074.677      +5,074.677
A0        shift  hold     +8.289          +8.289
B0        func   setup    +23.325         +23.325
B0        func   hold     +5.128          +5.128
B0        shift  setup    +5,074.681      +5,074.681
B0        shift  hold     +5.128          +5.128
========  =====  =======  ==============  ==============

Sign-off's ``sta.tsv`` lists the worst path of every endpoint. For the
classes that are defined by their endpoints alone (SRAM inputs, clock-gate
enables and the outputs of each side), the worst of these lines equals the
session's class figure and endpoint in every mode, corner and revision,
within 0.1 ps of rounding.

3 Path classes
--------------

The A0 classes in the functional mode are listed below, setup at SS first.
A class marked none has no path of that check, for example the crossings and
resets, whose hold is dropped by the constraints. The crossings are bounded
by ``set_max_delay`` of one period without clock latency, and their slack
is against that bound.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Class
     - Slack (ps)
     - Endpoint
     - Startpoint
   * - all paths
     - +23.5
     - ``u_prog.u_input_skid.entry[0][277]$_DFFE_PP_/D``
     - ``pg_in_tvalid``
   * - register to register, clk
     - +40.2
     - ``u_regport.read_chunks[31]$_DFFE_PP_/D``
     - ``u_regport.read_chunks[1]$_DFFE_PP_/QN``
   * - register to register, reg_clk
     - +4,228.8
     - ``u_regport.map_data_hi[6]$_DFFE_PP_/D``
     - ``u_regport.u_reg_reset.stage1$_DFF_P_/QN``
   * - register to scan input
     - +494.1
     - ``u_read.u_seq.page_swap[4]$_DFFE_PP_/SI``
     - ``u_read.u_pgbuf.rd_slot_q$_DFFE_PP_/QN``
   * - SRAM outputs
     - +182.1
     - ``u_read.u_output.entry[0][76]$_DFFE_PP_/D``
     - ``u_read.u_pgbuf.u_pb3.u_macro/rd_out[76]``
   * - SRAM inputs
     - +115.4
     - ``u_read.u_pgbuf.u_pb0.u_macro/wd_in[33]``
     - ``u_read.u_seq.write_select[7]$_DFF_P_/QN``
   * - clock-gate enables
     - +152.4
     - ``u_prog.u_pgbuf.u_slot0_gate.u_icg/ENA``
     - ``u_prog.u_output_skid.in_ready_q$_DFF_P_/QN``
   * - page-side inputs
     - +23.5
     - ``u_prog.u_input_skid.entry[0][277]$_DFFE_PP_/D``
     - ``pg_in_tvalid``
   * - page-side outputs
     - +132.0
     - ``pg_in_tready``
     - ``u_core_reset.stage1$_DFF_P_/QN``
   * - NAND-side inputs
     - +32.8
     - ``u_read.u_input.entry[1][54]$_DFFE_PP_/D``
     - ``nd_in_valid``
   * - NAND-side outputs
     - +178.7
     - ``nd_in_ready``
     - ``u_core_reset.stage1$_DFF_P_/QN``
   * - register-port inputs
     - +2,074.7
     - ``u_regport.map_data_hi[6]$_DFFE_PP_/D``
     - ``rp_addr[2]``
   * - register-port outputs
     - +2,600.4
     - ``rp_rdata[24]``
     - ``u_regport.rp_rdata_q[24]$_DFF_P_/QN``
   * - crossings, reg_clk to clk
     - +280.7
     - ``u_regport.u_cmd_cdc.response_q[20]$_DFFE_PP_/D``
     - ``u_regport.u_cmd_cdc.request_q[4]$_DFFE_PP_/QN``
   * - crossings, clk to reg_clk
     - +631.9
     - ``u_regport.map_data_lo[29]$_DFFE_PP_/D``
     - ``u_regport.u_cmd_cdc.response_q[29]$_DFFE_PP_/QN``
   * - scan inputs
     - +270.0
     - ``u_read.u_output.entry[1][493]$_DFFE_PP_/SI``
     - ``scan_in[3]``
   * - scan outputs
     - +262.8
     - ``scan_out[6]``
     - ``u_read.u_seq.user_hold[10]$_DFFE_PP_/QN``
   * - resets
     - +711.6
     - ``u_core_reset.stage0$_DFF_P_/D``
     - ``rst_n``
   * - pg_in_tvalid
     - +23.5
     - ``u_prog.u_input_skid.entry[0][277]$_DFFE_PP_/D``
     - ``pg_in_tvalid``
   * - pg_in_tdata
     - +147.4
     - ``u_prog.u_input_skid.entry[0][263]$_DFFE_PP_/D``
     - ``pg_in_tdata[263]``
   * - pg_in_tlast, pg_in_tuser
     - +129.9
     - ``u_prog.u_seq.input_open$_DFFE_PP_/D``
     - ``pg_in_tlast``
   * - pg_out_tready
     - +29.5
     - ``u_read.u_output.entry[1][10]$_DFFE_PP_/D``
     - ``pg_out_tready``
   * - nd_out_ready
     - +48.2
     - ``u_prog.u_output_skid.entry[0][311]$_DFFE_PP_/D``
     - ``nd_out_ready``

The A0 hold classes at FF are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Class
     - Slack (ps)
     - Endpoint
     - Startpoint
   * - all paths
     - +8.3
     - ``u_read.u_input.entry[0][380]$_DFFE_PP_/D``
     - ``nd_in_data[380]``
   * - register to register, clk
     - +15.5
     - ``u_prog.u_mapstore.g_copy[6].copy[33]$_DFF_P_/D``
     - ``u_prog.u_mapstore.shadow[33]$_DFF_P_/QN``
   * - register to register, reg_clk
     - +34.9
     - ``u_regport.u_cmd_cdc.u_ack_sync.second_stage$_DFF_P_/D``
     - ``u_regport.u_cmd_cdc.u_ack_sync.first_stage$_DFF_P_/QN``
   * - register to scan input
     - +10.1
     - ``u_prog.u_stage.page0_high[187]$_DFF_P_/SI``
     - ``u_prog.u_stage.page1_low[187]$_DFF_P_/QN``
   * - SRAM outputs
     - +169.9
     - ``u_prog.u_mapstore.reg_rdata_q[21]$_DFF_P_/D``
     - ``u_prog.u_mapstore.u_store.u_macro/rd_out[21]``
   * - SRAM inputs
     - +15.9
     - ``u_prog.u_mapstore.u_store.u_macro/wd_in[40]``
     - ``u_regport.map_wdata_q[40]$_DFFE_PP_/QN``
   * - clock-gate enables
     - +99.6
     - ``u_read.u_mapstore.u_read_gate.u_icg/ENA``
     - ``u_read.u_mapstore.read_stage$_DFF_P_/QN``
   * - page-side inputs
     - +12.7
     - ``u_prog.u_input_skid.entry[0][299]$_DFFE_PP_/D``
     - ``pg_in_tdata[299]``
   * - page-side outputs
     - +65.3
     - ``pg_out_tdata[434]``
     - ``u_read.u_output.entry[0][434]$_DFFE_PP_/QN``
   * - NAND-side inputs
     - +8.3
     - ``u_read.u_input.entry[0][380]$_DFFE_PP_/D``
     - ``nd_in_data[380]``
   * - NAND-side outputs
     - +53.0
     - ``nd_out_data[288]``
     - ``u_prog.u_output_skid.entry[0][288]$_DFFE_PP_/QN``
   * - register-port inputs
     - +59.5
     - ``u_regport.map_data_lo[29]$_DFFE_PP_/D``
     - ``rp_wdata[29]``
   * - register-port outputs
     - +109.4
     - ``rp_rdata[20]``
     - ``u_regport.rp_rdata_q[20]$_DFF_P_/QN``
   * - crossings, reg_clk to clk
     - none
     - 
     - 
   * - crossings, clk to reg_clk
     - none
     - 
     - 
   * - scan inputs
     - +9.8
     - ``u_read.u_lanes.result[492]$_DFF_P_/SI``
     - ``scan_in[18]``
   * - scan outputs
     - +65.1
     - ``scan_out[28]``
     - ``u_read.u_input.entry[1][509]$_DFFE_PP_/QN``
   * - resets
     - none
     - 
     - 
   * - pg_in_tvalid
     - +32.8
     - ``u_prog.u_input_skid.entry[1][488]$_DFFE_PP_/D``
     - ``pg_in_tvalid``
   * - pg_in_tdata
     - +12.7
     - ``u_prog.u_input_skid.entry[0][299]$_DFFE_PP_/D``
     - ``pg_in_tdata[299]``
   * - pg_in_tlast, pg_in_tuser
     - +21.0
     - ``u_prog.u_input_skid.entry[0][526]$_DFFE_PP_/D``
     - ``pg_in_tuser[13]``
   * - pg_out_tready
     - +38.6
     - ``u_read.u_output.entry[0][512]$_DFFE_PP_/D``
     - ``pg_out_tready``
   * - nd_out_ready
     - +27.0
     - ``u_prog.u_output_skid.count_q[0]$_DFF_P_/D``
     - ``nd_out_ready``

The B0 classes and the shift mode of both revisions are listed below, in
ps. B0's worst hold path is a scan path inside the program staging bank,
from ``u_prog.u_stage.page1_low[187]`` to the SI pin of
``u_prog.u_stage.page0_high[187]`` (+5.1 ps), and its worst NAND-side input
hold moves to ``u_read.u_input.entry[0][327]`` (+5.8 ps), because the ECO
padded the A0 endpoints to 4.5 ps beyond the B0 uncertainty at the router.
The other B0 hold figures lie about 5 ps below A0's, the difference of the
hold uncertainty, and the setup figures lie within 1 ps of A0's.

===============================  =========  =========  =========  =========  =========  =========
                                 B0         B0         A0         A0         B0         B0
                                 func       func       shift      shift      shift      shift
Class                            setup      hold       setup      hold       setup      hold
===============================  =========  =========  =========  =========  =========  =========
all paths                        +23.3      +5.1       +5,074.7   +8.3       +5,074.7   +5.1
register to register, clk        +40.2      +10.5      +9,151.4   +15.5      +9,151.4   +10.5
register to register, reg_clk    +4,228.8   +29.9      +9,228.8   +34.9      +9,228.8   +29.9
register to scan input           +494.1     +5.1       +9,605.3   +10.1      +9,605.3   +5.1
SRAM outputs                     +182.1     +164.9     +9,293.3   +169.9     +9,293.3   +164.9
SRAM inputs                      +115.4     +10.9      +9,226.6   +15.9      +9,226.6   +10.9
clock-gate enables               +152.5     +94.6      +9,263.6   +99.6      +9,263.7   +94.6
page-side inputs                 +23.3      +7.1       +9,134.7   +12.7      +9,134.5   +7.1
page-side outputs                +132.2     +61.0      +9,243.2   +65.3      +9,243.4   +61.0
NAND-side inputs                 +31.9      +5.8       +9,144.0   +8.3       +9,143.1   +5.8
NAND-side outputs                +178.7     +48.7      +9,289.9   +53.0      +9,289.9   +48.7
register-port inputs             +2,074.7   +54.5      +5,074.7   +59.5      +5,074.7   +54.5
register-port outputs            +2,600.4   +104.4     +5,600.4   +109.4     +5,600.4   +104.4
crossings, reg_clk to clk        +280.7     none       +9,391.9   none       +9,391.9   none
crossings, clk to reg_clk        +631.9     none       +9,743.1   none       +9,743.1   none
scan inputs                      +269.9     +5.9       +5,708.7   +9.8       +5,708.6   +5.9
scan outputs                     +262.9     +60.8      +5,615.0   +65.1      +5,614.5   +60.8
resets                           +711.7     none       none       none       none       none
pg_in_tvalid                     +23.3      +27.2      +9,134.7   +32.8      +9,134.5   +27.2
pg_in_tdata                      +147.3     +7.1       +9,258.6   +12.7      +9,258.5   +7.1
pg_in_tlast, pg_in_tuser         +129.7     +15.3      +9,241.1   +21.0      +9,240.9   +15.3
pg_out_tready                    +29.4      +32.9      +9,140.7   +38.6      +9,140.6   +32.9
nd_out_ready                     +48.1      +21.3      +9,159.4   +27.0      +9,159.3   +21.3
===============================  =========  =========  =========  =========  =========  =========

The shift mode times the data ports with their functional budgets, so its
hold figures equal the functional ones. Its worst setup path runs from
``rp_addr[2]`` to ``u_regport.map_data_hi[6]$_DFFE_PP_/D`` in both
revisions, and the worst scan paths are the scan inputs (``scan_in[32]`` to
``u_regport.u_cmd_cdc.request_q[2]$_DFFE_PP_/SI``, +5,708.7 ps) and outputs
(``u_regport.map_data_lo[2]$_DFFE_PP_/QN`` to ``scan_out[32]``,
+5,615.0 ps), both on the register-port chain.

4 The worst setup path
----------------------

The worst setup path of both revisions runs from ``pg_in_tvalid`` into the
head entry of the page-side input buffer. Its data path, from the report of
the A0 session, is::

                      450.0  733.5 v input external delay
     1    3.6   21.7   10.1  743.6 v pg_in_tvalid (in)
     2    3.1   10.4   20.1  763.6 v input25931/Y (BUFx6f_ASAP7_75t_SL)
     1    3.4   27.1   14.7  778.4 ^ remap35801/Y (NAND2x2_ASAP7_75t_SL)
     2    2.2   13.2    9.3  787.7 v rebuffer9545/Y (INVx3_ASAP7_75t_SL)
     5    7.7   15.8   21.1  808.8 v rebuffer9541/Y (BUFx6f_ASAP7_75t_SL)
     5   13.4   18.5   25.6  834.4 v rebuffer9590/Y (BUFx12f_ASAP7_75t_L)
    22   16.4   29.9   51.0  885.3 v rebuffer9566/Y (BUFx10_ASAP7_75t_R)
    22   13.3   20.4   39.0  924.4 v rebuffer9575/Y (BUFx12f_ASAP7_75t_R)
     1    0.7   17.6   46.2  970.6 v _056679_/Y (AO32x1_ASAP7_75t_R)
     1    0.5   13.4   34.8 1005.4 v _056680_/Y (AO21x1_ASAP7_75t_R)
     1    0.7   11.0   29.5 1034.9 v hold35951/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.6   28.3 1063.2 v hold38764/Y (BUFx2_ASAP7_75t_R)
                10.6    0.0 1063.2 v u_prog.u_input_skid.entry[0][277]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                            1063.2   data arrival time
   ...
                35.3    0.7 1128.4 ^ u_prog.u_input_skid.entry[0][277]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                      -27.0 1101.4   clock uncertainty
                      -14.7 1086.7   library setup time
                              23.5   slack (MET)

The page-side constraints give the buffer manager 450 ps after the clock
edge, counted from the clock arrival at a reference register whose arrival
lies nearest the mean of all registers. At SS this is
``u_read.u_stage.g_quarter[0].bank[369]``, reached at 283.5 ps with the late
derate. The capturing entry sees the next edge 239.6 ps after it with the
early derate, so the two clock arrivals take 43.9 ps of the period, about
26 ps of which are the 5 % derates. Of the 438.8 ps that the input delay
leaves, the clocks, 27.0 ps of uncertainty and 14.7 ps of setup leave
353.2 ps for the path, and the path takes 329.7 ps. Section 14.1 of the
specification budgets 364 ps as timed for a page-side input, with 17.5 ps
of port clock derate and 30 ps of setup. The parts of the path are listed
below.

===================================================  ==========
Part                                                 Delay (ps)
===================================================  ==========
port and input buffer                                30.1
valid AND ready (``remap35801``)                     14.8
enable tree, five levels                             146.0
entry multiplexer (AO32, AO21)                       81.0
two hold buffers at the D pin                        57.8
total                                                329.7
===================================================  ==========

The enable loads one multiplexer for each of the 529 bits of the head entry,
spread along the input buffer's row at the north edge, and the router built
a tree of 55 buffers for it. The two hold buffers lie after the multiplexer
at the D pin, where hold repair put them for the fast paths into that pin,
so they delay the enable as well.

As laid out, ``pg_in_tvalid`` can arrive 23.5 ps later than the constraints
allow, at 473.5 ps after the edge. ``pg_out_tready`` has 29.5 ps, the data
bits 147.4 ps and ``pg_in_tlast`` and ``pg_in_tuser`` 129.9 ps. The
output ``pg_in_tready`` leaves 132.0 ps for a buffer manager that needs it
earlier than the constraints say. A slower buffer manager that sends the
valid later than 473.5 ps needs a change of the layout or the design, and
this record changes neither. The two changes below are estimates that no
run has tried.

* Hold delay on the data inputs of the entry multiplexer instead of at its
  output would return up to 57.8 ps to the valid. The valid's own hold slack
  at FF is +32.8 ps with the hold buffers at the D pins in its path
  (+27.2 ps in B0), which bounds how much of their delay can leave it.
* A register for ``pg_in_tvalid``, ``pg_in_tdata``, ``pg_in_tlast`` and
  ``pg_in_tuser`` at the pins adds one cycle of latency on the page side.
  The valid's port path then ends at one register, like a data bit's, which
  has 147.4 ps of slack today with its entry multiplexer and three hold
  buffers. The enable tree then starts from registers and has most of a
  period. Because the source sees ``pg_in_tready`` a cycle before the beat
  reaches the buffer, the buffer needs a third entry, as the ``pg_out``
  buffer has, or a ready that falls one entry earlier.

5 C0
----

The C0 layout of release 1.1 (run "C0 sign-off", section 5) was read by the
same sessions, with ``constraints/glt_b0_func.sdc`` and ``glt_b0_shift.sdc``
and the sign-off folder ``build/signoff/glt_c0``::

   make path-classes REVISION=c0

Each of the four sessions found its worst class equal to sign-off's figure
(setup +12.301 ps, hold +6.065 ps, shift setup +5,095.370 ps). The classes
that the C0 plan reads are set against A0 below, in ps, setup at SS and hold
at FF in the functional mode, with the first C0 layout (section 3 of run "C0
sign-off") and the layout of trial 10 (its section 4), which the same
sessions read, beside them. C0 is timed at the B0 rules, whose hold
uncertainty is 5 ps larger.

==========================  ======  ======  ======  ======  ======  ======  ======  ======
Class                       Setup                           Hold
--------------------------  ------------------------------  ------------------------------
\                           A0      first   trial   C0      A0      first   trial   C0
                                    C0      10                      C0      10
==========================  ======  ======  ======  ======  ======  ======  ======  ======
all paths                   +23.5   +21.2   +7.6    +12.3   +8.3    +0.2    +6.0    +6.1
register to register, clk   +40.2   +21.2   +20.6   +20.2   +15.5   +8.2    +6.0    +9.6
SRAM outputs                +182.1  +182.9  +185.0  +161.9  +169.9  +151.4  +149.0  +121.1
SRAM inputs                 +115.4  +106.5  +96.3   +75.0   +15.9   +20.5   +6.7    +16.4
clock-gate enables          +152.4  +72.9   +167.4  +114.0  +99.6   +85.4   +78.2   +81.0
page-side inputs            +23.5   +31.2   +7.6    +12.3   +12.7   +11.4   +18.4   +8.1
NAND-side inputs            +32.8   +39.1   +36.3   +40.8   +8.3    +6.7    +20.1   +12.9
scan inputs                 +270.0  +287.5  +257.5  +272.3  +9.8    +0.2    +14.6   +6.1
==========================  ======  ======  ======  ======  ======  ======  ======  ======

In C0 the six SRAM clock gates lead the registers by 16.7 to 41.6 ps at
FF, three of them through clock buffers of their own, and no hold buffer
stands at an SRAM pin; the SRAM inputs keep +16.4 ps of hold and pay the
lead from their setup slack, which falls to +75.0 ps, while the SRAM
outputs keep +121.1 ps of hold. In trial 10 the two program page-buffer
gates stayed balanced, and hold repair padded their SRAM inputs (21 hold
buffers), which kept +6.7 ps. The hold cells behind the input ports took
the hold of the page-side, NAND-side and scan inputs to +8.1, +12.9 and
+6.1 ps in C0. The worst setup path, +12.3 ps, runs from ``pg_in_tvalid``
to the entries of the program input buffer, whose fan-out setup repair at
the tree no longer rebuffers, as in trial 10; the worst hold, +6.1 ps, is
the scan input of a read staging bank from the port ``scan_in[9]``.

6 D0
----

The D0 layout of run "D0 sign-off" was read by the same sessions, with the
B0 mode constraints and that run's sign-off folder::

   make path-classes REVISION=d0 REVISION_SIGNOFF=build/signoff/d0_first

Each session found its worst class equal to sign-off's figure (setup
+16.311 ps, hold +3.518 ps, shift setup +5,082.196 ps). The classes of
section 5 are set against C0 below, in ps, setup at SS and hold at FF in
the functional mode.

==========================  ======  ======  ======  ======
Class                       Setup           Hold
--------------------------  --------------  --------------
\                           C0      D0      C0      D0
==========================  ======  ======  ======  ======
all paths                   +12.3   +16.3   +6.1    +3.5
register to register, clk   +20.2   +22.8   +9.6    +7.3
SRAM outputs                +161.9  +161.6  +121.1  +138.1
SRAM inputs                 +75.0   +163.5  +16.4   +15.3
clock-gate enables          +114.0  +190.6  +81.0   +72.5
page-side inputs            +12.3   +16.3   +8.1    +6.8
NAND-side inputs            +40.8   +42.7   +12.9   +16.5
scan inputs                 +272.3  +272.3  +6.1    +7.2
==========================  ======  ======  ======  ======

The worst setup path of D0 is C0's, from ``pg_in_tvalid`` into the program
input buffer, with 4.0 ps more. The worst hold, +3.5 ps, is a scan input of
the program input buffer fed by the flip-flop before it on its chain, not a
path that C0's classes above name. The SRAM inputs keep far more setup
slack than in C0 (+163.5 against +75.0 ps), and D0 has 55 hold buffers at
SRAM input pins where C0 has none (run "cell census", section 5), which
suggests that some SRAM clock gates lead by less than in C0; the leads of
D0 were not measured. Two classes start their worst path at a spare
flip-flop, register to scan input at setup (+411.5 ps) and scan outputs at
hold (+53.2 ps), both far from their limits.

7 E0
----

The E0 layout of run "E0 sign-off" was read by the same sessions, with
E0's mode constraints (``glt_e0_func.sdc`` at 800 ps and
``glt_b0_shift.sdc``) and the sign-off folder of run "E0 layout 1
sign-off", whose layout is the same::

   make path-classes REVISION=e0 REVISION_SIGNOFF=build/signoff/e0_layout1

Each session found its worst class equal to sign-off's figure (setup
+6.512 ps, hold +7.496 ps, shift setup +5,027.223 ps, shift hold
+7.496 ps). The classes at 800 ps are set against
D0's at 888.8 ps below, in ps, setup at SS and hold at FF in the
functional mode. A D0 path at 888.8 ps with less than 88.8 ps of setup
slack would fail at 800 ps as it stood.

==========================  ======  ======  ======  ======
Class                       Setup           Hold
--------------------------  --------------  --------------
\                           D0      E0      D0      E0
==========================  ======  ======  ======  ======
all paths                   +16.3   +6.5    +3.5    +7.5
register to register, clk   +22.8   +21.8   +7.3    +7.7
SRAM outputs                +161.6  +89.3   +138.1  +134.4
SRAM inputs                 +163.5  +130.2  +15.3   +19.6
clock-gate enables          +190.6  +116.9  +72.5   +76.4
page-side inputs            +16.3   +6.5    +6.8    +12.1
page-side outputs           +129.2  +70.2   +60.3   +62.3
NAND-side inputs            +42.7   +61.3   +16.5   +14.4
NAND-side outputs           +167.6  +80.3   +47.4   +48.8
scan inputs                 +272.3  +190.0  +7.2    +13.6
pg_in_tvalid                +16.3   +17.5   +16.7   +16.3
pg_out_tready               +22.5   +6.5    +28.9   +16.5
nd_out_ready                +48.6   +61.3   +20.0   +20.6
==========================  ======  ======  ======  ======

With 88.8 ps less period, ``pg_in_tvalid`` and ``nd_out_ready`` kept or
gained slack: ``pg_in_tvalid`` now reaches only the input buffer's flags
and the sequencer's framing (+17.5 ps, into ``u_prog.u_seq.input_open``),
and ``nd_out_ready`` the program output head (+61.3 ps).
``pg_out_tready`` lost 16.0 ps. It is the worst setup path of E0, into the
read output head, +6.5 ps, through the head's load gate and a buffer tree that
holds one hold buffer. The worst register-to-register path is the program
chunk counter's carry, ``u_regport.prog_chunks[0]`` to ``[28]``
(+21.8 ps), with its event registered beside it. The SRAM inputs keep
+130.2 ps of setup with the lead of 25 ps at FF, and +19.6 ps of hold, so
the lead stands (record "E0 trials and layouts", section 4). ``make sram-hold`` on E0
found ``u_read.u_pgbuf.u_pb1`` clocked at 127.1 ps at FF, its 256 write
data pins launched at a mean of 147.2 ps, and none of its 264 input pins
with a hold cell, at a worst hold slack of +23.4 ps, where D0 had 55.
The worst hold path, +7.5 ps, is a scan input fed by a spare flip-flop on
its chain.

8 F0
----

The F0 layout of run "F0 sign-off" of release 1.4 was read by the same
sessions, with the B0 mode constraints at 888.8 ps and the sign-off folder
of that run::

   make path-classes REVISION=f0

Each session found its worst class equal to sign-off's figure (setup
+17.456 ps, hold +3.934 ps, shift setup +5,221.490 ps, shift hold
+3.934 ps). F0 runs D0's clock at D0's rules with E0's RTL, so its classes
are set against D0's below, in ps, setup at SS and hold at FF in the
functional mode.

==========================  ======  ======  ======  ======
Class                       Setup           Hold
--------------------------  --------------  --------------
\                           D0      F0      D0      F0
==========================  ======  ======  ======  ======
all paths                   +16.3   +17.5   +3.5    +3.9
register to register, clk   +22.8   +17.5   +7.3    +6.8
SRAM outputs                +161.6  +152.7  +138.1  +139.4
SRAM inputs                 +163.5  +104.8  +15.3   +16.0
clock-gate enables          +190.6  +162.4  +72.5   +85.5
page-side inputs            +16.3   +20.3   +6.8    +15.4
page-side outputs           +129.2  +194.5  +60.3   +52.5
NAND-side inputs            +42.7   +56.0   +16.5   +21.9
NAND-side outputs           +167.6  +128.0  +47.4   +44.4
scan inputs                 +272.3  +253.2  +7.2    +14.2
pg_in_tvalid                +16.3   +72.2   +16.7   +20.6
pg_out_tready               +22.5   +20.3   +28.9   +15.4
nd_out_ready                +48.6   +56.0   +20.0   +21.9
==========================  ======  ======  ======  ======

The worst setup path of F0 runs between two bits of the read chunk
counter, ``u_regport.read_chunks[4]`` to ``[26]`` (+17.5 ps), and the
worst port path from ``pg_out_tready`` into the read output buffer's
registered ready (+20.3 ps). ``pg_in_tvalid``, D0's worst class, keeps
+72.2 ps, since in E0's RTL it reaches only the input buffer's flags and
the framing. The SRAM inputs keep +104.8 ps of setup and +16.0 ps of hold,
with four of the six SRAM clock gates leading (specification section
18.8). The worst hold path, +3.9 ps, is a scan input of the program map
store's shadow. The region densities of F0 at the tree are given in the
specification, section 18.3.

The F0 layout of run "F0 closure sign-off", whose rings take their clock
through gates (specification section 19), was read by the same sessions on
its own sign-off folder, and each worst class equalled sign-off's figure
(setup +21.169 ps, hold +3.862 ps, shift setup +5,236.997 ps, shift hold
+3.862 ps). Its classes are set below beside those of release 1.4's F0, in
ps, setup at SS and hold at FF in the functional mode.

==========================  ======  =======  ======  =======
Class                       Setup            Hold
--------------------------  ---------------  ---------------
\                           F0 1.4  Closure  F0 1.4  Closure
==========================  ======  =======  ======  =======
all paths                   +17.5   +21.2    +3.9    +3.9
register to register, clk   +17.5   +28.3    +6.8    +4.5
SRAM outputs                +152.7  +221.7   +139.4  +120.9
SRAM inputs                 +104.8  +96.5    +16.0   +25.1
clock-gate enables          +162.4  +118.1   +85.5   +89.8
page-side inputs            +20.3   +21.2    +15.4   +15.9
page-side outputs           +194.5  +156.3   +52.5   +50.0
NAND-side inputs            +56.0   +54.3    +21.9   +11.9
NAND-side outputs           +128.0  +165.1   +44.4   +45.9
scan inputs                 +253.2  +240.6   +14.2   +10.5
pg_in_tvalid                +72.2   +55.8    +20.6   +19.6
pg_out_tready               +20.3   +21.2    +15.4   +20.2
nd_out_ready                +56.0   +54.3    +21.9   +15.4
==========================  ======  =======  ======  =======

The worst setup path now runs from ``pg_out_tready`` into the read output
buffer's head (+21.2 ps). The clock-gate class is the read input buffer's
ring gate, whose enable takes the buffer's ``out_valid_q`` and the
sequencer's ready (+118.1 ps). The SRAM inputs give up 8.3 ps of setup
for a hold slack of +25.1 ps, since all six SRAM clock gates lead on the
new tree (record "F0 closure", section 3).

9 Not checked
-------------

* The typical corner, setup at FF and hold at SS are not split into
  classes. Sign-off's worst figures there are larger (A0 setup +197.6 ps at
  FF, hold +28.3 ps at SS).
* Each class gives its worst path only. The classes are built from every
  flip-flop, SRAM and port pin, so every timed path lies in one of them,
  and the session checks this for the worst path of the mode.
* The classes defined by their startpoints (inputs, SRAM outputs, crossings,
  register to register) rest on the sessions alone, since sign-off's files
  list one startpoint for each endpoint only.
* The SRAMs have a typical view only, so the SRAM classes are estimates.
* The sessions need sign-off's Liberty copies in the sign-off folder. Each
  of the session's own checks was seen to fail once on a bad input. Given a
  folder without the copies, the shift session at FF timed only 5,559 of
  16,023 scan and SRAM inputs. A copy of the script without the page-side
  input classes failed in the functional mode at SS (worst of all paths
  +23.5 ps, worst class +29.5 ps). The B0 layout of the run "B0 margins"
  (``build/glt_b0``), read with the first B0's sign-off folder, failed at FF
  with a worst hold of +5.129 ps against sign-off's +4.373 ps for that
  folder.
* The B0 classes were first taken on the first B0 layout (run "B0 record
  and sign-off"). This record gives those of the B0 layout of run "B0
  margins", taken afterwards with the B0 command of section 1. For that
  layout the sessions' own comparison with sign-off's worst figures
  passed, and the comparison of the endpoint classes with sign-off's
  ``sta.tsv`` (section 2) was made on A0 and the first B0 layout only.
