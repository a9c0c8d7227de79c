========================================
Escallonia-GLT Interface Specification
========================================

1 Overview
==========

Escallonia-GLT takes program pages from the buffer manager on ``pg_in`` and
sends level codes to the channel sequencers on ``nd_out``. In the other
direction it takes level codes on ``nd_in`` and returns pages on ``pg_out``.
The four streams run on ``clk``. Firmware loads the forward and inverse maps
and reads the block's status through a request/acknowledge register port on
``reg_clk``. This document gives what can be seen at these ports, and the
design behind it is in the Escallonia-GLT Specification.


2 Ports
=======

Every port of ``glt`` is listed below. "Core reset" means ``rst_n`` and its
synchronizer, and "register reset" means ``reg_rst_n`` and its synchronizer
(section 8).

==================  ===  =====  ========  =====================================================
Port                Dir  Width  Clock     Behaviour
==================  ===  =====  ========  =====================================================
clk                 in   1                core clock, 1.125 GHz
rst_n               in   1      async     core reset, active low
reg_clk             in   1                register-port clock, 200 MHz
reg_rst_n           in   1      async     register reset, active low
pg_in_tdata         in   512    clk       sampled on transfers only
pg_in_tvalid        in   1      clk
pg_in_tready        out  1      clk       low in core reset, then low until PROG_EN is set
pg_in_tlast         in   1      clk       sampled on transfers only
pg_in_tuser         in   16     clk       sampled on a chunk's first beat only
pg_out_tdata        out  512    clk       undefined while ``pg_out_tvalid`` is low
pg_out_tvalid       out  1      clk       low in core reset
pg_out_tready       in   1      clk
pg_out_tlast        out  1      clk       low in core reset, undefined while valid is low
pg_out_tuser        out  16     clk       undefined while ``pg_out_tvalid`` is low
nd_out_data         out  512    clk       undefined while ``nd_out_valid`` is low
nd_out_valid        out  1      clk       low in core reset
nd_out_ready        in   1      clk
nd_out_last         out  1      clk       low in core reset, undefined while valid is low
nd_out_user         out  16     clk       undefined while ``nd_out_valid`` is low
nd_in_data          in   512    clk       sampled on transfers only
nd_in_valid         in   1      clk
nd_in_ready         out  1      clk       low in core reset, then low until READ_EN is set
nd_in_last          in   1      clk       sampled on transfers only
nd_in_user          in   16     clk       sampled on a chunk's first beat only
rp_req              in   1      reg_clk
rp_we               in   1      reg_clk   held with ``rp_req``
rp_addr             in   8      reg_clk   held with ``rp_req``
rp_wdata            in   32     reg_clk   held with ``rp_req``
rp_ack              out  1      reg_clk   low in register reset
rp_rdata            out  32     reg_clk   0 while ``rp_ack`` is low
scan_en             in   1                0 in functional mode
scan_in             in   33     see note  ignored in functional mode
scan_out            out  33     see note  0 until scan insertion
==================  ===  =====  ========  =====================================================

Scan chains 0 to 31 shift on ``clk`` and chain 32 on ``reg_clk``, and in
shift mode both clocks run at 10 ns with both resets held high. After scan
insertion ``scan_out`` shows the last flip-flop of each chain and carries no
meaning in functional mode. Every output is driven from a flip-flop.


3 Pin order
===========

The ports are placed on the edges listed below. The positions are fixed with
the outline at RTL freeze and delivered in the block's LEF. The
Escallonia-GLT Pin Order, generated from the final DEF of each revision,
gives every pin's layer and position and each bus's pitch.

===========  ==============  ======================================================
Edge         Half            Ports
===========  ==============  ======================================================
north        west            ``pg_in_*``
north        east            ``pg_out_*``
south        west            ``nd_out_*``
south        east            ``nd_in_*``
west         middle          clk, rst_n, reg_clk, reg_rst_n, ``rp_*``
east         whole           ``scan_*``
===========  ==============  ======================================================

