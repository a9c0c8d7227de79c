===============================
Escallonia-GLT Map-Store Format
===============================

1 Design
========

Escallonia-GLT looks up every cell of a chunk in a map set. In the program
direction a forward set turns the cell's page tuple into a level code, and in
the read direction an inverse set turns the level code back into the page
tuple. Each direction has its own map store of 128 sets, and every chunk names
its set in its sideband word, so chunks of different modes and block-age bins
can follow each other at full rate. The block treats a set as a plain table
of sixteen 4-bit entries and has no mode setting of its own. The mode of a
chunk is given only by the set that firmware loads for it.

This document gives the format of a set, a worked pair of sets for each of
QLC, TLC, MLC and pSLC, and the register accesses that load and read back a
set. The ports and the timing behind them are specified in the
Escallonia-GLT Interface Specification and the Escallonia-GLT Specification.


2 Map stores
============

2.1 Stores and entries
----------------------

The two stores are listed below. MAP_SEL.DIR selects the store for a register
access, and each direction reads only its own store.

=========  ===========  ===  ==========  ===================================
Store      Direction    DIR  Sets        Entry e holds
=========  ===========  ===  ==========  ===================================
forward    program      0    0 to 127    level code of page tuple e
inverse    read         1    0 to 127    page tuple of level code e
=========  ===========  ===  ==========  ===================================

A cell's page tuple is {page 3, page 2, page 1, page 0}, with page 0 in bit 0.
The program direction sends the level code ``forward[tuple]`` of each cell,
and the read direction returns the tuple ``inverse[level]``. The stores are
independent, and a forward set and its inverse need not share an index.
Keeping them at the same index lets one set index serve a mode and block-age
bin in both directions.

2.2 Set word
------------

A set is one 64-bit word of sixteen 4-bit entries, with entry e in bits 4e+3
to 4e. The entries are split over the two data registers as given below.

===========  =========  ===========
Entries      Word bits  Register
===========  =========  ===========
0 to 7       31:0       MAP_DATA_LO
8 to 15      63:32      MAP_DATA_HI
===========  =========  ===========

Written in hexadecimal, a word shows entry 15 as its first digit and entry 0
as its last. The word 0xFEDCBA9876543210 maps every value to itself, and with
it both directions perform a plain transpose.

2.3 Set selection
-----------------

Bits 6:0 of the sideband word of a chunk's first beat give the chunk's set
index (``pg_in_tuser`` in the program direction, ``nd_in_user`` in the read
direction). The sideband words of the chunk's other beats are ignored. Every
cell of a chunk is looked up in the same set, and consecutive chunks may name
different sets with no idle cycle between them.

2.4 Valid bits
--------------

Every set of each store has a valid bit. A MAP_CMD write sets the bit of the
selected set in the same cycle as it stores the word, and a core reset clears
all 256 bits. Nothing else changes them, and they cannot be read through the
register port. Their only effect is on the map-invalid bits of STATUS
(section 6).


3 Modes and worked sets
=======================

3.1 Pages and level codes
-------------------------

QLC stores four pages in the 16 levels of a cell. TLC, MLC and pSLC store
fewer pages in a subset of the levels, and their chunks still carry four
pages, because the block always transposes four. Their sets repeat entries
over the page bits that the mode leaves unused. The pages and level codes of
each mode are given below.

=====  =============  ==========  ===========  ================
Mode   Bits per cell  Pages used  Level codes  Repeated entries
=====  =============  ==========  ===========  ================
QLC    4              0 to 3      0 to 15      none
TLC    3              0 to 2      0 to 7       8 to 15
MLC    2              0 and 1     0 to 3       4 to 15
pSLC   1              0           0 and 1      2 to 15
=====  =============  ==========  ===========  ================

The Escallonia-GLT Specification (section 3.3) states that the subset modes
repeat entries over the unused page bits. It leaves open which pages and
level codes a subset mode uses and what the inverse set holds at the level
codes that the mode never programs. The sets of this document take the
reading below, which is also the one of the reference model and the
testbench's cases. For a mode of n bits per cell:

* The mode uses the low pages, 0 to n-1, and the lowest level codes, 0 to
  2^n-1. The block passes a level code to the channel sequencers unchanged,
  and where they place a subset mode's levels in the threshold-voltage window
  is outside this block.
* Forward entry e equals forward entry e mod 2^n, which is e with the unused
  page bits cleared. The unused pages of a chunk can therefore hold any data,
  and they never change a level code.
* Inverse entry e equals inverse entry e mod 2^n, and its unused page bits
  are 0. The read direction therefore returns the unused pages as zeros, and
  a level code L above 2^n-1 reads as level code L mod 2^n.
