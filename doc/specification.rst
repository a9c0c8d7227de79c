============================
Escallonia-GLT Specification
============================

1 Design
========

Escallonia-GLT converts QLC data between the page view of the buffer manager
and the cell view of the channel sequencers in a 16-channel SSD controller.
One instance serves every channel. In the program direction the block takes
the four 1 KB logical pages of a chunk, gathers the four bits of each of the
chunk's 8,192 cells and maps each 4-bit page tuple through the chunk's Gray
map to a 4-bit level code. In the read direction it maps each level code back
to its page tuple through the inverse map and returns the four pages in order.
Both directions run at the same time and share only the register port, through
which firmware loads the maps.

The block is one flat level with top module ``glt``, built in ASAP7 for a
1.125 GHz core clock. It holds about 52,000 placed cells (estimate) and ten
SRAMs, four 64x256 page-buffer macros and one 128x64 map store per direction.
The two directions have no timing path between them, so a partition boundary
would add budgets and save no run time.

Each direction processes LANES cells per cycle. LANES is a parameter of
``glt`` and is fixed at 128, which is 512 bits per cycle or 72 GB/s per
direction. The requirements allow 96 to 128 lanes, but every value below 128
makes the block larger. At 96 lanes a lane takes cells at 16 different offsets
of a 512-cell group, so each page bit needs a 16:1 select in place of 4:1.
Both NAND-side ports then need gearboxes, a 96-cell slice can hold cells of
two chunks (8,192 mod 96 = 32) and so needs two maps at once, and a half
group reaches the output register 6 cycles after its last read, over the
latency limit of section 14.2. Removing 32 lanes saves about 2,400 cells per
direction and the additions cost about 5,000 (estimates). Elaboration
therefore stops on any other value, with the reason in its message.


2 Interfaces
============

The block has two page-side streams on the north edge, two NAND-side links on
the south edge, a register port with its clocks and resets on the west edge
and the scan ports on the east edge. The ports are listed below by group. The
Escallonia-GLT Interface Specification gives each port's clock, reset
behaviour and handshake.

=================  ====================  ========  ======================  =====================================
Group              Ports                 Width     Edge                    Function
=================  ====================  ========  ======================  =====================================
``pg_in_*``        tdata, tvalid,        512, 1,   north, west half        program pages from the buffer
                   tready, tlast, tuser  1, 1, 16                          manager (AXI4-Stream, tready out)
``pg_out_*``       tdata, tvalid,        512, 1,   north, east half        read pages to the buffer manager
                   tready, tlast, tuser  1, 1, 16                          (AXI4-Stream, tready in)
``nd_out_*``       data, valid, ready,   512, 1,   south, west half        level codes to the channel
                   last, user            1, 1, 16                          sequencers (ready in)
``nd_in_*``        data, valid, ready,   512, 1,   south, east half        level codes from the channel
                   last, user            1, 1, 16                          sequencers (ready out)
clocks, resets     clk, rst_n, reg_clk,  1 each    west                    core clock and reset, register-port
                   reg_rst_n                                               clock and reset
``rp_*`` inputs    req, we, addr, wdata  1, 1,     west                    register request
                                         8, 32
``rp_*`` outputs   ack, rdata            1, 32     west                    register acknowledge and read data
``scan_*``         en, in, out           1, 33,    east                    scan shift
                                         33
=================  ====================  ========  ======================  =====================================

Every output is driven from a flip-flop, and no input reaches an output
through logic alone.


3 Data formats
==============

3.1 Chunk and beat
------------------

A chunk is 64 beats on every interface. On the page side, beats 16p to 16p+15
carry page p, and bit i of beat 16p+b is the page-p bit of cell 512b+i. On
the NAND side, beat k carries cells 128k to 128k+127, and cell 128k+j
occupies bits 4j+3 to 4j. The last flag is high on beat 63 and low on the
others.

3.2 Cell and page tuple
-----------------------

A cell's page tuple is {page 3, page 2, page 1, page 0}, with page 0 in bit 0.
The program direction sends the level code ``forward[tuple]`` for each cell,
and the read direction returns the tuple ``inverse[level]``.

3.3 Map set
-----------

A map set is one 64-bit word of sixteen 4-bit entries, with entry e in bits
4e+3 to 4e. A forward set gives the level code of page tuple e, and an inverse
set gives the page tuple of level code e. TLC, MLC and pSLC sets use a subset
of the levels and repeat entries over the page bits that the mode leaves
unused, so a chunk always carries four pages. Each direction's map store holds
128 sets, addressed by the set index.

3.4 Sideband
------------

The 16-bit sideband word travels beside the data. Its fields are given below.

======  ================  =====================================================
Bits    Field             Use in the block
======  ================  =====================================================
6:0     map set index     selects the chunk's forward or inverse map
10:7    channel           returned unchanged
15:11   chunk tag         returned unchanged
======  ================  =====================================================

The word is taken from the chunk's first beat and the other beats' words are
ignored. The block returns it on all 64 beats of the same chunk on the other
side, so ``nd_out_user`` carries the first ``pg_in_tuser`` of the chunk and
``pg_out_tuser`` the first ``nd_in_user``.


4 Units
=======

Each unit below is instantiated once per direction, except the register port,
which serves both.

==========================  ==================================  =============================================
Unit                        Modules                             Contents
==========================  ==================================  =============================================
page buffer                 glt_pgbuf, glt_sram_64x256          four fakeram7_64x256 forming two chunk slots
staging and crossbar        glt_stage_prog, glt_stage_read      2,048-bit staging bank with quarter selects
                                                                (program) or quarter load enables (read)
lookup lanes                glt_lanes, glt_lane                 128 lanes, each a 16-entry 4-bit lookup
map store                   glt_mapstore, glt_sram_128x64       one fakeram7_128x64, shadow map, eight active
                                                                copies, 128 valid bits
chunk sequencer             glt_seq_prog, glt_seq_read          beat counters, slot ownership, page-buffer
                                                                schedule, map fetch and swap, framing, stalls
register port               glt_regport, glt_cmd_cdc            reg_clk registers, core-domain registers and
                                                                the handshake between them
wrappers                    glt_clock_gate, glt_sync,           clock gate, two-stage synchronizer, reset
                            glt_reset_sync, glt_skid            synchronizer, two- or three-entry buffer
==========================  ==================================  =============================================

The top ``glt`` holds the core reset synchronizer and the instances
``u_prog`` (``glt_prog``), ``u_read`` (``glt_read``) and ``u_regport``
(``glt_regport``).

4.1 Page buffer
---------------

Slot 0 is macros PB0 and PB1, and slot 1 is PB2 and PB3. PB0 and PB2 are the
even macros, PB1 and PB3 the odd ones. The word address is {page, beat}, six
bits. The writer and the reader use different slots in every cycle, and the
slot-ownership assertion in ``glt_pgbuf`` checks it. Read data is valid only
in the cycle after the read, as in the SRAM model. Section 7 gives the
schedules.

4.2 Staging and crossbar
------------------------

The staging bank holds one group, beat g of all four pages (cells 512g to
512g+511). Lane j of quarter q takes bit 128q+j of each page word, so each
page bit feeds its lane through a 4:1 quarter select. Each lane therefore
reads 16 staging bits, and the bank as a whole feeds all 128 lanes.

4.3 Lookup lanes
----------------

A lane selects one of sixteen entries of the active map with its 4-bit index
and registers the result. The active map is held in eight copies, and lane j
reads copy j/16, so each map bit drives 16 lanes. Synthesis must keep the
copies as separate registers. The program and read directions use the same
lane module.

4.4 Map store
-------------

The map store holds its sets in one SRAM behind a clock gate that opens only
in access cycles. A fetch reads the chunk's set into the 64-bit shadow
register, and a swap loads all eight active copies from the shadow on one
edge. Each set has a valid bit, cleared by the core reset and set by a
register write to the set. Section 8 gives fetch, swap and visibility.

4.5 Chunk sequencer
-------------------

The sequencer counts beats on the input and output, owns the slot exchange,
issues the page-buffer reads and writes of section 7, strobes map fetches and
swaps, checks framing (section 9) and stops the pipeline when an output is
full. Stalls act through clock-gate enables driven from registered state.

4.6 Register port
-----------------

The register port holds ID, MAP_SEL, MAP_DATA_LO and MAP_DATA_HI in the
``reg_clk`` domain and CONTROL, STATUS and the counters in the ``clk``
domain. Map commands go to the map stores in the ``clk`` domain. Accesses to
the core cross through ``glt_cmd_cdc``, a four-phase level handshake (section
11.2). The core holds its response word in a register that no reset clears,
because the register side can take the response after a core reset has begun
(section 11.4).

4.7 Wrappers
------------

The wrappers hold every kit cell and every crossing, as listed below.

==================  ============================================================
Wrapper             Contents
==================  ============================================================
glt_clock_gate      ICGx2_ASAP7_75t_L (LVT), enable and test enable
glt_sync            two flip-flops without reset
glt_reset_sync      three flip-flops without asynchronous path (section 11.3)
glt_skid            valid/ready buffer of two or three entries, registered
                    ready and valid, data from the head entry
glt_sram_64x256     fakeram7_64x256
glt_sram_128x64     fakeram7_128x64
==================  ============================================================


5 Program-direction pipeline
============================

The stages below are counted from the edge t at which a page-buffer macro
samples a read address.

======  ==============================  ================================================
Edge    Register                        Work in the cycle before the edge
======  ==============================  ================================================
t       page-buffer read                address and chip enable from the sequencer
t+1     staging bank                    read data through the slot select
t+2     lane result                     4:1 quarter select per page bit and 16:1 map
                                        lookup per level bit
t+3     NAND-side output register       head of the output buffer, drives ``nd_out_*``
======  ==============================  ================================================

Each 256-bit read serves two beats, so the second of them waits one cycle in
staging. The last read of a cell therefore reaches the output register 3 or 4
cycles later. On the write side the head of the input buffer drives the
page-buffer data pins through the parity swap, so a beat accepted on edge a is
written on edge a+1.

``nd_out_ready`` is registered before use. When the output buffer fills, the
lane stage stops first and the read schedule after it. A staging half is
refilled only after both of its beats have left, so no read is issued whose
data could not be held. The sideband word is held beside the active map,
swapped with it and carried with each beat into the output register.

The latency assertion in ``glt_prog`` checks the limit of section 14.2
without added logic, for every cell while the output is not stalled.


6 Read-direction pipeline
=========================

A first beat starts the fetch of its inverse map, and every beat reaches the
lane input three edges after it is accepted, which is the fetch's latency.
The edges below count from the edge i0 at which a chunk's first beat enters
the input buffer.

======  =================================  ===============================  ===================================
Edge    Map path                           Data path                        Sideband
======  =================================  ===============================  ===================================
i0      set index registered               input buffer                     word and first-beat marker
                                                                            enter with the beat
i0+1    map store samples the index        delay register 1
i0+2    shadow captures the read word      delay register 2
i0+3    active copies load from shadow     delay register 3 (lane input)
i0+4                                       lane result                      holding register captures the
                                                                            first beat's word
i0+5                                       staging quarter 0
i0+7                                       first page-buffer write          word stored with the slot
======  =================================  ===============================  ===================================

The edges hold while no stage is stalled, and a stall holds the delay
registers together. Beat k of the chunk reaches the lane result at i0+4+k and
its staging quarter at i0+5+k. The four low halves of a group are written on the two edges after
its quarter 1 is staged, and the four high halves on the two edges after its
quarter 3. The writes of group g fall on edges i0+7+4g to i0+10+4g, so the
chunk's last write is at i0+70.

Every beat carries its sideband word and a first-beat marker through the
delay registers and the lanes. The holding register captures the word only
for the marked beat, because at i0+7 the word beside the lane result belongs
to beat 3. The writer stores the holding register with the slot on the slot's
first write. The reader takes one 512-bit page beat per cycle from the other
slot into a three-entry ``pg_out`` buffer and issues a read only when an entry
is free, counting the read still in flight. With two entries a beat would be
lost when ``pg_out_tready`` falls while a read is in flight, because the read
data is valid for one cycle only.


7 Page buffers
==============

7.1 Slots and parity swap
-------------------------

The low half of page p beat b is stored in the even macro of the slot when p
is even and in the odd macro when p is odd. The high half goes to the other
macro, at the same address {p, b}. The writer of the program direction and the
reader of the read direction move one 512-bit page beat per cycle, a half to
each macro of the slot.

7.2 Four-cycle schedule
-----------------------

The program reader fetches group g in the four cycles below, and the read
writer stores it in the same order. The parity swap lets both macros of a
slot serve in every cycle.

=====  ============  ============  ==============================================
Cycle  Even macro    Odd macro     Staging after the cycle (program direction)
=====  ============  ============  ==============================================
0      page 0 low    page 1 low
1      page 2 low    page 3 low    low halves complete, quarters 0 and 1 ready
2      page 1 high   page 0 high
3      page 3 high   page 2 high   high halves complete, quarters 2 and 3 ready
=====  ============  ============  ==============================================

Beat 4g+q of the NAND side is quarter q of group g. A half of the staging
bank is refilled on the edge after its second beat leaves it, so one
2,048-bit bank holds the group at full rate. In the read direction quarter q
loads staging bits 128q to 128q+127 of every page.

7.3 Slot exchange
-----------------

The writer owns one slot and the reader the other. The reader starts a slot in
the cycle after the writer's last write to it, and the writer starts a slot in
the cycle after the reader's last read of it. A side that arrives first
waits. A waiting program writer holds ``pg_in_tready`` low, and a waiting
read writer stops the lanes and the delay registers, which holds
``nd_in_ready`` low. At full rate every macro is accessed in every cycle and
the slots change hands with no idle cycle. A chunk dropped for framing is
never handed to the reader, and the writer reuses its slot (section 9).


8 Map stores and map changes
============================

8.1 Fetch and swap
------------------