On the north and south edges every bus is placed in ascending bit order from
west to east. Within each half, the data bits come first from the west,
followed by the user bits, then valid, ready and last. On the west edge
``clk`` is at the middle, with ``rst_n`` to its north and ``reg_clk`` and
``reg_rst_n`` to its south. The ``rp_`` inputs lie north of ``rst_n`` and the
``rp_`` outputs south of ``reg_rst_n``, each bus in ascending bit order from
north to south. On the east edge ``scan_en`` is at the north end, followed
southwards by the pairs ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 32,
so that each chain starts and ends beside its own band of flip-flops.


4 Streams
=========

4.1 Transfers
-------------

A beat is transferred on a rising edge of ``clk`` at which valid and ready are
both high. Each stream has data, valid, ready, last and user signals and no
others, and all 512 data bits are valid on every beat. The block's ready
outputs are registered and do not depend on valid in the same cycle. Once the
block raises an output's valid, valid, data, last and user stay unchanged
until the beat is transferred, except under a core reset (section 8). Sources
must follow the same rule.

4.2 Data relation
-----------------

A chunk is 64 beats. The beat, cell and sideband layouts are those of the
Escallonia-GLT Specification, section 3. For cell c of a chunk (0 to 8,191),
page bit p is bit c mod 512 of page-side beat 16p + c / 512 (integer
division), and the level code is bits 4j+3 to 4j of NAND-side beat k, where
c = 128k + j. The streams then relate as follows.

* On ``nd_out`` the level code of cell c is entry t of the chunk's forward
  set, where t is the cell's page tuple from ``pg_in``.
* On ``pg_out`` the page tuple of cell c is entry m of the chunk's inverse
  set, where m is the cell's level code from ``nd_in``.
* The chunk's set is named by bits 6:0 of the user word of its first input
  beat, and that whole word is the output's user word on all 64 beats.
* The output's last flag is high on beat 63 only.

Chunks leave each direction in the order they arrived.

4.3 Throughput and latency
--------------------------

With the source always valid and the sink always ready, each direction
transfers one beat per ``clk`` cycle with no idle cycle between chunks, also
when every chunk names a different set. If beat 0 of a program chunk is
accepted on edge a, beat 0 of its level codes is offered on ``nd_out`` from
edge a+69. If beat 0 of a read chunk is accepted on edge i0, beat 0 of its
pages is offered on ``pg_out`` from edge i0+72. Both figures hold at full rate
and follow from the schedules of the specification. With the output free,
beat 0 is offered on ``nd_out`` from edge L+6 and on ``pg_out`` from edge L+9,
where L is the edge that accepts the chunk's last beat.

A sink that holds its ready low stops the direction without loss. The
direction's input then keeps accepting until the writer has filled its slot
and waits for the reader, and its ready stays low until the slot is free.

4.4 Framing
-----------

Framing follows the last flag. The outcomes are given below for both
directions (``pg_in`` and ``nd_in``).

================================  ==============================================================
Input                             Outcome
================================  ==============================================================
last on beat 63                   chunk delivered, chunk counter incremented when its last
                                  output beat is taken
last on beat k, k < 63            chunk dropped, next beat starts a chunk
no last on beat 63                chunk dropped, later beats accepted (ready high) and discarded
                                  up to and including the next beat with last, the beat after
                                  it starts a chunk
================================  ==============================================================

A dropped chunk produces no output beat. It sets the direction's
frame-error bit in STATUS and increments its frame-error counter, once per
chunk.

A first beat on ``nd_in`` is accepted only after the previous chunk's inverse
map has been swapped in, at least four cycles after the previous first beat,
and from the fourth edge on while the direction is not stalled.
Chunks of 64 beats never wait for this. A run of misframed chunks of three
beats or fewer is slowed by it.

4.5 Enables
-----------

PROG_EN and READ_EN are sampled when the input is at a chunk boundary, with
beat 0 about to be accepted. While disabled at a boundary the input's ready is
low. A chunk whose first beat has been accepted is taken to its end and
delivered, and chunks already buffered are delivered. Clearing an enable
therefore takes effect at the next chunk boundary of the input, and setting it
takes effect at once if the input waits at a boundary. In revisions D1 and
E0 stop on error can also clear an enable (section 10).


5 Register port
===============