* Level code L holds the tuple L xor (L >> 1) over the used pages, which is
  the binary-reflected Gray code, so adjacent level codes differ in exactly
  one page bit. This code is cyclic, so the repeated inverse entries keep the
  property over the whole word, between level codes 2^n-1 and 2^n as well.

The forward and inverse sets of a mode are then inverse to each other over
the mode's pages and level codes. For every tuple t, ``inverse[forward[t]]``
is t with the unused page bits cleared, and for every level code L of the
mode, ``forward[inverse[L]]`` is L. Other sets, such as another Gray map for
each block-age bin or a subset spread over the whole level range, are loaded
in the same format, because the block looks up every set in the same way.

In the tables of sections 3.2 to 3.5 the entry bits are the page tuple
{page 3, page 2, page 1, page 0} for the forward set and the level code for
the inverse set. A repeated entry names the entry whose forward level and
inverse tuple it repeats.

3.2 QLC
-------

The QLC sets map the four pages through the 4-bit Gray code. Each set is a
permutation of the sixteen values, and each is the inverse of the other. The
entries are given below.

=====  =====  =======  =======
Entry  Entry  Forward  Inverse
index  bits   level    tuple
=====  =====  =======  =======
0      0000   0        0000
1      0001   1        0001
2      0010   3        0011
3      0011   2        0010
4      0100   7        0110
5      0101   6        0111
6      0110   4        0101
7      0111   5        0100
8      1000   15       1100
9      1001   14       1101
10     1010   12       1111
11     1011   13       1110
12     1100   8        1010
13     1101   9        1011
14     1110   11       1001
15     1111   10       1000
=====  =====  =======  =======

The words to write are given below.

=======  ===========  ===========
Set      MAP_DATA_HI  MAP_DATA_LO
=======  ===========  ===========
forward  0xAB98DCEF   0x54672310
inverse  0x89BAEFDC   0x45762310
=======  ===========  ===========

3.3 TLC
-------

The TLC sets use pages 0 to 2 and level codes 0 to 7. Entries 8 to 15 of the
forward set repeat entries 0 to 7, so page 3 does not change the level code.
Entries 8 to 15 of the inverse set repeat entries 0 to 7 as well, and every
inverse entry leaves page 3 clear. The entries are given below.

=====  =====  =======  =======  ======
Entry  Entry  Forward  Inverse  Repeat
index  bits   level    tuple    of
=====  =====  =======  =======  ======
0      0000   0        0000
1      0001   1        0001
2      0010   3        0011
3      0011   2        0010
4      0100   7        0110
5      0101   6        0111
6      0110   4        0101
7      0111   5        0100
8      1000   0        0000     0
9      1001   1        0001     1
10     1010   3        0011     2
11     1011   2        0010     3
12     1100   7        0110     4
13     1101   6        0111     5
14     1110   4        0101     6
15     1111   5        0100     7
=====  =====  =======  =======  ======

The words to write are given below. The two halves of each word are equal,
because the entries repeat every eight, which is one register.

=======  ===========  ===========
Set      MAP_DATA_HI  MAP_DATA_LO
=======  ===========  ===========
forward  0x54672310   0x54672310
inverse  0x45762310   0x45762310
=======  ===========  ===========

3.4 MLC
-------

The MLC sets use pages 0 and 1 and level codes 0 to 3, and entries 4 to 15 of
both sets repeat entries 0 to 3. The 2-bit Gray code is its own inverse, so
the forward and inverse sets are equal. The entries are given below.

=====  =====  =======  =======  ======
Entry  Entry  Forward  Inverse  Repeat
index  bits   level    tuple    of
=====  =====  =======  =======  ======
0      0000   0        0000
1      0001   1        0001
2      0010   3        0011
3      0011   2        0010
4      0100   0        0000     0
5      0101   1        0001     1
6      0110   3        0011     2
7      0111   2        0010     3
8      1000   0        0000     0
9      1001   1        0001     1
10     1010   3        0011     2
11     1011   2        0010     3
12     1100   0        0000     0
13     1101   1        0001     1
14     1110   3        0011     2
15     1111   2        0010     3
=====  =====  =======  =======  ======

The words to write are given below.

=======  ===========  ===========
Set      MAP_DATA_HI  MAP_DATA_LO
=======  ===========  ===========
forward  0x23102310   0x23102310
inverse  0x23102310   0x23102310
=======  ===========  ===========

3.5 pSLC
--------

The pSLC sets use page 0 and level codes 0 and 1. Both sets copy bit 0 of the
entry index into bit 0 of the entry and clear the other bits, so they are
equal, and entries 2 to 15 repeat entries 0 and 1. The entries are given
below.