A fetch strobe is registered, the map store samples its address on the next
edge and the shadow captures the read word on the edge after. The word and
its valid bit are read together.

In the program direction the set index and the sideband word are stored with
the slot on the chunk's first beat. The fetch for the next chunk to be read is
issued once that chunk's first beat has been written and the previous swap
has taken place, so it has most of a chunk, about 60 cycles, to complete. If
that chunk is then dropped, the fetch is repeated for the chunk that replaces
it in the slot. The swap falls on the edge at which the lane result takes the
last beat of the previous chunk, so the chunk's first beat is looked up with
its own map and no bubble is added.

In the read direction the fetch and swap follow section 6. The shadow keeps
its word until the swap, because a first beat is not accepted while the
shadow holds a word that has not been swapped in. Only chunks of three beats
or fewer, which are misframed, can meet this wait. In both directions
successive fetches are at least four cycles apart.

8.2 Register accesses
---------------------

A datapath fetch has priority at the map store. A register access to the
store waits for a cycle without a fetch, at most one cycle, so a map write
never delays a chunk.
A register write stores the 64-bit word and sets the set's valid bit in the
same cycle.

8.3 Visibility
--------------

A chunk uses its set as read by its fetch. A map write acknowledged on
``rp_ack`` before a chunk's first beat is accepted is used by that chunk, and
a write requested after the chunk's last beat has left the block is not. A
write in between gives the chunk the old or the new word, never a mix.

8.4 Invalid sets
----------------

A chunk that names a set whose valid bit is clear is processed with the stored
word and sets the direction's map-invalid bit in STATUS. The program direction
sets the bit at the chunk's swap. The read direction sets it at the fetch, so
a misframed read chunk can set it too.


9 Framing and errors
====================

Framing follows the last flag, in both directions. A chunk is delivered only
if its last flag arrives on beat 63 and on no earlier beat. The whole chunk is
buffered before it is read, so this rule adds no latency. The misframed cases
are handled as follows.

* A last flag before beat 63 closes the chunk. The chunk is dropped, its slot
  is reused by the writer and never handed to the reader, and the next beat
  starts a new chunk.
* A beat 63 without the last flag drops the chunk. Further beats are accepted
  and discarded, with ready high, up to and including the next beat with the
  last flag, and the beat after it starts a new chunk.

A dropped chunk produces no output beat and is not counted as a chunk. Each
dropped chunk sets the direction's frame-error bit in STATUS and increments
its frame-error counter once. Because a last flag always ends a chunk, the
stream realigns after any framing error or one-sided reset.

The enables PROG_EN and READ_EN are sampled at the input's chunk boundary,
when beat 0 is about to be accepted. While the direction is disabled at a
boundary, its input's ready is low. A chunk whose first beat was accepted is
taken to its end and delivered, as are chunks already buffered. The discard
of beats after a missing last flag continues while disabled.


10 Registers
============

``rp_addr`` is a word address, and every register is 32 bits wide. Unused bits
read 0. The register map is given below.

=====  ==================  ======  =======  =============  ==================================================
Addr   Name                Access  Domain   Reset          Contents
=====  ==================  ======  =======  =============  ==================================================
0x00   ID                  RO      reg_clk  constant       0x474C5480
0x01   CONTROL             RW      clk      0 (core)       bit 0 PROG_EN, bit 1 READ_EN,
                                                           bit 2 STOP_ON_ERR (D1 and E0)
0x02   STATUS              RW1C    clk      0 (core)       bit 0 PROG_FRAME_ERR, bit 1 PROG_MAP_INVALID,
                                                           bit 2 READ_FRAME_ERR, bit 3 READ_MAP_INVALID
0x03   MAP_SEL             RW      reg_clk  not reset      bit 7 DIR, bits 6:0 SET
0x04   MAP_DATA_LO         RW      reg_clk  not reset      map word bits 31:0
0x05   MAP_DATA_HI         RW      reg_clk  not reset      map word bits 63:32
0x06   MAP_CMD             W       clk      none           bit 0 WRITE, bit 1 READ, reads 0
0x07   PROG_CHUNKS         RO      clk      0 (core)       chunks delivered on ``nd_out``
0x08   READ_CHUNKS         RO      clk      0 (core)       chunks delivered on ``pg_out``
0x09   PROG_FRAME_ERRORS   RO      clk      0 (core)       misframed program chunks
0x0A   READ_FRAME_ERRORS   RO      clk      0 (core)       misframed read chunks
other  none                RO      reg_clk  none           reads 0, writes ignored
=====  ==================  ======  =======  =============  ==================================================

The fields behave as follows.

* MAP_SEL.DIR selects the forward (program) map store when 0 and the inverse
  (read) map store when 1, and MAP_SEL.SET selects the set.
* A MAP_CMD write with WRITE set stores MAP_DATA_HI and MAP_DATA_LO into the
  selected set and sets its valid bit. With READ set and WRITE clear it loads
  the selected set into MAP_DATA_LO and MAP_DATA_HI before ``rp_ack``. With
  both set it writes. With neither it changes nothing but still passes
  through the core.
* A chunk counter increments when the last beat of a delivered chunk is taken
  by the sink. Every counter wraps at 2^32.
* A STATUS bit that is set in the same cycle as a write of 1 clears it stays
  set, so no event is lost.
* CONTROL bit 2, STOP_ON_ERR, exists in revisions D1 and E0 only (section
  10.1). In A0 to D0 it reads 0 and writes to it are ignored, so CONTROL
  reads 0 after a write of 0xFFFFFFFC, where D1 and E0 read 4.
* Writes to read-only registers are ignored. For ID and the unused addresses
  they are answered in the ``reg_clk`` domain, and for the counters they pass
  through the core and change nothing.

MAP_SEL, MAP_DATA_LO and MAP_DATA_HI are cleared by neither reset, so a map
command that is repeated after a register-port reset acts on the set that
firmware selected. Their contents are undefined after power-up until
written.

10.1 Stop on error (D1 and E0)
------------------------------

Stop on error lets firmware halt a direction at its first misframed chunk or
invalid map and inspect the state. It is switched on by STOP_ON_ERR, CONTROL
bit 2, which is read and written in the ``clk`` domain and cleared by the
core reset, as PROG_EN and READ_EN are. The two directions are stopped
independently, with the bits listed below.

==========  ===========  ============================================
Direction   Enable       Error bits in STATUS
==========  ===========  ============================================
program     PROG_EN      bit 0 PROG_FRAME_ERR, bit 1 PROG_MAP_INVALID
read        READ_EN      bit 2 READ_FRAME_ERR, bit 3 READ_MAP_INVALID
==========  ===========  ============================================

The rule is applied on every ``clk`` edge. If STOP_ON_ERR is 1 before the
edge, and one of a direction's error bits is set before the edge or is set
by an event on it, that direction's enable is 0 after the edge. This holds
whatever a CONTROL write performed on the same edge carries, and the write's
other bits are taken as written. The rule is a level, so it keeps the
enable at 0 on every edge until firmware has cleared both of the
direction's error bits. A CONTROL write cannot enable a stopped direction
before that, whatever the order of writes and events. A cleared enable acts
exactly as a firmware write of 0 does (section 9), so the direction takes
no chunk at its next input chunk boundary, and chunks that were accepted or
buffered are delivered and counted. With STOP_ON_ERR at 0, D1 behaves as
A0.

The rule reads STOP_ON_ERR as it was before the edge, so a write of
STOP_ON_ERR acts from the next edge, through the STATUS bits then set. A
write that sets it together with an enable, on the edge of an event or
while an error bit of the direction is set, therefore leaves the enable at
1 for one cycle. The input samples that cycle as it would sample a write of
1 followed by a write of 0 on the next edge, so an input that waits at a
chunk boundary with a valid first beat can take one chunk. Firmware that
must not take a chunk on a stale error clears STATUS before it writes the
enables, or sets STOP_ON_ERR in a write of its own first. A firmware read
never returns that 1, because accesses are serialized by the handshake.

To restart a stopped direction, firmware writes 1 to both of the
direction's error bits in STATUS and then writes CONTROL with the enable
set. If the direction records a new error between the two writes, the
enable stays 0, which a read of CONTROL after the write shows.

In the table below the core performs a CONTROL or STATUS write on edge w,
and an event sets its STATUS bit on edge e. The cases are given for the
program direction, and the read direction behaves the same with its own
bits and READ_EN. Requests reach the core one at a time through the handshake of
section 11.2, so a CONTROL write and a STATUS write never fall on the same
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Event, STOP_ON_ERR at 1
     - The STATUS bit is set and PROG_EN is 0 from edge e on.
   * - CONTROL write on edge e of an event, STOP_ON_ERR at 1
     - PROG_EN is 0 after edge e, whatever the write carries. READ_EN and
       STOP_ON_ERR take the written values, so a write of 0b111 leaves
       CONTROL at 0b110.
   * - CONTROL write while an error bit is set, STOP_ON_ERR at 1
     - PROG_EN stays 0, and a write of 0b111 leaves CONTROL at 0b110.
   * - Read-modify-write that races an event
     - After a read-direction stop CONTROL reads 0b101. Firmware reads it,
       writes 0xC to STATUS and writes 0b111. A program frame error on any
       edge from the read up to the write clears PROG_EN and sets STATUS
       bit 0, and the write leaves PROG_EN at 0. CONTROL then reads 0b110
       and STATUS 0x1.
   * - Write of 0b101 on edge e of an event, STOP_ON_ERR at 0 before
     - After edge e CONTROL reads 0b101 and STATUS bit 0 is set. PROG_EN is
       cleared on edge e+1, one edge after STOP_ON_ERR first reads 1, and
       the direction is stopped from edge e+1 on.
   * - Write of 0b101 while STATUS bit 0 is set, STOP_ON_ERR at 0 before
     - PROG_EN is 1 from edge w to edge w+1 and 0 from edge w+1 on, as in
       the case above.
   * - Write of STOP_ON_ERR = 0 while an error bit is set or on edge e of
       an event, STOP_ON_ERR at 1
     - The old STOP_ON_ERR of 1 applies on edge w, so a write of 0b001
       leaves CONTROL at 0b000. A second write of 0b001 sets PROG_EN.
   * - STATUS write of 1 to both bits
     - Both bits are 0 after edge w and PROG_EN stays 0. The next CONTROL
       write can set it.
   * - STATUS write of 1 to both bits on edge e of an event
     - The event wins and its bit stays set (section 10), so the direction
       stays stopped.
   * - STATUS write of 1 to one of two set bits
     - The other bit keeps the direction stopped.
   * - CONTROL write repeated after a register-port reset
     - A write that the core performed before a register-port reset can be
       performed again after it (section 11.3). If an event has stopped the
       direction in between, the repeat leaves PROG_EN at 0.
   * - CONTROL read on edge e of an event
     - The read returns CONTROL as it was before edge e, with PROG_EN still
       1. A later read returns 0.
   * - Event of the read direction
     - PROG_EN is not affected.
   * - Core reset
     - STOP_ON_ERR, both enables and STATUS are 0 after the reset. A CONTROL
       write after it, or the repeat of one performed just before it, takes
       the written value.


11 Clocks and resets
====================

11.1 Clocks
-----------

The two clocks are listed below. They are asynchronous to each other, and
there are no generated clocks.

=========  ==========  ==========  =======================================
Clock      Frequency   Period      Domain
=========  ==========  ==========  =======================================
clk        1.125 GHz   888.8 ps    both datapaths, CONTROL, STATUS,
                                   counters, map stores
reg_clk    200 MHz     5 ns        ``rp_*``, ID, MAP_SEL, MAP_DATA_LO,
                                   MAP_DATA_HI
=========  ==========  ==========  =======================================

In shift mode both clocks run at 10 ns (section 12).

11.2 Crossings
--------------

Only the register port crosses between the clocks. The register side raises a
request level, which ``glt_sync`` brings into ``clk``. The core performs the
access, raises an acknowledge level with the response word beside it, and
``glt_sync`` brings it back into ``reg_clk``. The register side takes the
response and lowers its request, the core lowers its acknowledge when it sees
the request low, and the register side gives ``rp_ack`` once it sees the
acknowledge low. A new core access starts only while the synchronized
acknowledge is low. The core starts no access while its reset (s2) is high,
so a request that is still high at the core is performed after the reset,
and a response that the register side is taking across does not change.
The address, write data and response are held stable while they are read
across, and the constraints bound them to one period of the receiving clock
with no hold check, since at least two receiving edges pass before the
synchronized level that qualifies them.

11.3 Reset synchronizers
------------------------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each passes
through a ``glt_reset_sync`` of three flip-flops in its own domain (s0 takes
the inverted input, s1 takes s0, s2 takes s1), which synchronizes both
assertion and release. The domain's logic uses s2 as a synchronous reset, so
every flip-flop can be a scan flip-flop. The ready outputs are low while s1
or s2 is high, and ``rp_ack`` is cleared on the first edge that sees s1 high. They fall one edge before the logic enters
reset and rise no earlier than one edge after it leaves. Every clock-gate
enable is forced on while its domain's s2 is high, so gated registers see the
reset. The page buffers' SRAM clock gates are the exception, since the
macros hold no state that a reset clears, and so are F0's ring gates
(section 19.1). Only control state is reset, and datapath registers are
qualified by valid bits.

Each reset can be asserted alone, and its effects are given below.

================  ==============================================================================
Reset             Effect
================  ==============================================================================
rst_n alone       Both datapaths are emptied and buffered chunks are lost. The input ready and
                  output valid signals are low. CONTROL, STATUS, the counters and the
                  map-valid bits are cleared, and the map store contents are kept. A register
                  access that needs the core waits and completes after the reset. The
                  ``reg_clk`` registers are not affected.