The master raises ``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` and
holds all four stable until ``rp_ack``. ``rp_ack`` is high for one
``reg_clk`` cycle, with ``rp_rdata`` carrying the read data, or 0 for a
write. ``rp_rdata`` is 0 while ``rp_ack`` is low. A ``rp_req`` still high in
the cycle after ``rp_ack`` is a new request.

Accesses to ID, MAP_SEL, MAP_DATA_LO, MAP_DATA_HI and unused addresses are
answered in the ``reg_clk`` domain. Accesses to CONTROL, STATUS, MAP_CMD and
the counters, reads and writes alike, pass through a four-phase handshake
into the core. Counted in ``reg_clk`` edges after the rise of ``rp_req``,
``rp_ack`` is seen high by edge 2 for the ``reg_clk`` registers and by edge
16 for the core registers. After a reset the count starts at edge b+3 of the
register reset, and for a core access at the first ``reg_clk`` edge after
edge b+3 of the core reset.


6 Registers
===========

``rp_addr`` is a word address, and each register is 32 bits wide. Unused bits
read 0 and writes to them are ignored. The register map is given below.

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

* PROG_EN and READ_EN enable the program and read inputs (section 4.5).
* STOP_ON_ERR stops a direction at its first error (section 10). It exists
  in revisions D1 and E0 only. In A0 to D0 bit 2 reads 0 and writes to it
  are ignored, so CONTROL reads 0 after a write of 0xFFFFFFFC, where D1 and
  E0 read 4.
* A STATUS bit is set by its event and cleared by writing 1 to it. The
  frame-error bits are set by dropped chunks (section 4.4) and the map-invalid
  bits by chunks that name an invalid set (section 9).
* MAP_SEL.DIR selects the forward (program) map store when 0 and the inverse
  (read) map store when 1, and MAP_SEL.SET selects the set.
* A MAP_CMD write with WRITE set stores {MAP_DATA_HI, MAP_DATA_LO} into the
  selected set and sets its valid bit. With READ set and WRITE clear it loads
  the selected set into MAP_DATA_LO and MAP_DATA_HI before ``rp_ack``. With
  both set it writes, and with neither it changes nothing.
* A chunk counter increments when the last beat of a delivered chunk is taken
  by the sink. The counters wrap at 2^32.
* Writes to read-only registers change nothing.

MAP_SEL, MAP_DATA_LO and MAP_DATA_HI are cleared by neither reset. They are
undefined after power-up until written.


7 Map sets
==========

A map set is a 64-bit word of sixteen 4-bit entries, with entry e in bits
4e+3 to 4e. Entry e of a forward set is the level code of page tuple e, where
the tuple is {page 3, page 2, page 1, page 0} with page 0 in bit 0. Entry e of
an inverse set is the page tuple of level code e. Each direction has 128
sets, at the address given by the set index. The word 0xFEDCBA9876543210, for
example, maps every value to itself.

Firmware loads a set with four register writes:

1. MAP_SEL with DIR and SET,
2. MAP_DATA_LO with bits 31:0 of the word,
3. MAP_DATA_HI with bits 63:32,
4. MAP_CMD with WRITE set.

The set is written and marked valid before the ``rp_ack`` of the MAP_CMD
write. To read a set back, firmware writes MAP_SEL, writes MAP_CMD with READ
set and then reads MAP_DATA_LO and MAP_DATA_HI. A core reset clears every
valid bit and keeps the stored words, so after a core reset each set in use
must be written again before chunks name it, or those chunks are flagged.


8 Resets
========

8.1 Timing at the ports
-----------------------

Both resets are asynchronous and active low, and either may be asserted and
released at any phase. Each must be held low for at least 20 ns, which is
4 ``reg_clk`` cycles and 23 ``clk`` cycles, with both clocks running. The
edges below are counted on ``clk`` from the core reset for the streams and on
``reg_clk`` from the register reset for the register port. Edge 0 is the first
edge that samples the reset low, and edge b the first that samples it high
again. Each can move by one edge, because the synchronizer's first stage may
miss a change that falls in its sampling window.

============  ===============================================================
Edge          Seen at the ports
============  ===============================================================
1             last edge on which an input beat can be taken
2             last edge on which ``rp_ack`` can be seen high
2 to b+3      no input beat is taken
3             the domain's state takes its reset values, and an output beat
              seen on this edge completes
3 to b+3      ``rp_ack`` is low
4 to b+3      ``nd_out_valid`` and ``pg_out_tvalid`` are low (core reset)
b+3           state is normal again, and input ready and ``rp_ack`` can be
              set, to be seen high from edge b+4
============  ===============================================================

A request or beat presented in the first cycle after a reset is taken as soon
as the port is ready, subject to the enables, which the core reset clears.


8.2 Effect of each reset
------------------------

The effect of each reset alone is given below.

==============  ===================================================================================
Reset           Effect at the ports and registers
==============  ===================================================================================
core reset      Both directions are emptied. Chunks in the block are lost, and a beat that an output
                offered and the sink had not taken is withdrawn, so that output's chunk ends without
                a last flag. CONTROL, STATUS, the counters and the map-valid bits are cleared, so both
                inputs stay not ready until CONTROL is written. The map words are kept. The register
                port keeps working, and an access to the core waits (section 9).
register reset  ``rp_ack`` is low. An access in flight is abandoned and its request is taken
                again after the reset (section 9). MAP_SEL, MAP_DATA_LO and MAP_DATA_HI keep their
                contents. The streams, CONTROL, STATUS, the counters and the map stores are not
                affected.
both            Both of the above.
==============  ===================================================================================

After a core reset the next beat on each input starts a chunk, so an input
that resumes in mid-chunk produces one misframed chunk, which is dropped and
counted, and then realigns at the next last flag.


9 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome, or the
fact that the order is free, is given below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Map write and a chunk that names the same set
     - The datapath fetch has priority at the map store. A write whose
       ``rp_ack`` comes before the chunk's first beat is accepted is used by
       the chunk. A write requested after the chunk's last beat has left is
       not. For a write in between the order is free, and the chunk uses
       either the old word with its old valid state or the new word, never a
       mix.
   * - Map read and a datapath fetch
     - The fetch goes first and the read waits for a cycle without a fetch.
       The read returns the stored word and does not affect the datapath.
   * - Register access and a run of fetches
     - Fetches in one direction are at least four cycles apart, so a
       register access to a map store waits for one cycle at most, even
       while misframed chunks arrive back to back.
   * - Register access and a core reset
     - An access that the core has not yet performed waits and is performed
       after the reset, followed by ``rp_ack``. An access that the core
       performed just before the reset either completes with that result,
       and may then be acknowledged while the reset is still asserted, or is
       performed again after the reset. In the first case the reset undoes
       its effect on CONTROL, STATUS, the counters and the valid bits. Every
       access is idempotent, so a repeat is harmless. Firmware must write
       CONTROL and the sets in use after a core reset.
   * - Register reset during an access
     - The register side abandons the access and gives no ``rp_ack`` for it.
       The core finishes an access it has taken and returns to idle when it
       sees the request low. The master still holds ``rp_req``, so the same
       request is taken again after the reset and may be performed a second
       time. MAP_SEL, MAP_DATA_LO and MAP_DATA_HI are kept, so a repeated
       MAP_CMD write writes the word that firmware loaded into the set that
       it selected.
       A write to a ``reg_clk`` register can take effect on the edge at which
       the reset begins without an ``rp_ack``, and its repeat writes the same
       value.
   * - Page-buffer writer and reader on one slot
     - The reader starts a slot in the cycle after the writer's last write to
       it, and the writer starts a slot in the cycle after the reader's last
       read of it. The side that arrives first waits. A waiting program
       writer holds ``pg_in_tready`` low, and a waiting read writer holds
       ``nd_in_ready`` low. A dropped chunk's slot stays with the writer.
   * - Enable changed in mid-chunk
     - The change takes effect at the next chunk boundary of the input
       (section 4.5). For a boundary that falls between ``rp_req`` and
       ``rp_ack`` of the CONTROL write the order is free, and either value
       applies.
   * - Chunk that names an invalid set
     - The chunk is processed with the stored word and delivered normally,
       and its direction's map-invalid bit in STATUS is set. A misframed read
       chunk that names an invalid set also sets the bit, on edge i0+4,
       although the chunk is dropped. A misframed program chunk does not set
       it.
   * - STATUS event and a write of 1 to the same bit
     - The bit stays set.
   * - Stop on error and a CONTROL or STATUS write (D1 and E0)
     - The outcomes are given in section 10.4.
   * - Counter read and an increment
     - The order is free. The value read lies between the counts at the rise
       of ``rp_req`` and at ``rp_ack``.
   * - Misframed chunk
     - The chunk is dropped and counted (section 4.4). Chunks before and
       after it are not affected.


10 Stop on error (D1 and E0)
============================

10.1 Rule
---------

With STOP_ON_ERR set, a direction stops at its first misframed chunk or
chunk that names an invalid set, and stays stopped until firmware has
cleared the error in STATUS. STOP_ON_ERR is CONTROL bit 2. It is read and
written like PROG_EN and READ_EN and is cleared by the core reset only. The
bits of each direction are listed below.

==========  ===========  ============================================
Direction   Enable       Error bits in STATUS
==========  ===========  ============================================
program     PROG_EN      bit 0 PROG_FRAME_ERR, bit 1 PROG_MAP_INVALID
read        READ_EN      bit 2 READ_FRAME_ERR, bit 3 READ_MAP_INVALID
==========  ===========  ============================================

The rule is applied on every ``clk`` edge. If STOP_ON_ERR is 1 before the
edge, and one of a direction's error bits is set before the edge or is set
by an event on it, the direction's enable is 0 after the edge. A CONTROL
write performed on the same edge cannot set that enable, and its other bits
are taken as written. The enable therefore stays 0 until both of the
direction's error bits have been cleared, whatever the order of writes and
events. The rule reads STOP_ON_ERR as it was before the edge, so a write of
STOP_ON_ERR acts from the next edge on. With STOP_ON_ERR at 0 the block
behaves as A0, and an error only sets its STATUS bit.

The core performs each access to CONTROL or STATUS on one ``clk`` edge
between the rise of ``rp_req`` and ``rp_ack``. Accesses reach the core one
at a time, so a CONTROL write and a STATUS write never fall on one edge.

10.2 Timing at the ports
------------------------

A stopped direction behaves as after a firmware write of 0 to its enable
(section 4.5). If the enable is cleared on edge c, a first beat accepted on
edge c+1 or earlier still starts a chunk, which is taken to its end and
delivered. From edge c+1 on, the input's ready is low whenever the input is
at a chunk boundary. Chunks already accepted or buffered are delivered with
their last flags and counted. The discard of beats after a missing last
flag continues while the direction is stopped.

The edge c of a stop by an event is the edge on which the event sets its
STATUS bit, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Edge c
   * - Read frame error
     - The edge after the edge a on which ``nd_in`` accepts the misframed
       beat (a last flag before beat 63, or beat 63 without it), so
       c = a+1. After an early last flag a first beat accepted on edge a+1
       or a+2 still starts a chunk.
   * - Program frame error
     - Two edges after ``pg_in`` accepts the misframed beat on edge a,
       c = a+2, while the input buffer holds no earlier beat, and later by
       each cycle that the beat waits there. The program input buffer holds
       two beats. At full rate the chunk after an
       early last flag is therefore taken and delivered, and the input
       stops at the boundary after it.
   * - Read map invalid
     - Four edges after the chunk's first beat is accepted on edge i0,
       c = i0+4. The chunk itself is delivered, and a chunk of 64 beats is
       the last that the input takes.
   * - Program map invalid
     - At the chunk's swap, after the whole chunk has been buffered and
       before its first level code is offered on ``nd_out``. At full rate
       the next chunk has begun by then and is delivered as well.

A write that sets STOP_ON_ERR together with an enable, on the edge of an
event or while an error bit of the direction is set, leaves the enable at 1
from that edge w to edge w+1. The input samples it as a write of 1 on edge
w followed by a write of 0 on edge w+1, so an input that waits at a chunk
boundary can accept a first beat on edge w+2 and take that chunk.

10.3 Firmware view
------------------

After a stop, CONTROL reads with the direction's enable at 0 and
STOP_ON_ERR at 1, and STATUS shows the error bit that caused it. The chunk
and frame-error counters count as in A0, including the chunks delivered
after the stop. A firmware read never sees the one cycle of enable of
section 10.2, because the next access reaches the core many edges later.

A stopped direction is restarted as follows:

1. write STATUS with 1 in both of the direction's error bits (0x3 for the
   program direction, 0xC for the read direction),
2. write CONTROL with the direction's enable set, for example with a
   read-modify-write of its value,
3. read CONTROL. If the enable still reads 0, the direction recorded a new
   error between steps 1 and 2, and firmware reads STATUS and starts again.

A write that clears STOP_ON_ERR while an error bit is set also leaves the
enable at 0, since the old STOP_ON_ERR applies on its edge. To avoid
taking a chunk on a stale error bit, firmware clears STATUS before it
writes an enable, or sets STOP_ON_ERR in a write of its own first.

10.4 Requests that meet
-----------------------

The outcomes are given below for the program direction. The read direction
behaves the same with its own bits and READ_EN. A CONTROL or STATUS write is
performed on edge w, and an event sets its STATUS bit on edge e.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Event, STOP_ON_ERR at 1
     - STATUS bit set and PROG_EN 0 from edge e on.
   * - CONTROL write on edge e of an event, STOP_ON_ERR at 1
     - PROG_EN is 0 after edge e whatever the write carries, and READ_EN and
       STOP_ON_ERR take the written values. A write of 0b111 leaves CONTROL
       at 0b110.
   * - CONTROL write while an error bit is set, STOP_ON_ERR at 1
     - PROG_EN stays 0. A write of 0b111 leaves CONTROL at 0b110.
   * - Read-modify-write that races an event
     - CONTROL reads 0b101 after a read-direction stop. Firmware reads it,
       writes 0xC to STATUS and writes 0b111, and a program frame error
       falls on any edge from the read up to the write. PROG_EN is cleared
       by the error and stays 0. CONTROL then reads 0b110 and STATUS 0x1.
   * - Write of 0b101 on edge e of an event, STOP_ON_ERR at 0 before
     - CONTROL reads 0b101 after edge e, with STATUS bit 0 set on edge e.
       PROG_EN is cleared on edge e+1, one edge after STOP_ON_ERR first
       reads 1, and the direction stops from edge e+1 on.
   * - Write of 0b101 while STATUS bit 0 is set, STOP_ON_ERR at 0 before
     - PROG_EN is 1 from edge w to edge w+1 and 0 from edge w+1 on.
   * - Write of STOP_ON_ERR = 0 while an error bit is set or on edge e of
       an event, STOP_ON_ERR at 1
     - The old STOP_ON_ERR applies, so a write of 0b001 leaves CONTROL at
       0b000. A second write of 0b001 sets PROG_EN.
   * - STATUS write of 1 to both bits
     - Both bits are 0 after edge w, and PROG_EN stays 0 until CONTROL is
       written.
   * - STATUS write of 1 to both bits on edge e of an event
     - The event's bit stays set, so the direction stays stopped.
   * - STATUS write of 1 to one of two set bits
     - The other bit keeps the direction stopped.
   * - CONTROL write repeated after a register reset
     - The repeat of section 9 leaves PROG_EN at 0 if an event has stopped
       the direction since the first performance.
   * - CONTROL read on edge e of an event
     - The read returns CONTROL as it was before edge e, with PROG_EN still
       1. A later read returns 0.
   * - Event of the read direction
     - PROG_EN is not affected.
   * - Core reset
     - STOP_ON_ERR, both enables and STATUS are 0 after the reset. A CONTROL
       write after it, or the repeat of one performed just before it
       (section 9), takes the written value.


11 E0 revision
==============

E0 is the 1.25 GHz grade of the block. It has A0's outline and the pins
and pin order of section 3, and at its ports it behaves as D1, with ``clk``
at 800 ps. Sections 2 to 10 apply to E0, with the clock and the
differences given below.

11.1 Clocks and port budgets
----------------------------

The clocks of E0 are listed below. They stay asynchronous to each other.

=========  ========================  ========================
Clock      func                      shift
=========  ========================  ========================
clk        1.25 GHz (800 ps)         100 MHz (10 ns)
reg_clk    200 MHz (5 ns)            100 MHz (10 ns)
=========  ========================  ========================

The time that the parent takes outside the block stays the same in ps as
for A0 to D1, as listed below, with a minimum of 0 ps throughout. Each
``clk`` port path therefore has 88.8 ps less inside the block.

===========  ========  ======================================
Ports        Clock     Input and output delay outside, max
===========  ========  ======================================
``pg_*``     clk       450 ps
``nd_*``     clk       330 ps
``rp_*``     reg_clk   2,000 ps, 40% of 5 ns
===========  ========  ======================================

11.2 Throughput and latency
---------------------------

With the source always valid and the sink always ready, each direction
moves one 512-bit beat, 128 cells of 4 bits, per ``clk`` cycle. At
1.25 GHz that is 640 Gbit/s, or 80 GB/s of cells, per direction. The
latencies of section 4.3 stay the same in cycles and are shorter in time,
as listed below.

==========================================  ======  ==========  ==========
Latency at full rate                        Cycles  A0 to D1    E0
==========================================  ======  ==========  ==========
``pg_in`` beat 0 accepted to ``nd_out``     69      61.3 ns     55.2 ns
beat 0 offered
``nd_in`` beat 0 accepted to ``pg_out``     72      64.0 ns     57.6 ns
beat 0 offered
==========================================  ======  ==========  ==========

Every stream keeps the handshake of section 4.1 edge for edge, and the
ready outputs stay registered. While an output's valid is low, its data
and user bits follow the block's datapath and can change on any edge,
where D1 kept them. Section 2 leaves them undefined there.

11.3 Counters
-------------

The four counters of section 6 change one ``clk`` edge later than in D1. A
chunk counter changes on the second edge after the edge on which the sink
takes the chunk's last beat, and a frame-error counter on the edge after
the one on which its frame-error bit is set in STATUS. STATUS, CONTROL and
stop on error keep D1's edges (section 10.2).

The difference cannot be seen through the register port. A request takes
two ``clk`` edges to pass the core's synchronizer alone, so a counter read
requested after an event, or after a STATUS read that shows it, finds the
counter changed. The outcome of a counter read that meets an increment
(section 9) holds as before. A counter changes by whole increments, so a
read never returns a value that the counter did not hold.

11.4 Resets
-----------

The minimum reset length of section 8.1 is given in ns and holds for E0.
Each reset must be held low for at least 20 ns with both clocks running,
which is 4 ``reg_clk`` cycles and 25 ``clk`` cycles at 800 ps. A reset of
23 ``clk`` cycles, the count for A0 to D1, lasts 18.4 ns in E0 and is too
short. The edges of section 8.1 are counted in cycles and are unchanged.

11.5 Registers and stop on error
--------------------------------

The registers are those of section 6, and stop on error is D1's, so
section 10 applies to E0 unchanged. CONTROL reads 4 after a write of
0xFFFFFFFC and ID reads 0x474C5480, as in D1, so firmware written for D1
runs on E0 without change.


12 F0 revision
==============

F0 holds E0's function with ``clk`` at 888.8 ps, in a die of its own. Its
RTL adds clock gates on the rings of the valid/ready buffers, which change
no port at any edge. At its ports it behaves as E0 (section 11), with the clocks, port budgets,
latencies in time and reset length of A0 to D1. Its ports are those of
section 2, and its pins keep the edges, layers and order of section 3 at
other positions: the streams of the north and south edges stand 0.192 um
apart, and the scan pins of the east edge 2.160 um apart (Escallonia-GLT
Pin Order).

=================================  ==============================================
Item                               F0
=================================  ==============================================
clocks                             ``clk`` 1.125 GHz (888.8 ps), ``reg_clk``
                                   200 MHz, both 100 MHz in shift
port budgets outside the block     as A0 to D1 (section 4)
handshakes, output data while      as E0 (section 11.2)
valid is low
counters                           as E0 (section 11.3)
minimum reset length               20 ns, 23 ``clk`` cycles (section 8.1)
registers and stop on error        as D1 and E0 (section 10), ID 0x474C5480
=================================  ==============================================