=====  =====  =======  =======  ======
Entry  Entry  Forward  Inverse  Repeat
index  bits   level    tuple    of
=====  =====  =======  =======  ======
0      0000   0        0000
1      0001   1        0001
2      0010   0        0000     0
3      0011   1        0001     1
4      0100   0        0000     0
5      0101   1        0001     1
6      0110   0        0000     0
7      0111   1        0001     1
8      1000   0        0000     0
9      1001   1        0001     1
10     1010   0        0000     0
11     1011   1        0001     1
12     1100   0        0000     0
13     1101   1        0001     1
14     1110   0        0000     0
15     1111   1        0001     1
=====  =====  =======  =======  ======

The words to write are given below.

=======  ===========  ===========
Set      MAP_DATA_HI  MAP_DATA_LO
=======  ===========  ===========
forward  0x10101010   0x10101010
inverse  0x10101010   0x10101010
=======  ===========  ===========


4 Register access
=================

4.1 Registers
-------------

The registers that serve the map stores are listed below. ``rp_addr`` is a
word address, every register is 32 bits wide and unused bits read 0.

=====  ===========  ======  ===============================================
Addr   Name         Access  Contents
=====  ===========  ======  ===============================================
0x02   STATUS       RW1C    bit 1 PROG_MAP_INVALID, bit 3 READ_MAP_INVALID
0x03   MAP_SEL      RW      bit 7 DIR, bits 6:0 SET
0x04   MAP_DATA_LO  RW      word bits 31:0
0x05   MAP_DATA_HI  RW      word bits 63:32
0x06   MAP_CMD      W       bit 0 WRITE, bit 1 READ, reads 0
=====  ===========  ======  ===============================================

MAP_SEL, MAP_DATA_LO and MAP_DATA_HI are held in the ``reg_clk`` domain, and
STATUS and MAP_CMD are performed in the core. Counted in ``reg_clk`` edges
after the rise of ``rp_req``, ``rp_ack`` is seen high by edge 2 for the
``reg_clk`` registers and by edge 16 for the core registers. After a reset
the count starts at edge b+3 of the register reset, and for a core access
at the first ``reg_clk`` edge after edge b+3 of the core reset (Escallonia-GLT
Interface Specification, section 8.1). A MAP_CMD write with both WRITE and READ set writes, and
one with neither changes nothing.

4.2 Loading a set
-----------------

Firmware loads a set with the four writes below. Each write must receive its
``rp_ack`` before the next request is raised.

====  ======  ===========  =======  ===========
Step  Access  Register     Address  Data
====  ======  ===========  =======  ===========
1     write   MAP_SEL      0x03     {DIR, SET}
2     write   MAP_DATA_LO  0x04     word[31:0]
3     write   MAP_DATA_HI  0x05     word[63:32]
4     write   MAP_CMD      0x06     0x00000001
====  ======  ===========  =======  ===========

{DIR, SET} places DIR in bit 7 and SET in bits 6:0. Steps 1 to 3 only load
registers of the ``reg_clk`` domain and can come in any order, but all three
must precede step 4. The set is stored and its valid bit set before the
``rp_ack`` of step 4. MAP_SEL and the data registers keep their values, so a
word that goes into further sets needs only steps 1 and 4 for each of them.

4.3 Reading a set back
----------------------

A set is read back with the accesses below.

====  ======  ===========  =======  ===========
Step  Access  Register     Address  Data
====  ======  ===========  =======  ===========
1     write   MAP_SEL      0x03     {DIR, SET}
2     write   MAP_CMD      0x06     0x00000002
3     read    MAP_DATA_LO  0x04     word[31:0]
4     read    MAP_DATA_HI  0x05     word[63:32]
====  ======  ===========  =======  ===========

The MAP_CMD write of step 2 loads both data registers with the stored word
before its ``rp_ack``. A read-back changes neither the valid bit nor the
datapath, and it returns the stored word of an invalid set as well. The word
of a set that has not been written since power-up is undefined. Note that a
read-back overwrites MAP_DATA_LO and MAP_DATA_HI, so a load that follows it
must write both again.

4.4 Example
-----------

The writes below load the TLC sets of section 3.3 as set 37 of both stores.

====  ======  ===========  =======  ==========
Step  Access  Register     Address  Data
====  ======  ===========  =======  ==========
1     write   MAP_SEL      0x03     0x00000025
2     write   MAP_DATA_LO  0x04     0x54672310
3     write   MAP_DATA_HI  0x05     0x54672310
4     write   MAP_CMD      0x06     0x00000001
5     write   MAP_SEL      0x03     0x000000A5
6     write   MAP_DATA_LO  0x04     0x45762310
7     write   MAP_DATA_HI  0x05     0x45762310
8     write   MAP_CMD      0x06     0x00000001
====  ======  ===========  =======  ==========

4.5 When a set takes effect
---------------------------