reg_rst_n alone   ``rp_ack`` and ``rp_rdata`` are low. A handshake in flight is abandoned on
                  the register side, the core returns to idle, and the master's held request
                  is taken again after the reset. MAP_SEL, MAP_DATA_LO and MAP_DATA_HI keep
                  their contents. Traffic and the core registers are not affected.
both              Both of the above. Map store contents, MAP_SEL, MAP_DATA_LO and MAP_DATA_HI
                  are kept.
================  ==============================================================================

11.4 Minimum reset length
-------------------------

``rst_n`` and ``reg_rst_n`` must each be held low for at least 20 ns, with
both clocks running, and may be asserted and released at any phase. This is
4 ``reg_clk`` cycles and 23 ``clk`` cycles (20 / 0.8888 = 22.5). The figure
covers the two needs derived below, and one length serves both resets.

*Register-port reset.* Edges are counted from the first ``reg_clk`` edge that
samples the reset low (edge 0). s1 rises after edge 1, so ``rp_ack`` is low
from edge 2. s2 rises after edge 2, so the request to the core falls on edge 3.
The core sees the fall through its two-stage synchronizer and lowers its
acknowledge within four ``clk`` edges (3.6 ns), before edge 4. The register
side's synchronizer shows the acknowledge low from edge 6. The register
logic first acts again on edge b+3, where b is the first edge that samples the
reset high, so b must be at least 3. Three edges must therefore sample the
reset low, and since an edge can be lost to the synchronizer's sampling window
at each end, that takes 4 periods, which is 20 ns.

*Core reset.* The core's registers need a single edge of reset, because every
clock-gate enable is forced on. The handshake needs more. A core reset can
clear the core's acknowledge just after the register side has sampled it high.
That side lowers its request within two ``reg_clk`` edges (10 ns), and the fall
takes three ``clk`` edges (2.7 ns) to pass the core's synchronizer. A core
that left reset earlier would answer the old request a second time, and the
register side could take that answer for its next request. The core must
therefore stay in reset for 12.7 ns, which needs about 14.5 ns of ``rst_n``
with one ``clk`` cycle lost at each end. 20 ns covers it.


12 Test modes and scan
======================

The block has two modes, set as follows.

=====  ========  ===================  =================  ==========================================
Mode   scan_en   Clocks               Resets             Clock gates
=====  ========  ===================  =================  ==========================================
func   0         clk 888.8 ps,        as driven          enabled by function
                 reg_clk 5 ns
shift  1         both 10 ns           both held high     opened by ``scan_en`` on the test enable
=====  ========  ===================  =================  ==========================================

Every flip-flop is a scan flip-flop, which the synchronous resets allow,
since no ASAP7 scan flip-flop has an asynchronous reset. Flip-flops are
swapped after the floorplan and stitched by location after global placement
into 33 chains. Chains 0 to 31 are on ``clk`` and chain 32 on ``reg_clk``, so
no chain crosses domains and no lockup latch is needed. No chain ends on a
synchronizer's first stage. With the flip-flop count of section 14.3 a
``clk`` chain holds about 390 (estimate), and a pattern shifts in about 3.9 us at
100 MHz. The signed-off A0 layout has 12 ``clk`` chains of 427 and 20 of 426
flip-flops and 121 on chain 32, so a pattern shifts in 4.27 us (own scan
shift check of run "third full sign-off"). C0 keeps each chain's
flip-flops, length and last flip-flop and reorders the chain by clock leaf
once the tree is built (section 15.4). The scan ports are present in the
RTL, with ``scan_out`` tied low until insertion.


13 Floorplan
============

The outline was derived from the estimate of section 14.3 and then fixed at
RTL freeze from the synthesized netlist of that date. RTL freeze is declared
for revision A0: the outline does not change after it, and a later change
of the RTL needs a reason from a report, a review or a failing test, named
in its commit.

13.1 Outline
------------

The core is a 1.6:1 rectangle, wider than tall, at 46% utilization, counting
cells and macros over the core area.

=====================  ==============================================  ===========
Quantity               Arithmetic                                      Value
=====================  ==============================================  ===========
page-buffer macros     8 x 33.25 x 46.8 um                             12,449 um2
map stores             2 x 16.72 x 21.6 um                             722 um2
standard cells         estimate, section 14.3                          8,000 um2
core area              (12,449 + 722 + 8,000) / 0.46                   46,024 um2
core width             sqrt(46,024 x 1.6)                              271.4 um
core height            271.4 / 1.6                                     169.6 um
=====================  ==============================================  ===========

At RTL freeze the synthesized netlist held 50,304 cells of 7,742 um2 before
the scan swap (run "second route" in the run records). The frozen outline
follows from it, rounded to whole rows of 0.27 um and sites of 0.054 um.

=====================  ==============================================  ===========
Quantity               Arithmetic                                      Value
=====================  ==============================================  ===========
core area              (13,171 + 7,742) / 0.46                         45,463 um2
core                   624 rows x 4,992 sites                          269.568 x 168.480 um
core area, frozen      269.568 x 168.480                               45,417 um2
utilization            20,913 / 45,417                                 46.05%
die                    core with 8 rows (2.16 um) above and below and  276.480 x 172.800 um
                       3.456 um at each side
=====================  ==============================================  ===========

13.2 Placement
--------------

The west half carries the program direction and the east half the read
direction, each flowing north to south or back. The regions are listed
below.

====================  =====================================================================
Region                Contents
====================  =====================================================================
north, west half      ``pg_in`` pins, input buffer, program PB0 to PB3 as a 2 by 2 cluster,
                      staging bank in and below the cluster's channel
south, west half      program lanes in ascending order under their ``nd_out`` pins, output
                      buffer along the edge, forward map store at the middle of the lane row
south, east half      ``nd_in`` pins, input buffer, inverse map store at the middle of the
                      band, delay registers and lanes
north, east half      staging bank above the read cluster, read PB0 to PB3 as a 2 by 2
                      cluster, ``pg_out`` buffer along the edge
west edge, middle     ``clk`` and ``reg_clk`` entry, register port and handshake
east edge             scan ports
====================  =====================================================================

The macro pins lie on one long side, on M4. In each cluster the even macros
form the left column, mirrored (MY) so that their pins face a central vertical
channel, and the odd macros form the right column in R0, with slot 0 as the
upper row. The channel starts at 20 um, and global routing decides its final
width. A cluster then takes 2 x 33.25 + 20 = 86.5 um by 2 x 46.8 = 93.6 um of
its 135.7 um by 169.6 um half. Signal routes may cross the macros on M5 to M7,
above their M1 to M4 obstructions.

Each half edge on the north and south carries 531 pins of one stream. Spread
over 135.7 um they lie about 0.26 um apart, more than five M5 tracks (0.048 um
pitch), so the edges are not pin-limited. On the signed-off layout the pins of
a bus stand 0.240 um apart, exactly five tracks (Escallonia-GLT Pin Order,
generated from the final DEF). The pin order is also given in the
Escallonia-GLT Interface Specification, section 3.

13.3 Clock and power grid
-------------------------

The clock enters at the middle of the west edge and reaches the centre of the
core on a trunk on M6 and M7. SRAM clock pins hang on the register tree. The
grid uses M1 and M2 follow-pin rails, M5 vertical and M6 horizontal straps, M5
straps over each SRAM's M4 rails and M7 straps that carry the supply pins.
Nothing is routed above M7. The straps are sized for the current of section
14.4.


14 Budgets
==========

14.1 Timing
-----------

Timing is closed at SS, 0.63 V and 100 C, with 27 ps of setup uncertainty,
5% derates on cells, nets and the unshared clock path, and 10% on the SRAMs,
which have only a typical view. The terms of the budgets are listed below.

====================================  ============================  ======================
Term                                  Arithmetic                    Value
====================================  ============================  ======================
flip-flop clock to output             110 ps x 1.05                 115.5 ps (estimate)
flip-flop setup                                                     30 ps (estimate)
SRAM clock to output                  218 ps x 1.1                  240 ps (typical model)
SRAM setup                            50 ps x 1.1                   55 ps (typical model)
unshared clock path derate            5% of about 150 ps            7.5 ps (estimate)
port clock derate                     5% of 350 ps insertion        17.5 ps
====================================  ============================  ======================

Each budget below is what remains of the period for logic and wire. The
column "as timed" includes the 5% data derate, and the last column is the
delay before derate, which a designer compares with library figures. Port
budgets count from the mean clock arrival at the registers, so a port path
bears the derate of the whole insertion delay.

=================================  ===========================================  ========  ============
Path                               Arithmetic (ps)                              As timed  Before derate
=================================  ===========================================  ========  ============
register to register               888.8 - 27 - 115.5 - 30 - 7.5                709 ps    675 ps
same, LVT flip-flops (90 ps)       888.8 - 27 - 94.5 - 30 - 7.5                 730 ps    695 ps
page buffer to staging             888.8 - 27 - 240 - 30 - 7.5                  584 ps    557 ps
register to SRAM input             888.8 - 27 - 115.5 - 55 - 7.5                684 ps    651 ps
page-side input                    888.8 - 450 - 27 - 30 - 17.5                 364 ps    347 ps
NAND-side input                    888.8 - 330 - 27 - 30 - 17.5                 484 ps    461 ps
page-side output                   888.8 - 450 - 27 - 115.5 - 17.5              279 ps    266 ps
NAND-side output                   888.8 - 330 - 27 - 115.5 - 17.5              399 ps    380 ps
register-port input                5000 - 2000 - 27 - 30 - 17.5                 2.93 ns   2.79 ns
=================================  ===========================================  ========  ============

The page-buffer path carries the slot select and up to 150 um of buffered
wire. An SRAM clock that arrives early shortens the register-to-SRAM budget by
as much. Outputs come straight from flip-flops placed at their pins, so the
output budgets hold wire only.

Hold is judged at FF with 5 ps of uncertainty in A0 and 10 ps in B0. An SRAM
input needs 50 ps of hold, 55 ps with the derate, against about 45 ps of
arrival (estimate), so each of the 2,258 SRAM input pins (8 x 264 + 2 x 73)
needs one or two added cells. An SRAM input loads 5 fF, and a hold cell
driving it reaches about 133 ps of transition at SS, over the limit. The cell
at each SRAM pin is therefore a BUFx2-class buffer, with any hold delay ahead
of it.

14.2 Latency and throughput
---------------------------

The requirements allow 5 cycles from the last of a cell's four page-buffer
reads to the NAND-side output register. The pipeline of section 5 takes 3
cycles for quarters 0 and 2 and 4 cycles for quarters 1 and 3, which leaves
one spare cycle. The spare cycle is kept for a fan-out stage, and spending it
needs a run record.

At full rate each direction moves one 512-bit beat per cycle, with no idle
cycle at chunk boundaries or map changes. The bench figures
``prog_lane_use_pct`` and ``read_lane_use_pct`` must reach 100, and
``prog_bits_per_cycle`` and ``read_bits_per_cycle`` at least 364.1, which is
51.2 GB/s x 8 / 1.125 GHz. A lane-use figure is 100 times the cells delivered
in the measured window over 128 times the window's cycles. The window runs
from the first to the last output beat of at least 16 back-to-back chunks with
a map change at every boundary, with both sources always valid and both sinks
always ready.

14.3 Area
---------

The cell estimate at 128 lanes, before placement, is given below.

===================================================  =========  =========
Unit                                                 Program    Read
===================================================  =========  =========
input and output buffers of 529-bit entries          3,200      4,000
page-buffer data, address and read-select paths      700        2,800
staging bank with its selects                        5,400      2,100
lanes, 128 of about 75 cells, with result registers  10,000     10,000
map shadow, active copies, valid bits, fetch         900        900
delay registers (3 clock-gated stages of 529 bits)              1,600
sequencer, counters and clock gates                  700        700
total                                                20,900     22,100
===================================================  =========  =========

With about 1,000 cells of register port the block has about 44,000 cells
before placement, about 12,700 of them flip-flops. The delay registers need no
enable multiplexers because they are clock-gated, which is why 1,587
flip-flops cost about 1,600 cells. Placement adds about 4,500 hold buffers at
the SRAM inputs (two for each input pin), which leaves about 3,500 for
repair within the expected 52,000 placed cells. Cell area is about
8,000 um2. The SRAM hold buffers take about 3.5% of cell area against the
limit of 8%, and SLVT cells may be at most 25% of the cells. Every figure in
this section is an estimate until the trial synthesis and first placement
report it.

The trial synthesis counted 48,676 cells, 13,765 of them flip-flops, against
the estimate of 44,000 and 12,700, and the netlist at RTL freeze 50,304
cells, 50,294 of them standard cells. The A0 layout of releases 1.0 to 1.5
held 74,155 placed cells without taps, fillers, decaps and SRAMs (run
"third full sign-off" of the run records), against the 52,000 of the
estimate. The run "cell census" of the run records counts them by origin,
as listed below.

===================================  =========
Origin                               Cells
===================================  =========
flip-flops                           13,765
synthesized logic                    35,061
logic rebuilt by setup repair        349
clock gates                          26
clock-tree buffers                   721
port buffers                         2,217
scan_en tree and scan_out drivers    496
repair buffers                       18,023
hold buffers                         3,497
total                                74,155
===================================  =========

Of the 36,503 synthesized logic cells the router removed 1,442. Of the
repair buffers, 9,720 lie on nets with a median of two to four sinks and a
median span of 37 to 78 um, mostly between the page-buffer pins and the rows
that feed or take them. These are the SRAM write data, addresses and enables
(6,398) and the data into the staging banks and the skid buffers (3,322),
and they come from distance in the floorplan and not from the logic. The
other 8,303 lie on the skid-buffer enables and selects (1,935), the lane
inputs and map copies (3,157), the shadow (453) and the scan_en tree
(1,240), whose loads the logic sets, and on smaller nets (1,518).