A datapath fetch has priority at the map store, and a register access waits
for at most one cycle, so loads and read-backs never delay a chunk. A chunk
uses its set as read by its own fetch. The program direction fetches once the
chunk's first beat has been written into the page buffer and the previous
chunk's set has been swapped in, and the read direction fetches as the
chunk's first beat enters. The set then serves the chunk to its last cell.
For a MAP_CMD write to the set that a chunk names, the word that the chunk
uses is given below.

================================================  ================================
MAP_CMD write                                     Word used by the chunk
================================================  ================================
``rp_ack`` before the chunk's first beat is       the new word
accepted
``rp_req`` after the chunk's last beat has left   the old word
the block
any other time                                    the old word with its old valid
                                                  state, or the new word, never a
                                                  mix of the two
================================================  ================================

To change the map of later chunks without this uncertainty, firmware loads
the new map into a set that no chunk in the block names and names that set in
the sideband of the later chunks. A set can be loaded again once the last
chunk that names it has left the block. The chunk counters show this
(PROG_CHUNKS at 0x07 and READ_CHUNKS at 0x08), because a counter increments
when the last beat of a chunk is taken by the sink.


5 Resets
========

The effect of each reset on the map state is given below.

========================  ===================  ==========================
Item                      Core reset (rst_n)   Register reset (reg_rst_n)
========================  ===================  ==========================
stored words              kept                 kept
valid bits                cleared              kept
MAP_SEL                   kept                 kept
MAP_DATA_LO, MAP_DATA_HI  kept                 kept
STATUS map-invalid bits   cleared              kept
========================  ===================  ==========================

After power-up the stored words and the three ``reg_clk`` registers are
undefined until written, and the first core reset clears the valid bits.
After every core reset each set in use must be loaded again before chunks
name it, or those chunks are flagged (section 6). A MAP_CMD write that meets
a core reset can be acknowledged while the reset is asserted and have its
valid bit cleared by it, so firmware loads the sets once the core reset has
ended. A MAP_CMD issued during a core reset waits and is performed after it.

A register reset abandons a MAP_CMD in flight without ``rp_ack``. The master
keeps ``rp_req`` high until an ``rp_ack``, so the request is taken again after
the reset and may be performed twice. Because MAP_SEL and the data registers
are kept, the repeat writes the same word into the same set.


6 Invalid sets
==============

A chunk that names a set whose valid bit is clear is still processed with the
word that the store holds, and it is delivered and counted as usual. It sets
the map-invalid bit of its direction in STATUS, as listed below.

===  ================  ========================================================
Bit  Name              Set by
===  ================  ========================================================
1    PROG_MAP_INVALID  a delivered program chunk whose forward set is invalid
3    READ_MAP_INVALID  a read chunk whose inverse set is invalid at its fetch,
                       delivered or dropped
===  ================  ========================================================

A bit stays set until firmware writes 1 to it, and an event in the cycle of
that write keeps it set. The program direction sets its bit as the chunk's set
is swapped in, which only a well-framed chunk reaches. The read direction sets
its bit at the fetch, so a misframed read chunk, which is dropped, can set it
too. After a core reset a flagged chunk uses the word loaded before the
reset. A chunk that names a set never written since power-up has undefined
output.


7 Verification
==============

The worked sets and the register sequences of this document are read by
``tests/test_map_store.py``, which runs them through the reference model and
checks the following:

* each pair of data words equals its table, and each table lists entries 0 to
  15 in order with their entry bits,
* the forward and inverse sets of each mode are inverse to each other, and
  their repeats and unused page bits are as section 3.1 states,
* adjacent level codes differ in one page bit in every mode, over the used
  level codes and over the whole inverse word,
* a chunk of random pages programmed with each forward set and read back
  with its inverse, both named in the sideband, returns the used pages, with
  zeros in the unused ones,
* the register addresses of section 4 are the model's, and the sequences of
  sections 4.2 to 4.4 store and read back each set, also with steps 1 to 3
  in every order and with steps 1 and 4 alone for a further set,
* the model keeps and clears the items of section 5 as its table gives,
* a chunk that names an invalid set is processed with the stored word and
  sets the map-invalid bit,
* the worked sets equal the model's sets for the four modes and the first
  four sets of each direction in the testbench's workload cases.

The testbench's workload run loads those sets through the register port,
sends them through the RTL with random pages and random level codes, the
unused codes included, and compares every output beat with the model. It
runs the two directions separately, so a round trip from pages to level codes
and back has been run in the model only. The timing of section 4.5 and the
reset and invalid-set behaviour at the ports are checked by the testbench's
maps and reset runs, not by the model test. The model has no state that a
register reset clears, so the register-reset column of section 5 rests on
those runs alone.