The 3,497 hold buffers took 2.61% of cell area (run "third full sign-off").
Of these, 2,767 lie before the entries of the input buffers, because the
page-side and NAND-side inputs have a minimum input delay of 0 ps, and 564 on
scan paths. The SRAM inputs took 162, since the repair buffers along their
long nets already add the delay that the estimate above gave to hold
buffers. Every function stays, and no cell was added to reach a size. A
floorplan that places the staging banks and buffer rows beside the
page-buffer channels, or a register stage beside the macro pins, would
recover most of the distance share (estimate). That is later work, and A0
keeps its floorplan. The B0 layout of release 1.0 added 25 hold buffers and
12 repair buffers, 74,192 cells in all (run "cell census"). A0's layout
holds 75,553 placed cells, 3,998 of them hold buffers at 3.03% of cell area
(run "reset mend sign-off" and the own checks on the same layout), and its
B0 resizes three cells.

14.4 Power and grid
-------------------

The supply budget takes 3 mW for each page-buffer macro and 1 mW for each
map store, as the requirements assume. It is given below.

================================  ====================================  ==========
Consumer                          Arithmetic                            Power
================================  ====================================  ==========
page buffers                      8 x 2.69 pJ x 1.125 GHz               24.2 mW
map stores                        2 x 1 mW                              2 mW
standard cells                    estimate, of which the flip-flop      30 mW
                                  clock pins take about 11 mW
total                                                                   56 mW
================================  ====================================  ==========

The page buffers' Liberty charges 2.69 pJ per cycle on the clock pin, which
already gives about 3 mW each at full rate, so sign-off adds power only for
the map stores. Their clocks are gated to their accesses, and 1 mW is added to
each. The grid is sized for about 60 mW, which is 60 / 0.7 = 86 mA, with at
most 3% of 0.7 V, 21 mV, of static drop on each rail. A grid drawn for the
26 mW of the macros alone would show about 3% x 56 / 26 = 6.5%. The page-buffer
figure rests on the typical-only model and the cell figure on the estimate of
section 14.3, so the total is an estimate until the workload run gives the
activity.

14.5 Clock tree
---------------

The insertion delay must not exceed 350 ps at the slow corner. The farthest
sinks lie about 271.4 + 84.8 = 356 um from the clock pin at the middle of the
west edge. With RVT buffers and clock gates the path takes about 393 ps, or
413 ps with the late derate (estimates), which is over the limit. LVT cells
are about 22% faster and give 307 to 322 ps, so every clock buffer and clock
gate is LVT and a path has at most eight stages. Because B0 freezes the tree
and holds every net to 80 ps of transition, the A0 tree is built to at most
80 ps at the slow corner.

14.6 B0 headroom
----------------

B0 is a script on the routed A0 database. It applies the B0 hold uncertainty
and transition limit (sections 14.1 and 14.5), with the clock tree, macros,
flip-flops and pins frozen and no flip-flop added. It may add, resize
or move at most 3% of instances, 0.03 x 52,000 = 1,560 at the planned
cell count, and setup WNS at SS must stay non-negative. The SRAM input pins of section 14.1 alone exceed
that count, so A0 cannot leave its hold fixes at the A0 uncertainty. The A0
repair is therefore run to the B0 hold uncertainty and transition limit,
while A0 is signed off at its own limits. Placement density keeps
whitespace beside the SRAM input pins for any later buffer. The first routed
A0 reports the endpoints within 5 ps of hold and the nets between 80 and
100 ps, and that count must stay well below 1,560.

The bound is taken from the signed-off A0 layout (run "reset mend
sign-off" of the run records), which holds 75,553 standard cells and ten
SRAMs, besides its taps and 116,699 fillers and decaps. The limit does
not say whether taps, fillers and decaps are instances, so the stricter
reading is taken. They do not count towards the instances that the 3% is
taken of, and the ECO's own count of changes does include the fillers and
decaps that it takes out and puts in. With or without the SRAMs the bound is
0.03 x 75,553 = 2,266 cells. Sign-off judges it as a goal of the B0
configuration, on the sum of the cells that its frozen check finds added,
resized, moved and removed. A cell that is both resized and moved counts
twice there. The frozen check does not count fillers, so the ECO script
checks the count with fillers against the same bound and stops when it is
exceeded.

On the A0 layout of releases 1.0 to 1.5 the first B0 ECO added 11 buffers,
resized one and moved one (run "B0 record and sign-off" of the run
records), and the ECO with margins derived from sign-off's extraction added
37 cells, resized 27 and moved 19, 83 for the goal against the 2,224 that
layout allowed (run "B0 margins"). On A0's layout the same ECO resizes
three cells to LVT in place and adds, moves and removes none, 3 against
2,266 (run "reset mend layouts").


15 C0 revision
==============

C0 is the next full-layer stepping. It is a new layout of A0's RTL in the
A0 outline, with the same pins in the same order, so that it drops into the
chip in the place of A0. It is laid out from the base netlist, the netlist
at RTL freeze, whose core start lacks the reset term of section 11.2, and
an ECO stage on the routed database adds the term (section 15.6). It is
signed off at the B0 rules of sections 14.1 and 14.5, which belong to
every stepping after A0. Its aim is to recover the repair buffers that A0
spends on distance in its floorplan.

The targets of C0 are taken against A0 of release 1.0 and are listed below.

==========================================  ==================================  ===========
Target                                      Limit                               A0
==========================================  ==================================  ===========
sign-off                                    pass at the B0 rules                pass at A0
placed cells                                at most 70,000                      74,155
power on the workload at TT                 below A0                            27.54 mW
hold buffers, share of cell area            at most 8%                          2.61%
wire length                                 recorded                            593,644 um
ports, pins, pin order and outline          those of A0                         (frozen)
==========================================  ==================================  ===========

15.1 Causes of the A0 repair buffers
------------------------------------

The cell census of the signed-off A0 (run "cell census") groups the 18,023
repair buffers by the nets that they drive. Each buffer was traced to the
step that inserted it by comparing the instance names of the placed, clock
tree and final databases of A0 (run "C0 causes"). No buffer was inserted
for wire length (repair takes no length limit) and none at detailed
routing. The steps are listed below, in cells of the final layout.

===============================  ===========  ============  ===========  ========
Group                            Placer's     Repair after  Clock-tree   Total
                                 own repair   placement     and route
===============================  ===========  ============  ===========  ========
SRAM input pins                  4,445        584           1,369        6,398
skid-buffer data                 1,043        123           863          2,029
into the staging banks           714          35            544          1,293
staging to lanes                 1,756        8             223          1,987
active-map copies to lanes       1,146        0             24           1,170
shadow to active copies          245          12            196          453
scan_en tree                     8            315           917          1,240
===============================  ===========  ============  ===========  ========

Three causes lie in settings of the flow, and C0 changes each of them.

* The timing-driven global placement repairs the netlist twice while the
  cells are still spread roughly (at overflows of 0.3 and 0.18) and keeps
  the buffers, 14,471 in A0. Those buffers follow the rough positions and
  not the final ones, and the three distance groups took 6,202 of them. C0
  lets the placer time its repairs but keep none of them, and design repair
  then buffers the placed netlist.
* The wire estimate takes 32.3 ohm/um for every signal wire. The distance
  groups were routed on M2 to M7 at 22.8 to 24.2 ohm/um, and their
  capacitance matched the estimate (0.170 to 0.173 fF/um). C0 estimates
  signal wires on the mean of M3 to M6, about 22 ohm/um.
* Repair builds buffer trees of inverters, two cells where one buffer
  serves, and may not size the scan flip-flops, whose single-drive QN
  output then takes a buffer. The signed-off A0 holds 9,095 repair
  inverters. C0 repairs with buffers alone and lets repair size the scan
  flip-flops (SDFHx1 to SDFHx4, the same function).

15.2 Floorplan
--------------

The outline, rows, tracks and pins are those of A0. The C0 floorplan starts
from the A0 floorplan database, which holds the A0 synthesized netlist
(``build/glt/1_synth.v``) as read, takes out the taps, keep-outs and grid,
and places the macros anew. In each cluster the two macros that share write data and read
selects, PB0 with PB2 and PB1 with PB3, face each other across the 20 um
channel in one row, so that a shared net crosses only the channel. The pair
PB0 and PB2 (slot 0 and slot 1 of the even word) takes the upper row, and
the rows, columns and map stores keep the A0 positions. Compared with A0,
PB1 and PB2 of each cluster exchange their places and orientations. The
register port stays between the two map stores, whose 200 nets outweigh its
76 pin nets. The regions are listed below.

====================  =====================================================================
Region                Contents
====================  =====================================================================
north, west half      ``pg_in`` pins and input buffer, PB0 (MY) and PB2 (R0) of the program
                      direction in the upper row, PB1 (MY) and PB3 (R0) below, write path
                      at the channel's north mouth
middle, west half     program staging bank at the channel's south mouth
south, west half      program lanes under their ``nd_out`` pins, output buffer along the
                      edge, forward map store
south, east half      ``nd_in`` pins, input buffer, delay registers, inverse map store, lanes
middle, east half     read staging bank at the channel's south mouth
north, east half      read PB0 (MY) and PB2 (R0) in the upper row, PB1 (MY) and PB3 (R0)
                      below, ``pg_out`` buffer along the edge
west edge, middle     ``clk`` and ``reg_clk`` entry; register port between the map stores
east edge             scan ports
====================  =====================================================================

The sketch below shows the macros and channels, north up, to scale in x
only.

.. code-block:: text

      pg_in pins                              pg_out pins
   +-----------------------------------+-----------------------------------+
   |           input buffer            |           pg_out buffer           |
   |   +-------+  ch  +-------+        |   +-------+  ch  +-------+        |
   |   |PB0 MY |<-20->|PB2 R0 |        |   |PB0 MY |<-20->|PB2 R0 |        |
   |   +-------+      +-------+        |   +-------+      +-------+        |
   |   |PB1 MY |<---->|PB3 R0 |        |   |PB1 MY |<---->|PB3 R0 |        |
   |   +-------+      +-------+        |   +-------+      +-------+        |
   |        program staging            |          read staging             |
   |   lanes   [fwd store]   regport   [inv store]   lanes, delay regs     |
   |           output buffer           |        input buffer               |
   +-----------------------------------+-----------------------------------+
      nd_out pins                             nd_in pins

The page-buffer macros of each direction lie between x = 27.594 and
114.088 um (program) and 162.378 and 248.872 um (read), in rows from
y = 62.640 to 109.440 um and 110.160 to 156.960 um, as in A0.

15.3 Estimate
-------------

Before the first C0 run each group was estimated net by net on the macros'
C0 pin positions and the A0 ports (run "C0 causes"). The 1,225 A0 trees
that drive page-buffer pins were moved to their C0 pins, with the
standard-cell end of each net at the nearer channel mouth, and their buffer
counts were taken from the A0 trees of the same span (0.02 buffers under
10 um of span, 3.85 at 70 to 80 um). Nets that touch no macro keep their A0
count, except the read-data trees after the first gate behind the SRAMs,
whose driver moves to the mouth. The estimate keeps the A0 flow settings, so
it gives the floorplan's share alone. It is listed below.

===============================  ======  ===========  ===================================
Group                            A0      C0 estimate  Assumption
===============================  ======  ===========  ===================================
SRAM input pins                  6,398   3,434        pin trees by span, median span
                                                      73.3 to 33.5 um
skid-buffer data                 2,029   1,839        trees after the read-data gate
into the staging banks           1,293   1,245        trees after the read-data gate
staging to lanes                 1,987   1,987        logic, not moved
active-map copies to lanes       1,170   1,170        logic, not moved
shadow to active copies          453     453          logic, not moved
scan_en tree                     1,240   1,240        logic, not moved
other groups                     3,453   3,453        not moved
repair buffers                   18,023  14,821
placed cells                     74,155  70,950       about; hold buffers as in A0
===============================  ======  ===========  ===================================

The floorplan alone thus takes the block to about 70,950 cells, just over
the target. In a trial of A0 with the placer keeping none of its repairs,
the clock-tree stage held 3,137 fewer repair buffers than A0 did there,
which together gives about 67,800 (estimate, not routed). The B0 rules are
left out of both figures. The census runs on every placed and clock-tree
database of C0, so that each attempt is judged against this estimate before
it is routed.

15.4 Flow settings
------------------

C0 runs the stage scripts of A0 with a settings file of its own
(``flow/settings_c0.tcl``). Its settings and their reasons are listed below.

================================  =====================  ===================================================
Setting                           A0                     C0
================================  =====================  ===================================================
constraints                       A0 rules               B0 rules (10 ps hold uncertainty, 80 ps transition)
design repair slew margin         none                   5.0 % (76.0 ps), measured on C0 (run "C0 attempts")
placer's own repairs              kept                   timed, none kept
synthesis buffers                 dropped by the placer  taken out ahead of design repair
signal wire estimate              32.3 ohm/um            mean of M3 to M6, about 22 ohm/um
repair cells                      buffers and inverters  buffers alone
scan flip-flop sizes              SDFHx1 as swapped      SDFHx1 to SDFHx3
SRAM pin strips                   6 um at 30 %           none
power weighting of placement      none                   registers lined up for their clock
clock tree leaves                 24 sinks within 40 um  32 sinks within 50 um
SRAM clock lead at FF             none                   about 25 ps, through a buffer of the gate's own
                                                         where no tree net within 80 um serves
scan chain order                  by location, placed    by clock leaf, on the built tree
input ports that miss hold        hold repair            one kit hold cell each, then hold repair
setup repair at the tree          buffers and sizing     no rebuffering
hold repair margin                5 ps, 5 ps             5 ps at the tree, 10 ps on the global routes
hold ends that meet the margin    padded                 left as they are
port hold in the layout SDC       as signed off          3 ps harder
================================  =====================  ===================================================

The slew margin comes from the router's timing of a C0 layout set against
sign-off's (``make margins``). On the layout of trial 10 (run "C0
attempts", section 9) sign-off read up to 3.3 % more slew than the router
on pins from 60 ps up, so a pin at a target of 76.0 ps reads at most
78.5 ps and keeps 1.5 ps of the 80 ps limit. The first C0 layout had read
up to 7.9 % more and was repaired 9.0 % under the limit. Between registers
sign-off read hold
up to 3.45 ps worse, and detailed routing took up to 4.5 ps of hold slack
from the global routes on the trial layouts, so hold is mended to 10 ps
past the uncertainty on the global routes, and ends that meet that are not
padded further. Port paths were read up to 6.2 ps worse, since sign-off
takes its own register of mean clock arrival as the ports' reference, and
the layout constraints time their hold 3 ps harder.

The scan chains, the input ports and the setup repair at the tree follow
from the causes that the first C0 layouts left (run "C0 attempts",
section 7). A shift link between two flip-flops of one clock leaf shares
the whole clock path, so its early and late derates cancel and it needs no
hold buffer; the chains, each with its flip-flops, length and last
flip-flop kept, are therefore walked leaf by leaf once the tree is built.
The registers behind the input ports are clocked after the mean arrival
from which the ports' 0 ps minimum delay counts, so on the first C0
layout each input bit took two or three hold buffers of about 12 ps at FF;
one of the kit's hold cells (HB1xp67 to HB4xp67) gives that delay in one
cell. Each port
whose fan-out misses hold after the tree takes the smallest hold cell that
meets 15 ps past the uncertainty, ahead of its port buffer, while its setup
slack stays above 150 ps (``flow/port_hold.tcl``). Setup repair at the tree
may size cells and swap their threshold flavour but does not rebuffer, and
the global routes buffer what is left. Clock leaves of 32 sinks, the power
weighting of placement and SDFHx2 and SDFHx3 as the largest flip-flops
lower the power of the clock and of the flip-flops' clock pins.

The SRAM clock lead follows from the hold check at an SRAM input at FF. The
SRAM needs 50 ps of hold, 55 ps with the 10% derate of its typical view,
and the B0 uncertainty adds 10 ps, so the data must arrive 65 ps after a
balanced SRAM clock. A short net into a write pin arrives after 50 to
57 ps, which leaves 8 to 15 ps to pay, and the hold margin of the flow adds
5 ps. A lead of 25 ps covers that with a few ps in hand. It is paid from the
SRAM input setup slack (+115 ps at SS on A0) and taken from the SRAM output
hold slack (+165 ps) and the setup slack of the clock-gate enables
(+152 ps), each of which keeps most of its margin. After the tree is built,
``flow/clock_lead.tcl`` moves each SRAM clock gate's clock input to a tree
net within 80 um that arrives about 25 ps earlier at FF, tries up to six
such nets and keeps the one whose SRAM clock pins lead nearest 25 ps, with a
shortfall counting double, no load of the net over 55 ps of clock slew and
no lead under 15 ps. A gate without such a net takes a clock buffer of its
own (BUFx12f) beside a tree buffer within 160 um, so that the long wire to
the gate stays off the tree net, which may not rise above the worst clock
slew of the built tree; a later gate may share that buffer. A gate that
finds neither keeps its place in the tree, and hold repair pads its SRAM
inputs, which the census counts. On trial 10, whose gates had no buffered
lead, the two program page-buffer gates found no net and took 21 hold
buffers at their SRAM inputs.

15.5 Results
------------

C0 is signed off at the B0 rules, with every check passed (run "core start
ECO sign-off"). Its layout before the ECO stage of section 15.6 is byte for
byte that of releases 1.1 to 1.5. Its figures are given below against the
targets, with those of A0 from run "reset mend sign-off" beside them. The
power target is taken against the 27.54 mW of release 1.0's A0.

==========================================  ==================  ==================  ==================
Target                                      Limit               A0                  C0
==========================================  ==================  ==================  ==================
sign-off                                    SIGNOFF PASS        PASS (A0 rules)     PASS, 29 passed
placed cells                                at most 70,000      75,553              68,390
power on the workload at TT                 below 27.54 mW      27.76 mW            27.41 mW
                                            (release 1.0's A0)
hold buffers, share of cell area            at most 8%          3.03%               1.08%
wire length                                 recorded            603,005 um          553,843 um
setup slack at SS, func                     at least 0          +30.7 ps            +12.3 ps
hold slack at FF                            at least 0          +9.4 ps (5 ps)      +6.1 ps (10 ps)
worst slew at SS                            at most 80 ps       79.0 ps (100 ps)    77.1 ps
ports, pins, pin order, outline             those of A0         (frozen)            identical
==========================================  ==================  ==================  ==================

The floorplan and the flow causes of section 15.1 took the repair buffers
from 18,023 to about 15,400 in the first C0 layouts. Those left the B0
rules' hold buffers (4,615, at the 0 ps inputs and on scan paths) and the
setup buffers of the tree's repair (about 5,000), and missed both targets
(73,843 placed cells, 28.23 mW). The scan order by clock leaf, the hold
cells behind the input ports, hold repair without padding and the tree's
setup repair without rebuffering (section 15.4) took the hold buffers to
1,528 and the repair buffers to 12,754, and the clock leaves, the power
weighting of placement and the bar on SDFHx4 took the power under A0's
(27.48 mW on trial 10). The third series led the two SRAM clock gates that
trial 10 had left balanced through clock buffers of their own, which took
the hold buffers at the SRAM pins from 21 to 0, and repaired slew 5.0 %
under the limit; the C0 layout of release 1.1 then held 818 cells more than
trial 10 and took 0.07 mW less, with 4.7 ps more setup slack. The three
series are recorded in run "C0 attempts".


15.6 Base netlist and core start ECO
------------------------------------

C0 and D0 are laid out from the base netlist, which synthesis makes of
A0's RTL with ``eco/glt_base_rtl.patch`` applied to a copy. It is the
netlist at RTL freeze, 50,304 cells, whose ``core_start`` is the AND3 of
the synchronized request and the complements of ``busy_q`` and ``ack_q``,
without the reset term of section 11.2. The stages from the floorplan to
detailed routing run on it as sections 15.2 to 15.4 and 16.2 set out. An
ECO stage on the routed database (``flow/eco_mend.tcl``) then gives it the
core start of the RTL, as listed below.

* The AND3 is found from the three registers, through the buffers that
  repair added and the inverter of the request, and the stage stops unless
  exactly one is found. On a database that already holds the reset term it
  finds none and stops.
* An AND4 of the same drive and threshold flavour takes the AND3's name,
  place and nets. Its fourth input takes a copy of the core reset's
  complement, the QN of the reset synchronizer's last stage, which repair
  has split into a tree of buffered copies. Of the six copies with the
  least arrival at their driver plus 1 ps for each um from the cell, the
  one that leaves the most setup slack at that input on estimated wires is
  taken.
* Every other cell is locked, so legalization moves only the AND4. The
  fillers and decaps clear of it are put back, and the gaps take plain
  fillers.
* The five nets on the AND4's pins lose their wires and are routed again,
  and every other wire stays as routed.

The finish stage then runs on the ECO's database. Sign-off's equivalence
check holds the final netlist equal to the A0 synthesized netlist, which
synthesis makes of the RTL. Run by hand, the equivalence script of ``make
equivalence`` proves C0's final netlist equal to the RTL and finds the
netlist of C0's base layout, before the ECO, unequal to it (run "core start
ECO layouts"). In C0 the AND4 stands 0.43 um from the AND3's place and in
D0 in it, and in both its fourth input takes the synchronizer's QN net
itself, 42.5 um and 49.8 um away, with 292.9 and 255.6 ps of setup slack
at that input by the estimate.


16 D0 and D1 revisions
======================

No stepping up to C0 holds spare cells, so a functional change after
tapeout would cost a full mask set. D0 is the next full-layer stepping. It
is C0 with spare cells in its base layers, in C0's outline, pins, floorplan
and flow, signed off at the B0 rules. D1 is its first metal-only revision.
It carries one functional change, stop on error (section 10.1), built from
D0's spare cells, and only the masks of M1 to M4 and their vias change.

16.1 Targets
------------

The targets of D0 are taken against C0 of release 1.1 (run "C0 sign-off",
fifth run) and are listed below.

==========================================  ======================================  ==================
Target                                      Limit                                   C0
==========================================  ======================================  ==================
sign-off                                    pass at the B0 rules                    PASS, 29 passed
placed cells, spares included               at most 70,000                          68,390
power on the workload at TT                 within 1% of C0, at most 27.68 mW       27.41 mW
ports, pins, pin order and outline          those of A0                             identical
equivalence                                 against the A0 synthesized netlist      pass
==========================================  ======================================  ==================

D1 is signed off at the same rules, with the items below in place of D0's
frozen items and equivalence.

==========================================  ===============================================================
Item                                        D1
==========================================  ===============================================================
cells added, removed, moved or resized      none
frozen against the D0 final DEF             base layers, clock tree, ports, pins, pin order and outline, and
                                            the layers V4, M5, V5, M6, V6 and M7
equivalence                                 against the netlist synthesized from the patched RTL, and the
                                            RTL check against the patched design
nets that the ECO made or tapped            slew and setup at SS within the B0 rules
==========================================  ===============================================================

D1's ECO is run on the routed D0 database and signed off before D0 is
released, so that a spare plan that cannot carry the change is found while
D0's base layers can still change.

16.2 D0 layout
--------------

D0 is built from C0's base netlist (``build/glt_base/1_synth.v``) with the
floorplan, flow settings, SRAM clock lead and core start ECO of C0
(section 15). The spare cells are placed and fixed after the macros and
before global placement, so the design is placed around them. Equivalence
is checked against the A0 synthesized netlist, in which the spares drive
only scan inputs. The ports, pins, pin order and outline are frozen against
the A0 final DEF, as for C0.

16.3 Spare cells
----------------

The spares stand in islands on a grid over the standard-cell area, so that
every row lies within 25 um of an island (half the diagonal of a 35 um
square is 24.7 um). The core is cut into 8 by 5 tiles of 33.70 um, the
35 um pitch fitted to the core, and an island stands at each tile centre.
Twelve centres that fall on the SRAMs move to the nearest free rows, and
four pairs on either side of a channel merge, which leaves 36 islands. A
denser cluster stands beside the CONTROL and STATUS registers, where a late
change most often lands. Every spare is LVT, and its cells are listed
below.

==================  ==========  ========================
Cell                Per island  Register-port cluster
==================  ==========  ========================
SDFHx1              2
SDFHx2                          2
INVx1               2
INVx2                           6
NAND2x1             2
NAND2x2                         8
NOR2x1              2
NOR2x2                          4
AOI22x1             1           4
OAI22x1             1           4
XOR2x1              1
XOR2x2                          2
BUFx2               1
BUFx4                           2
TIEHIx1             1           own tie cells
TIELOx1             1           own tie cells
total               14          34
==================  ==========  ========================

The cluster holds x2 cells where the kit has them. AOI22x1 and OAI22x1 are
the kit's strongest AOI22 and OAI22, so the cluster holds four of each in
place of two at x2. It holds six inverters, one more than the change of
section 16.5 takes. The 36 islands and the cluster add 538 cells, 74 of
them flip-flops, and D0 holds 68,608 placed cells against the target of
70,000 (run "core start ECO sign-off").

The spares follow the rules below.

* Every input is tied low through the island's or the cluster's TIELOx1,
  and every output is open.
* The spare flip-flops are placed as DFFHQNx1 and swapped to SDFHx1 with
  every other flip-flop (section 12). Each is a sink of the core clock tree
  with D tied low, balanced by clock-tree synthesis, and is stitched into
  the nearest scan chain. It thus stays testable, and D1 leaves the clock
  tree and the chains alone.
* Every spare is named ``spare_*`` and is kept out of repair, resizing and
  the census's repair groups.
* The control and status nets of the register port are held to at most
  60 ps of slew at SS in D0, so that a tap of one pin and about 10 um of
  wire keeps them under the 80 ps of the B0 rules. A pin on a net with an
  x1 driver adds about 30 ps, so every x1 driver of a net that D1 taps is
  an x2 cell in D0.

16.4 D1 ECO
-----------

The frozen RTL and testbench stay as they are. D1's RTL and testbench
changes are patches in ``eco/`` that make applies to copies in D1's build
folder, and the patched RTL is synthesized as the reference of D1's
equivalence check. A script on the routed D0 database maps the logic that
the patched netlist adds to A0's onto the nearest spares of each kind,
counted from the CONTROL and STATUS registers. It cuts the tie connections
of the pins that it uses and routes only the new and tapped nets, on M2 to
M4, while every other wire is held. No cell is added, removed, moved or
resized. The masks are therefore changed as listed below, and the changed
masks are named in the hand-off.

====================================  ===========
Layers                                D1 masks
====================================  ===========
base layers                           unchanged
M1, V1, M2, V2, M3, V3, M4            changed
V4, M5, V5, M6, V6, M7                unchanged
====================================  ===========

16.5 Gates of the change
------------------------

The change takes 18 gates and one flip-flop, listed below as they are
mapped onto spares. Every flip-flop of the block is a scan flip-flop with a
QN output only, so the taps of STATUS and of WDATA bit 2 are complements.
Each STATUS register is driven by an inverter, whose input is the
complement of the bit's next value, and that net stands for the event: the
next value is set on the edge of an event and differs from "bit set or
event" only in reset, when the enable's old data input is 0 as well. The
program direction is shown, and the read direction has the same five gates
on STATUS bits 2 and 3 and the data input of READ_EN.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Function
     - Gate
     - Inputs and output
   * - program stop
     - NAND2
     - QN of STATUS bits 0 and 1, giving a set error bit
   * -
     - NAND2
     - the complements of the next values of STATUS bits 0 and 1, giving
       an error bit set on this edge
   * -
     - NOR2
     - the two NAND2 outputs, giving no error bit now or next
   * -
     - OAI22
     - (QN of STOP_ON_ERR, the NOR2 output) and (the old data input of
       PROG_EN, low), giving the complement of PROG_EN's new data input
   * -
     - INV
     - the OAI22 output, giving PROG_EN's new data input
   * - read stop
     - 5 gates
     - as for the program stop
   * - STOP_ON_ERR
     - NAND2
     - the CONTROL write select and the complement of the core reset,
       low for a write out of reset
   * -
     - OAI22
     - (the NAND2 output, QN of WDATA bit 2) and (QN of STOP_ON_ERR, the
       CONTROL write select), giving the next state into the spare
       flip-flop
   * - read data bit 2
     - INV
     - the map-store acknowledge, giving no acknowledge
   * -
     - NAND2
     - ``core_start`` and the INV output
   * -
     - INV
     - QN of STOP_ON_ERR, giving STOP_ON_ERR
   * -
     - NAND2
     - the CONTROL address decode and STOP_ON_ERR
   * -
     - INV
     - the old data input of the response's bit 2
   * -
     - OAI22
     - (the two NAND2 outputs) and (the INV output, low), giving the new
       data input of the response's bit 2

The CONTROL write select is the existing net that loads CONTROL on a write
or clears it in reset. The OAI22 of STOP_ON_ERR therefore gives 0 in reset,
WDATA bit 2 on a CONTROL write, and the held value otherwise. Each enable
takes its old data input AND NOT (STOP_ON_ERR AND (an error bit OR an
event)), and the response's bit 2 takes its old data input OR
(``core_start`` AND NOT map-store acknowledge AND CONTROL address AND
STOP_ON_ERR). The map-store acknowledge is taken at the inverter beside the
response register, since the AND2 that joins the two acknowledges is routed
on M5 in D0, and ``core_start`` at the output of the AND4 that D0's core
start ECO makes (section 15.6). The gates use seven NAND2, two NOR2, four
OAI22 and five INV, which the register-port cluster alone holds, and every
net lies within the cluster and the register port between the map stores
(run "core start ECO layouts").


17 E0 revision
==============

E0 is the 1.25 GHz grade of the block, for the faster bin of the
controller, which runs the core spine at 800 ps in place of the 888.8 ps of
A0 to D1. Its function is D1's, A0 with stop on error (section 10.1), held
in the RTL and not in spare cells. It drops into the chip in the place of
A0, with A0's outline, pins and pin order, and it is laid out afresh from
D0's floorplan, SRAM places and spare plan. Every other timing rule stays,
the port budgets in ps included, so every ``clk`` path has 88.8 ps less
than in D1.

The RTL of E0 is A0's with D1's patch and then E0's own applied to copies in
E0's build folder, as for D1 (section 16.4). E0's patch changes the
valid/ready buffers (section 17.2) and the counters (section 17.3). The
reasons for it come from run "E0 trial 1", in which D1's patched RTL was
synthesized and placed at 800 ps on D0's floorplan and timed at SS at the
clock tree with estimated wires. The classes that the patch addresses are
listed below from that run, which held 69,454 cells at the tree.

===========================  ========  ===================================================
Class                        Setup     Worst path
===========================  ========  ===================================================
all paths                    -14.3 ps  ``pg_out_tready`` into entry 1 of ``u_read.u_output``
``pg_out_tready``            -14.3 ps  as above
``pg_in_tvalid``             +0.5 ps
``nd_out_ready``             +18.6 ps
counters                     +18.3 ps  ``read_frame_errors[0]`` to ``[31]``
SRAM inputs                  +34.2 ps
===========================  ========  ===================================================

17.1 Clock and targets
----------------------

The core clock runs at 800 ps (1.25 GHz). ``reg_clk`` stays at 5 ns, and in
shift mode both clocks run at 10 ns (section 12). E0 is signed off at the B0
rules, 10 ps of hold uncertainty and 80 ps of data transition, with the
setup uncertainty and derates of section 14.1. The parent keeps 450 ps
outside the block on the page side and 330 ps on the NAND side, and 40% of
5 ns on the register port. The budgets of section 14.1 therefore become
those below.

=================================  ===========================================  ========  ============
Path                               Arithmetic (ps)                              As timed  Before derate
=================================  ===========================================  ========  ============
register to register               800 - 27 - 115.5 - 30 - 7.5                  620.0 ps  590 ps
same, LVT flip-flops (90 ps)       800 - 27 - 94.5 - 30 - 7.5                   641.0 ps  610 ps
page buffer to staging             800 - 27 - 240 - 30 - 7.5                    495.5 ps  472 ps
register to SRAM input             800 - 27 - 115.5 - 55 - 7.5                  595.0 ps  567 ps
page-side input                    800 - 450 - 27 - 30 - 17.5                   275.5 ps  262 ps
NAND-side input                    800 - 330 - 27 - 30 - 17.5                   395.5 ps  377 ps
page-side output                   800 - 450 - 27 - 115.5 - 17.5                190.0 ps  181 ps
NAND-side output                   800 - 330 - 27 - 115.5 - 17.5                310.0 ps  295 ps
register-port input                5000 - 2000 - 27 - 30 - 17.5                 2.93 ns   2.79 ns
=================================  ===========================================  ========  ============

Sign-off holds the port registers within 5% of the period of the mean clock
arrival, which is 40.0 ps at 800 ps. The minimum reset length of section
11.4 stays 20 ns, which is 25 ``clk`` cycles at 800 ps. The core's own need
falls to about 14.0 ns, 12.4 ns in reset with one ``clk`` cycle lost at each
end. The throughput bound of section 14.2 stays at 364.1 bits per cycle,
although 327.7 would give 51.2 GB/s at 1.25 GHz.

The targets of E0 are taken against D0 of release 1.2 (run "D0 sign-off")
and are listed below.

==========================================  ======================================  ==========================
Target                                      Limit                                   D0
==========================================  ======================================  ==========================
sign-off                                    pass at the B0 rules, ``clk`` at        PASS, 29 passed, at
                                            800 ps                                  888.8 ps
placed cells, spares included               at most 75,000                          68,608
power on the workload at TT                 at most 33.0 mW                         27.55 mW
static IR drop, each rail                   at most 3%                              0.70 %
clock insertion delay at SS                 at most 350 ps                          290.0 ps
clock transition                            at most 80 ps                           66.9 ps
SLVT cells, share of cells                  at most 25%                             2.27 %
hold buffers, share of cell area            at most 8%                              1.00 %
last read to NAND-side output register      at most 5 cycles                        3 or 4 cycles
throughput, each direction                  100% lane use and at least 364.1        512 bits per cycle
                                            bits per cycle
scan chains                                 shift at 100 MHz                        33 chains
spare cells                                 D0's islands and cluster                538 cells
largest distance to a spare group           at most 25 um                           23.98 um
spare flip-flops                            each on the chain of its nearest        74 of 74
                                            chain flip-flop
register-port control and status nets       at most 60 ps of slew at SS             50.0 ps
ports, pins, pin order and outline          those of the A0 final DEF               identical
==========================================  ======================================  ==========================

The power goal is D0's 27.55 mW scaled to 1.25 GHz, 30.61 mW, with 8% for
faster cells and their leakage. That leaves about 2.4 mW above the scaled
figure, and about 1,060 input flip-flops would take about 1.2 mW of it
(estimate), so E0 adds no input register.

17.2 Valid/ready buffers
------------------------

Each ``glt_skid`` of E0 holds a head register, which drives the output, and
a ring of DEPTH-1 entries behind it. The head loads on every edge on which
it is free, that is while ``out_ready`` is high or the head is empty. It
loads from the ring while the ring holds entries and from the input
otherwise. The ring's free entry, named by a write pointer, loads
``in_data`` on every edge while the ring is not full, so its enable comes
from flip-flops only. A beat that goes to the ring is thus in its entry
after the edge that takes it, and only the write pointer needs to know. The
occupancy count and the registered ``in_ready`` and ``out_valid`` are those
of D1's buffer. Within the buffer the handshake inputs reach the registers
listed below.

=================================  ==================================================================
Input                              Registers reached
=================================  ==================================================================
``in_valid``                       occupancy count, ``in_ready`` and ``out_valid``, the ring's write
                                   pointer and the head's last flag
``out_ready``                      the load of every head bit through one gate, the occupancy count,
                                   ``in_ready`` and ``out_valid``, the ring's read pointer and the
                                   head's last flag
``in_data``                        the ring's free entry, and the head through a 2:1 select steered
                                   by the occupancy count
=================================  ==================================================================

The pointers exist only where the ring has two entries, and only the output
buffers have a last flag in the head, so at ``pg_in_tvalid`` and
``nd_in_valid`` the valid input reaches four flip-flops of its buffer, the
two count bits, ``in_ready`` and ``out_valid``. The
fan-out of ``out_ready`` into the 529 head bits is left to timing repair,
which builds it as a buffer tree, and no clock gate is added. The last flag
of an output head reads 0 after reset and loads only a beat that the buffer
has taken. The other head bits load whatever the input offers while the
buffer is empty, so the output's data and user bits can change while its
valid is low, which the Escallonia-GLT Interface Specification, section 2,
allows.

The buffer is cycle for cycle the same as D1's at its ports. ``in_ready``
and ``out_valid`` are registered from the next occupancy as in D1, beats
leave in the order they were taken, and no cycle is added, since a beat
taken into an empty buffer is in the head after the edge that takes it, as
it was in entry 0. Every event, enable change and chunk start therefore
falls on the edge of D1, and the stop cases of section 10.1 hold unchanged.
The four instances are listed below.

==========================  =====  =====  =====  ==============================  ==============================
Instance                    Depth  Ring   Width  Input                           Output
==========================  =====  =====  =====  ==============================  ==============================
``u_prog.u_input_skid``     2      1      529    ``pg_in_*``                     program page-buffer write data
``u_prog.u_output_skid``    2      1      529    lane results                    ``nd_out_*``
``u_read.u_input``          2      1      530    ``nd_in_*``                     delay register 1, sequencer
``u_read.u_output``         3      2      529    read page-buffer data           ``pg_out_*``
==========================  =====  =====  =====  ==============================  ==============================

17.3 Counters
-------------

The four 32-bit counters (PROG_CHUNKS, READ_CHUNKS, PROG_FRAME_ERRORS and
READ_FRAME_ERRORS) take their events one edge late, from a 4-bit event
register beside them, and each adds 1 to its whole word on one edge. The
enable of each increment then comes from a flip-flop beside the counter.
The edges on which a counter changes are listed below, with edge T the edge
on which the sink takes a delivered chunk's last beat and edge c the edge on
which a frame error sets its bit in STATUS.

==================================  ==============  ==============
Counters                            Change in D1    Change in E0
==================================  ==============  ==============
PROG_CHUNKS, READ_CHUNKS            T+1             T+2
PROG_FRAME_ERRORS,                  c               c+1
READ_FRAME_ERRORS
==================================  ==============  ==============

STATUS and the stop rule of section 10.1 take the events directly and keep
D1's edges. The event register is cleared by the core reset, together with
the counters.

The sum is not split. A counter built as two 16-bit halves, with the carry
into the high half taken an edge later, would read 0x00000000 for one cycle
on its way from 0x0000FFFF to 0x00010000, a value that it never held. An
E0 counter only ever holds whole counts, and the core copies it into its
response register on one edge (section 4.6), so a read returns a count that
the counter held.

Synthesis of E0's RTL counts 48,780 cells, 13,772 of them registers (run
"E0 layout 1"). That is seven registers more than A0's 13,765, which are
STOP_ON_ERR, the four event bits and the two ring pointers of
``u_read.u_output``.

17.4 Latency schedule and its bound
-----------------------------------

The program direction keeps the schedule of section 5 edge for edge. It is
listed below with the time after edge t at 800 ps.

======  ==============================  ====================
Edge    Register                        Time after t
======  ==============================  ====================
t       page-buffer read                0 ns
t+1     staging bank                    0.8 ns
t+2     lane result                     1.6 ns
t+3     NAND-side output register       2.4 ns
======  ==============================  ====================

The head of the output buffer is the output register and loads the lane
result directly while its ring is empty, as entry 0 did, and the head of
the input buffer drives the page-buffer data pins, so a beat accepted on
edge a is still written on edge a+1. The last read of a cell reaches the
output register 3 or 4 cycles later (2.4 or 3.2 ns), against the limit of
5 cycles of section 14.2, and the spare cycle is not spent. The latency
assertion in ``glt_prog`` checks the limit as in A0. The locked testbench
requires beat 0 of a chunk in the output register by the ninth ``clk`` edge
after the edge that accepts the chunk's last page beat (1 + 1 + 1 + 1 + 5),
and the schedule takes six. The read direction keeps the edges of section
6.

17.5 Layout
-----------

E0's netlist is laid out as D0's was (section 16.2), from A0's outline,
rows and pins, C0's SRAM places, and D0's spare islands and cluster,
placed and fixed before global placement. The ports, pins, pin
order and outline are frozen against the A0 final DEF, and equivalence is
checked against the netlist synthesized from E0's RTL. The spares follow
the rules of section 16.3, and the register port's control and status nets,
STOP_ON_ERR among them, are held to at most 60 ps of slew at SS.

The clock tree must keep its insertion delay at most 350 ps and its
transition at most 80 ps at SS (section 14.5). Useful skew is allowed
within those limits. SLVT cells are
used where closure needs them, at most 25% of the cells.

The SRAM clock lead of section 15.4 is derived again for E0. The hold of an
SRAM input at FF does not depend on the period, so hold still asks for the
lead of about 25 ps at FF that section 15.4 derives. The lead is paid from
the SRAM input setup slack at SS, which is 88.8 ps smaller at 800 ps, so
C0's +75.0 ps there would become about -13.8 ps (record "Closure by path
class", section 5). On E0's own layout that slack is the limit of the lead.
With the lead of 25 ps at FF the SRAM inputs keep +45.9 ps of setup at SS
at the clock tree and +130.2 ps after routing, and +19.6 ps of hold at FF,
so E0 keeps the lead of 25 ps (run "E0 sign-off"). Where a lead leaves an
input short of hold, hold cells stand at that SRAM pin as in C0, with a
BUFx2-class buffer at the pin and any hold delay ahead of it (section
14.1).

E0's layout (run "reset mend layouts") holds 67,959
cells, 3,146 of them SLVT (4.63 %), with 2,035 hold buffers at 1.54 % of
the cell area. It meets setup at SS by +26.8 ps and hold at FF by +3.9 ps,
takes 30.53 mW on the workload at TT and drops 0.98 % of the supply (run
"reset mend sign-off"). Its clock tree has an insertion delay of 302.6 ps
at SS and a transition of at most 60.2 ps (own checks on the same layout).


18 F0 revision
==============

F0 is the derivative of the block for the 1.125 GHz product in a smaller
die. Its function and RTL are E0's (section 17), A0's RTL with D1's and
E0's patches applied to copies, and its core clock is A0's 888.8 ps. It is
a new full-layer layout from its own netlist, synthesized at 888.8 ps, in
an outline of its own at 60% starting utilization. It keeps A0's ports and
the edges, layers and order of A0's pins, is signed off at the B0 rules and
keeps D0's spare plan (section 16.3). A0 to E0 keep the outline of section
13.1 and are unchanged.

18.1 Outline
------------

The requirements fix the outline of the block at 46% starting utilization,
and A0 to E0 keep it. At sign-off their cells cover about a third of the
row area outside the SRAMs, so their die carries about 10,000 um2 more than
routing needs. F0's outline is the derivative's own: the arithmetic of
section 13.1 with 60% in place of 46%, on the netlist at RTL freeze, with
A0's margins. It is fixed, because the chip's floorplan is drawn from it,
and the project's floorplan check holds F0 to these figures and A0 to E0 to
those of section 13.1.

=====================  ==============================================  ======================
Quantity               Arithmetic                                      Value
=====================  ==============================================  ======================
macros                 8 x 33.25 x 46.8 + 2 x 16.72 x 21.6 um          13,171 um2
standard cells         the netlist at RTL freeze                       7,742 um2
core area              (13,171 + 7,742) / 0.60                         34,855 um2
core                   546 rows x 4,372 sites                          236.088 x 147.420 um
core area, fixed       236.088 x 147.420                               34,804 um2
utilization            (13,171 + 7,742) / 34,804                       60.09%
die                    core with 2.16 um above and below and           243.000 x 151.740 um
                       3.456 um at each side                           (36,873 um2)
=====================  ==============================================  ======================

The die is 22.8% smaller than A0's. F0's own netlist holds 7,719 um2 of
cells before the scan swap, so its floorplan starts at 60.02%.

18.2 Floorplan
--------------

The page buffers keep C0's parity pairs: in each cluster PB0 (MY) and PB2
(R0) face each other across the channel in the upper row and PB1 (MY) and
PB3 (R0) in the lower row, 0.72 um apart. The clusters stand against a
north band of 12.06 um, which takes the page-side buffers under their pins,
and leave 41.04 um below them for the lanes, map copies, NAND-side buffers,
delay registers and sequencers. Across the core the floorplan has the
columns below, west to east.

==================  ==========  =====================================================
Column              Width       Contents
==================  ==========  =====================================================
west column         6.48 um     clock and register-port pin rows
program cluster     92.50 um    PB0 to PB3 of the program direction, channel of 26 um
middle column       25.92 um    map stores, the register port above them
read cluster        92.50 um    PB0 to PB3 of the read direction, channel of 26 um
east column         18.69 um    read output buffer and staging spill, scan pins
==================  ==========  =====================================================

The SRAM places are listed below, in um from the die origin.

==============================  ======  ==================  ==================
SRAM                            Orient  x                   y
==============================  ======  ==================  ==================
program PB0, PB1                MY      9.936 to 43.186     90.720, 43.200
program PB2, PB3                R0      69.174 to 102.424   90.720, 43.200
program map store               R0      107.028 to 123.748  68.352 to 89.952
read map store                  MY      107.028 to 123.748  43.200 to 64.800
read PB0, PB1                   MY      128.358 to 161.608  90.720, 43.200
read PB2, PB3                   R0      187.596 to 220.846  90.720, 43.200
==============================  ======  ==================  ==================

The map stores stand one above the other in the middle column, beside the
lower row of macros, each facing its own direction's cluster, so the band
below the clusters keeps its rows for the lanes (section 18.3). The
register port that writes both lies above them. Every page-buffer pin of
a cluster faces its channel on M4, and the channels need their horizontal
tracks for those nets. Global placement therefore keeps each channel at
40% density, through a keep-out that the placement stage removes before
legalization, and the staging banks spread from the channels to their
south mouths and to the columns beside the clusters. Signal routes may
cross the macros on M5 to M7. The sketch below shows the macros, north up,
to scale in x only.

.. code-block:: text

       pg_in pins                                     pg_out pins
   +----------------------------------------------------------------------+
   |        input buffer                |        pg_out buffer            |
   | +------+  ch  +------+  regport  +------+  ch  +------+              |
   | |PB0 MY|<-26->|PB2 R0|           |PB0 MY|<-26->|PB2 R0|  output     |
   | +------+      +------+  [prog    +------+      +------+  and        |
   | |PB1 MY|      |PB3 R0|   store]  |PB1 MY|      |PB3 R0|  staging    |
   | +------+      +------+  [read    +------+      +------+  spill      |
   |                          store]                                      |
   |   staging mouth, lanes, copies     staging mouth, delay, lanes       |
   |   output buffer                    input buffer                      |
   +----------------------------------------------------------------------+
       nd_out pins                                    nd_in pins

18.3 Region estimate
--------------------

Before the trials each region's cell area was taken from E0's placed
database (``flow/region_units.tcl``), where every cell takes the unit of
its name or, for a cell that synthesis or repair named anew, the unit that
most of its loads belong to. Repair, port and scan_en buffers are counted
apart, since the estimate is taken before repair. Each unit is then shared
out over the floorplan's regions as the floorplan plans it
(``flow/region_estimate.py``, ``make region-estimate-f0``). The page-side
buffers lie under their pins, the page-buffer paths in the channels, each staging bank half in its
channel and the rest at the channel's mouth and in the column beside it,
the map-store logic and the register port in the middle column, and the
lanes, copies, NAND-side buffers, delay registers and sequencers in the
band below. The estimate on F0's floorplan is set below against the
density that the final layout holds at the clock tree, where the tree's
buffers, the port hold cells and the repairs have been added (run "F0
sign-off", ``make trial-f0``).

==============  =========  ===============  ============  ====================
Region          Rows, um2  Estimate before  At the tree   Largest units
                           repair
==============  =========  ===============  ============  ====================
north, west     1,167.6    51.6%            71.0%         program input buffer
north, east     1,312.6    49.1%            63.5%         read output buffer
west column     407.1      40.8%            46.5%         program staging
program         2,041.8    25.3%            35.4%         program staging,
cluster                                                   page-buffer paths
middle column   1,002.8    54.9%            63.6%         register port, map
                                                          stores' logic
read cluster    2,041.8    35.7%            38.8%         read staging,
                                                          page-buffer paths
east column     1,558.4    29.8%            64.7%         read output buffer,
                                                          read staging
south, west     4,385.9    53.5%            68.3%         program lanes,
                                                          NAND-side buffer
south, east     4,886.9    55.8%            64.9%         read lanes, delay
                                                          registers, input
                                                          buffer
all regions     18,804.9   46.5%            59.4%
==============  =========  ===============  ============  ====================

No region is estimated above 60% before repair. The first floorplan, with
the middle column 4.32 um narrower, put the register port and both map
stores' logic in 780 um2 of rows (70.5%), and the middle column took the
width from the east column, whose own units fill about 30% (run "F0 trial
4"). E0's placement added 1,316 um2 of repair buffers to the 8,746 um2 of
logic. The estimate gives no place to the clock tree, the port hold cells
and the hold buffers, which the measured column holds.

18.4 Pins
---------

Each of the north and south edges carries 1,062 pins, which take 254.6 um
at A0's 0.240 um pitch on M5, more than the 243.0 um edge. They stand
0.192 um apart, four M5 tracks, in A0's order on the same edges and layer,
so each stream spans 101.8 um. ``pg_in`` and ``nd_out`` are centred over the
program cluster, at x = 56.2 um, and ``pg_out`` and ``nd_in`` over the read
cluster, at x = 174.6 um. Each stream keeps A0's order west to east: data
bits, user bits, valid, ready and last. The west pins keep A0's order and
span, with ``clk`` at the middle of the edge. The 67 east pins spanned
161.6 um at A0's pitch of 2.448 um, more than F0's 151.74 um edge, so they
keep their order north to south and are spread again over the edge, 2.160 um
apart. The pin order check compares F0 with A0 by name, direction, edge,
layer and order (Escallonia-GLT Pin Order), and sign-off's frozen check
holds the ports and the pin order against A0's final DEF.

18.5 Grid and supply
--------------------

F0 keeps the grid of section 13.3 with A0's strap widths and pitches, so
the strap density over every band is A0's: M5 straps every 5.4 um, M6
every 10.8 um and M7 every 21.6 um, and M5 straps every 4.32 um over each
SRAM. On F0's die the M7 straps carry 11 VDD and 12 VSS pin shapes.
Sign-off takes the drop at the workload's power, in which each page buffer
draws about 0.8 mW, so F0's limits add 3 mW to each page buffer and 1 mW to
each map store, which puts the drop at no less than the specification's
supply budget of section 14.4. At that power the grid must hold each rail
within 3%. The drop of A0 to E0 at the same budget is recorded in the
Escallonia-GLT Integration Notes.

18.6 Spare cells
----------------

D0's rules stand (section 16.3), on F0's core. The core is cut into 7 by 5
tiles of 33.73 by 29.48 um, whose half diagonal is 22.4 um, and an island
stands at each tile centre. Twenty-two centres fall on the SRAMs and move to
the nearest free rows, and none merge, which leaves 35 islands of 14 cells.
The register-port cluster of 34 cells stands beside the CONTROL and STATUS
registers, and the register port's control and status nets, STOP_ON_ERR
among them, are held to 60 ps of slew at SS (``flow/spares_e0.tcl``). F0
thus holds 524 spare cells, 72 of them flip-flops. The spare map of the
final DEF goes with the hand-off.

18.7 Flow settings
------------------

F0 runs D0's stage scripts with a settings file of its own
(``flow/settings_f0.tcl``), which takes C0's and D0's settings and sets
anew those that F0's own budgets and outline change. The table below gives
each margin and floor with its reason.

=================================  ============  ==========================================================
Setting                            F0            Reason
=================================  ============  ==========================================================
constraints                        B0 rules at   the period and rules that F0 is signed off at
                                   888.8 ps
channel density at placement       40%           the channels overflowed the global routes at 68% and 70%
                                                 (trials 1 and 2) and one edge at 41% (trial 4)
port hold cells' setup floor       60 ps         150 ps left 245 ports under the hold target (trial 1); the
                                                 port classes moved under 4 ps from the tree to the routes
spare slack at setup repair        given back    the tree's sizing of every cell added 0.2 mW on the
                                                 workload (runs "F0 trial 5 power" and "F0 power 1")
design repair slew margin          5.0%          C0's reading (3.3% more slew at sign-off); on F0's layout
                                                 sign-off read up to 9.5% more, which derives 10.5%
hold margins                       5 ps, 10 ps   C0's reading; on F0's layout sign-off read hold between
                                                 cells up to 6.1 ps worse, which derives 7.5 ps
clock tree leaves                  32 sinks      40 sinks within 60 um took 0.24 mW more in the clock
                                   within 50 um  group (run "F0 power 2")
SRAM clock lead at FF              about 25 ps   derived again on F0's layout, section 18.8
=================================  ============  ==========================================================

At 888.8 ps F0's input budgets are D0's, and its port paths are shorter,
since each input buffer stands under its pins. Each input bit therefore
needs more hold delay than in D0, and with C0's setup floor of 150 ps the
hold cells could reach only part of the inputs. On trial 1 the worst path
of the design kept +32.7 ps on the global routes and the port classes moved
by under 4 ps from the tree, so a floor of 60 ps keeps each port path well
above both together. The slew and hold margins were kept from C0 for
the layout and then derived again from F0's own layout after its sign-off
(``make margins`` on the layout and sign-off folder of run "F0
sign-off"). On pins from 60 ps up sign-off read up to 9.5% more slew than
the router (6.3 ps), and from 70 ps up 1.5%, which derives a slew margin of
10.5%, and it read the hold between cells up to 6.1 ps worse than the
router, which derives a hold margin of 7.5 ps beyond the uncertainty. The
layout of F0 was repaired at C0's 5.0%, and sign-off read its worst slew
at 79.4 ps, 0.6 ps inside the limit, so a later F0 layout takes the
derived 10.5%. Its hold margin of 10 ps on the global routes covers the
derived 7.5 ps.

18.8 Power and SRAM clock lead
------------------------------

The power goal is D0's 27.55 mW on the workload at TT, which held the map
stores' 2 mW, with the page buffers' 24 mW of section 18.5 added: 51.55 mW
in sign-off's figure. Before the first run each group of E0's figure (run
"E0 sign-off") was split into dynamic power and leakage from sign-off's
instance table, the dynamic part was scaled from 800 to 888.8 ps, and the
leakage and the fixed additions were kept (``flow/power_expect.py``). The
expected figures are set below beside D0's and F0's own.

=================  ===========  ===========  ===========  ===========
Group              E0, 800 ps   Expected     D0           F0
=================  ===========  ===========  ===========  ===========
clock              4.206 mW     3.786 mW     3.664 mW     3.591 mW
sequential         12.132 mW    10.920 mW    10.751 mW    11.077 mW
combinational      5.349 mW     4.819 mW     4.652 mW     4.897 mW
SRAMs              8.795 mW     8.245 mW     8.487 mW     8.502 mW
total              30.481 mW    27.770 mW    27.554 mW    28.067 mW
=================  ===========  ===========  ===========  ===========

The figures of this table hold the map stores' 2 mW and not the page
buffers' 24 mW. The expectation was 0.22 mW over D0, which the plan meant
to recover from shorter wires, fewer repair and hold buffers and fewer
SLVT cells. F0's die is smaller, but its wire is not shorter than D0's
(557,563 um against 547,725 um), because the buses between the SRAM pins,
the staging banks and the lanes span the clusters, whose size does not
change. F0's clock and repair buffers take no more power than D0's, and
its flip-flops and logic take about 0.5 mW more, which E0's RTL adds: a
free entry of each valid/ready buffer loads the port's data on every
edge. F0 misses the goal by 0.52 mW after four attempts (record "F0 trials
and layout"), and the miss stands in the sign-off's open items.

The SRAM clock lead of section 15.4 was derived again on F0's layout at
the tree. The hold of an SRAM input at FF does not depend on the outline,
so the lead aimed at is still about 25 ps at FF, and F0's setup slack at
the SRAM inputs at SS pays it. Four of the six SRAM clock gates took a lead
of 16.9 to 28.2 ps, three of them through a clock buffer of their own. The
two gates of the read page buffers found no tree net within 80 um that
leads by at least 15 ps under 55 ps of clock slew, and no buffered lead
within 160 um, so they keep their place in the tree, and hold repair pads
their SRAM inputs.

18.9 Results
------------

The targets of F0 are set below against D0 of release 1.2, which runs the
same clock at the same rules, with F0's figures from run "F0 sign-off" and
the own checks on the same layout.

==========================================  ======================  ==============  ===============
Target                                      Limit                   D0              F0
==========================================  ======================  ==============  ===============
sign-off                                    pass at 888.8 ps and    PASS, 29        FAIL on the
                                            the B0 rules            passed          power goal, 28
                                                                                    passed
die area                                    36,872 to 36,874 um2    47,775.7 um2    36,872.8 um2
placed cells, spares included               at most 70,000          68,608          66,439
power on the workload at TT                 at most 27.55 mW        27.55 mW        28.07 mW
                                            (51.55 mW with the
                                            24 mW added)
static IR drop, each rail, at the budget    at most 3%              0.70% at the    0.84%, 0.81%
                                                                    workload
setup WNS at SS                             at least 0              +16.3 ps        +17.5 ps
hold WNS at FF                              at least 0              +3.5 ps         +3.9 ps
clock insertion delay at SS                 at most 350 ps          290.0 ps        291.0 ps
clock transition                            at most 80 ps           66.9 ps         68.7 ps
SLVT cells, share of cells                  at most 25%             2.27%           1.43%
hold buffers, share of cell area            at most 8%              1.00%           1.48%
last read to NAND-side output register      at most 5 cycles        0 over          0 over
throughput, each direction                  100% lane use, at       512             512
                                            least 364.1 bits
scan chains at 100 MHz                      all flushed, spares on  pass            33 chains, 72
                                            their chains                            of 72 spares
spares: reach, register-port nets           25 um, 60 ps            23.98 um,       23.51 um,
                                                                    50.0 ps         52.0 ps
pins against A0                             names, directions,      identical       identical
                                            edges, layers, order
==========================================  ======================  ==============  ===============

F0 meets every target but the power goal, which it misses by 0.52 mW
(section 18.8), so it is not signed off. Its outline holds 66,439 cells
in a die 22.8% smaller than D0's, with the setup and hold margins of D0.
The power goal is met by the RTL change of section 19, whose layout is
signed off and supersedes this one.

19 F0 closure
=============

Release 1.4 left F0 unsigned. Its layout passed every check of sign-off
but the power goal, at 52.07 mW against 51.55 mW on the workload (run "F0
sign-off" of release 1.4). F0's clock and repair buffers took no more than
D0's, while its flip-flops took 0.33 mW and its logic about 0.2 mW more.
Sign-off's power by instance traced the excess to the rings of the four
valid/ready buffers of section 17.2: their 2,646 ring flip-flops took
3.90 mW, since a free entry takes a clock and the port's data on every edge
while the ring is seldom occupied. Four layout attempts had recovered
0.22 mW, so F0 is closed by a change of its RTL. The function at the ports
stays E0's (Escallonia-GLT Interface Specification, section 12), and so do
the outline, floorplan, pins, grid and spares of section 18.

19.1 Ring gates
---------------

F0's RTL is E0's with one more patch (``eco/glt_f0_rtl.patch``), applied
after D1's and E0's patches to F0's own copies of the sources, from which
F0's synthesis, sign-off, reset run, latency check and tests read. A0 to E0
keep their RTL, patches and copies. Each ring entry is a register of its
own behind a ``glt_clock_gate`` whose test enable is ``scan_en``, so every
ring gate is open in shift and the ring flip-flops stay on their scan
chains. The head keeps E0's form, since it loads on almost every edge of
the workload. The entries are set below.

========================  ==========  ===========  ======  =====================================
Buffer                    Side        Entries      Bits    Gate enable
========================  ==========  ===========  ======  =====================================
u_prog.u_input_skid       page in     1            529     in_ready high and the head cannot
                                                           take the beat
u_prog.u_output_skid      NAND out    1            529     a push while the head holds a beat
u_read.u_input            NAND in     1            530     in_ready high and the head cannot
                                                           take the beat
u_read.u_output           page out    2            1,058   a push while the head holds a beat
========================  ==========  ===========  ======  =====================================

A beat goes to the ring on a push that the head cannot take. That edge
depends on a port in each buffer: on the valid input where the input is a
port and on the ready input where the output is one. A gate's enable must
arrive before its clock, which runs ahead of the entry's flip-flops by the
gated subtree's insertion delay, so no port input reaches an enable. Each
enable is instead a superset of the edges on which a beat goes to the ring,
from flip-flops and the internal side of the handshake only, and the entry
that the write pointer names loads on each of them. Every load that the
enable adds falls on a free entry, so the ring holds the beats that E0's
ring holds and every port edge is E0's. The ring entries hold no reset
value, so their gates are not forced on during reset (section 11.3).

19.2 Enable budgets
-------------------

An enable's budget is the period less the setup uncertainty of 27 ps and
the gate's enable setup at SS, counted from the gate's clock, which arrives
ahead of the entry's flip-flops by the early clock below. The ICGx2 gate's
enable setup is 51.9 ps at SS, and clock reconvergence pessimism returns
17.5 ps of it (the read input buffer's gate on sign-off's extraction). The
budgets on F0's tree with estimated wires at SS (``flow/ring_gates.tcl``
on the tree database of run "F0 closure sign-off") are set below, with the
slack on sign-off's extraction of the final layout. Sign-off times each
enable at SS as a clock-gating check, with no exception.

===========================  ============================  ========  ===========  =========  =========  ============
Gate of                      Start of the worst enable     Arrival   Early clock  Required   Slack,     Slack,
                             path                                                            tree       sign-off
===========================  ============================  ========  ===========  =========  =========  ============
u_prog.u_input_skid ring 0   u_prog.u_seq.slot_ready[0]    822.6 ps  131.3 ps     954.2 ps   +131.6 ps  +132.2 ps
u_prog.u_output_skid ring 0  u_prog.u_output_skid.count_q  712.9 ps  106.5 ps     1008.7 ps  +295.8 ps  +289.4 ps
u_read.u_input ring 0        u_read.u_input.out_valid_q    863.5 ps  134.7 ps     962.0 ps   +98.5 ps   +118.2 ps
u_read.u_output ring 0       u_read.u_output.count_q       599.2 ps  125.1 ps     956.2 ps   +357.1 ps  +350.0 ps
u_read.u_output ring 1       u_read.u_output.count_q       600.5 ps  126.7 ps     966.7 ps   +366.2 ps  +365.5 ps
===========================  ============================  ========  ===========  =========  =========  ============

The input buffers' enables take the internal ready, which comes from the
sequencers' registered state, and keep the smallest slack. A gate at
120 to 135 ps of early clock would have missed by about 125 ps from
``pg_out_tready``, which is why the ready and valid ports stay out of every
enable.

19.3 Power expectation
----------------------

Before the layout the saving was estimated by group from the layout of
release 1.4 (``make ring-expect-f0`` with that layout and its sign-off
folder). The workload was run on F0's RTL with each gate's enable counted
(``checks/ring_duty_tb.sv``). The input rings take no clock after reset
and the output rings take one on 20.7% of the edges, those that push while
the head holds a beat. Each entry's dynamic power was scaled by its share
of enabled edges, and the clock group by the share of its sinks left idle.
Two costs were added: the hold buffers at ring inputs that lose the load
select, counted at two buffers for every input whose hold slack at FF less
15 ps falls under the hold margin of 7.5 ps, and the repair buffers for the
nets between the slew target of F0's own margin (71.6 ps) and C0's
(76.0 ps). The expectation is set below.

=================================================  ==========
Item                                               Power
=================================================  ==========
sign-off figure of release 1.4's layout            52.067 mW
ring flip-flops, sequential group                  -3.567 mW
clock group, 2,425 of 13,880 sinks idle            -0.628 mW
hold buffers, 4 ring inputs under the margin       +0.000 mW
repair, 7 nets between 71.6 and 76.0 ps            +0.001 mW
five clock gates                                   +0.006 mW
expected                                           47.880 mW
=================================================  ==========

The expectation is 3.42 mW under the threshold of 51.30 mW, which holds the
0.25 mW margin of the plan over the goal, so the layout was started.
D-pin power of idle flip-flops and the load selects that the gates remove
were not priced.

19.4 Verification
-----------------

The locked testbench with D1's bench patch passes on F0's RTL, with
coverage and mutants in sign-off's function checks. Three runs outside it
cover the change. ``make test-f0-lockstep`` runs F0's RTL against E0's
patched RTL and compares every output at every edge from reset on,
through every case of the bench list, 22 more stall seeds and 12 seeds of
random stalls on both sides of every stream, and it fails a copy of F0
whose ring entries load one edge late. ``make test-f0-survivors`` kills
the mutants that survived the testbench, among them a ring gate that opens
on more edges than its enable allows. The four-state run on F0's RTL finds
no control output unknown after reset, and the scan flush of F0's netlist
shifts every chain with the ring flip-flops on them.

19.5 Layout
-----------

The gates took the ring entries' load selects out of the netlist: 46,866
cells, 2,406 fewer than release 1.4's F0, and 325.9 um2 less, so the fixed
outline starts at 59.25% at placement, against 60.19% before. F0's own
margins of section 18.7, 10.5% for slew and 7.5 ps for hold, replace C0's.
On the new layout sign-off read at most 6.2% more slew than the router
from 60 ps up and hold between cells at most 5.29 ps worse, which derives
7.5% and 6.5 ps, both inside the margins used.

The two read page-buffer SRAM clock gates found no lead on release 1.4's
tree because no inner tree net lay within 80 um of them, at the east end
of the read cluster, and a lead buffer placed beside a tree buffer 110 to
160 um away drove a wire whose slew and delay left at most 17.3 ps of
lead at 67.3 ps of slew. The tree of release 1.5's F0 (run "F0 closure
sign-off") held an inner buffer over the read cluster, so both gates led
by 32.8 and 33.7 ps without a buffer of their own, and no hold buffer
stood before an SRAM input. The input rings' D now comes straight from the
ports, so 687 repair hold buffers ended at their entries, and hold buffers
took 1.65% of the cell area, inside the limit of 8%. On F0's layout
(run "reset mend layouts") 15 hold buffers stand before SRAM
inputs and hold buffers take 1.77% of the cell area (cell census and own
checks), and the leads of the two read gates were not measured again.

19.6 Results
------------

The targets of F0 are set below against release 1.4's F0, with the
figures of F0's layout from run "reset mend sign-off" and the
own checks on the same layout.

==========================================  ======================  ===============  ===============
Target                                      Limit                   F0, release 1.4  F0
==========================================  ======================  ===============  ===============
sign-off                                    pass at 888.8 ps and    FAIL on the      PASS, 29
                                            the B0 rules            power goal       passed
die area                                    36,872 to 36,874 um2    36,872.8 um2     36,872.8 um2
placed cells, spares included               at most 70,000          66,439           63,604
power on the workload at TT                 at most 27.55 mW        28.07 mW         23.70 mW
                                            (51.55 mW with the
                                            24 mW added)
static IR drop, each rail, at the budget    at most 3%              0.84%, 0.81%     0.92%, 0.72%
setup WNS at SS                             at least 0              +17.5 ps         +19.6 ps
hold WNS at FF                              at least 0              +3.9 ps          +3.2 ps
worst data slew at SS                       at most 80 ps           79.4 ps          73.1 ps
clock insertion delay at SS                 at most 350 ps          291.0 ps         297.1 ps
clock transition                            at most 80 ps           68.7 ps          67.4 ps
SLVT cells, share of cells                  at most 25%             1.43%            1.81%
hold buffers, share of cell area            at most 8%              1.48%            1.77%
last read to NAND-side output register      at most 5 cycles        0 over           0 over
throughput, each direction                  100% lane use, at       512              512
                                            least 364.1 bits
scan chains at 100 MHz                      all flushed, spares on  33 chains, 72    33 chains, 72
                                            their chains            of 72 spares     of 72 spares
spares: reach, register-port nets           25 um, 60 ps            23.51 um,        23.61 um,
                                                                    52.0 ps          51.7 ps
pins against A0                             names, directions,      identical        identical
                                            edges, layers, order
==========================================  ======================  ===============  ===============

F0 meets every target and is signed off. Its power on the workload is
3.85 mW under D0's of release 1.2, and 0.18 mW under the expectation of
section 19.3.
