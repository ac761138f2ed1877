====================================
Dobrich-XBAR interface specification
====================================

.. contents::
   :local:
   :depth: 1

1 Overview
==========

Dobrich-XBAR connects the eight decoder cores of one cluster to the eight
frame-store slices. Each core has a port tile (``dxb_tile``, instances
``u_tile0`` to ``u_tile7``) at the south edge of the block. Above the tiles,
the top level (``dxb_top``) holds the forward and response crossbars, the ring
wiring between the tiles, the APB3 register file and the reset synchronizers.

A core sends fetch commands, row-done messages and write flits, and receives
reference words. A fetch command waits in the tile until the picture that it
reads has been written far enough, and is then split into one read flit per
64-bit word. Read responses return to the core in issue order. Write flits go
to the slices unchanged apart from their source and epoch fields. A row-done
message travels round the ring of tiles, so that every tile knows how far each
picture has been written.

This document states what is seen at the ports and registers. It is the
contract for the testbench, for the cores and slices that connect to the
block, and for the tile as a hardened block.

All cycle numbers refer to the core clock ``clk``. A transfer on a
valid/ready channel takes place in every cycle in which valid and ready are
both high at the rising edge. A valid may be withdrawn, or its data changed,
before the transfer. The word "idle" means that no other traffic
competes for any buffer, credit or arbiter on the path.

2 Top-level ports
=================

2.1 Port list
-------------

The top's ports are listed below by interface. ``t`` is a core index and
``s`` a slice index, both 0 to 7.

=========================  =====  =====  ======  ==================================================
Port                       Dir    Width  Clock   Function
=========================  =====  =====  ======  ==================================================
``core<t>_cmd_valid``      in     1      clk     fetch command valid
``core<t>_cmd_ready``      out    1      clk     fetch command ready
``core<t>_cmd_data``       in     64     clk     fetch command (section 3.1)
``core<t>_done_valid``     in     1      clk     row-done valid
``core<t>_done_ready``     out    1      clk     row-done ready
``core<t>_done_data``      in     16     clk     row-done message (section 3.2)
``core<t>_wr_valid``       in     1      clk     write flit valid
``core<t>_wr_ready``       out    1      clk     write flit ready
``core<t>_wr_data``        in     80     clk     write flit (section 3.3)
``core<t>_ref_valid``      out    1      clk     reference word valid
``core<t>_ref_ready``      in     1      clk     reference word ready
``core<t>_ref_data``       out    72     clk     reference word (section 3.4)
``slc<s>_fwd_valid``       out    1      clk     forward flit valid
``slc<s>_fwd_flit``        out    80     clk     forward flit (section 3.5)
``slc<s>_fwd_credit``      in     1      clk     one forward credit returned by the slice
``slc<s>_rsp_valid``       in     1      clk     response valid
``slc<s>_rsp_data``        in     72     clk     response (section 3.6)
``slc<s>_rsp_credit``      out    1      clk     one response credit returned to the slice
``apb_psel``               in     1      pclk    APB3 select
``apb_penable``            in     1      pclk    APB3 enable
``apb_pwrite``             in     1      pclk    APB3 write
``apb_paddr``              in     12     pclk    APB3 byte address
``apb_pwdata``             in     32     pclk    APB3 write data
``apb_prdata``             out    32     pclk    APB3 read data
``apb_pready``             out    1      pclk    APB3 ready
``apb_pslverr``            out    1      pclk    APB3 slave error
``clk``                    in     1      --      core clock, 943 ps
``rst_n``                  in     1      async   core-domain reset, active low
``pclk``                   in     1      --      APB clock, 4.0 ns, asynchronous to ``clk``
``presetn``                in     1      async   APB-domain reset, active low
``scan_en``                in     1      --      scan shift enable
``test_mode``              in     1      --      test mode (section 6)
``scan_in``                in     16     clk     scan chain inputs
``scan_out``               out    16     clk     scan chain outputs
=========================  =====  =====  ======  ==================================================

The core ports of core ``t`` lie on the south edge under tile ``t``. The slice
ports lie on the north edge in slice order from west to east. The APB, clock,
reset and test ports lie on the west edge.

2.2 Port timing
---------------

Every port is timed against the clock given in the port list. The budgets
outside the block are given below. They count from the mean clock arrival at
the block's registers.

================  ==============  ===============
Interface         Input delay     Output delay
================  ==============  ===============
core ports        330 ps          330 ps
slice ports       470 ps          470 ps
APB3 ports        1.8 ns (pclk)   1.8 ns (pclk)
================  ==============  ===============

Every core and slice port is driven by a register or sampled by a register
inside the block. No ready output depends combinationally on a valid input,
and no output depends combinationally on any input.

3 Formats
=========

Bit 0 is the least significant bit in every table. Fields marked "reserved"
must be driven as 0 and are ignored where the block reads them. The block
passes a write flit's bits to the slice unchanged apart from its source and
epoch fields.

3.1 Fetch command
-----------------

A fetch command asks for a block of ``width`` words by ``height`` rows from
the picture named by a reference slot. A word is 64 bits (8 bytes) and the
horizontal position ``x`` counts words.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
3:0      slot        reference slot, index into the tile's base table
14:4     x           left word column of the block
26:15    y           top row of the block
29:27    width_m1    block width in words, minus 1 (1 to 8 words)
35:30    height_m1   block height in rows, minus 1 (1 to 64 rows)
41:36    cmd_id      command identifier, returned with every word
63:42    reserved
=======  ==========  ======================================================

3.2 Row-done message
--------------------

A core sends a row-done message when the rows of a picture up to and
including ``row`` have been written and the writes have been handed to the
write port. A row-done may be presented in the same cycle as the last
address flit of its rows is accepted, but not while such an address flit
still waits for ``core<t>_wr_ready``. Each picture is written by exactly one
core.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
11:0     row         last completed row
15:12    pic         picture id, 0 to 15
=======  ==========  ======================================================

3.3 Write flit from the core
----------------------------

A write is a burst of one address flit followed by ``count_m1 + 1`` data
flits, all for one 64-byte line. The core's write flit has the format of the
forward flit (section 3.5). The tile replaces the source field with its own
port number and the epoch field with its current write epoch, so the core
drives both as 0. Flits of two bursts are never interleaved on one write port.
A burst goes to the slice of its line by the hash of section 4.1, and its
data flits with it.

3.4 Reference word
------------------

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
63:0     data        reference word
69:64    cmd_id      the command's identifier
70       first       first word of the command
71       last        last word of the command
=======  ==========  ======================================================

3.5 Forward flit
----------------

Every forward flit carries a kind, its source port and 75 bits whose meaning
depends on the kind.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
79:78    kind        0 read, 1 write address, 2 write data; 3 is never sent
77:75    source      source port (core index) 0 to 7
74:0     payload     depends on the kind, see below
=======  ==========  ======================================================

Read flit (kind 0):

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
27:0     line        line address of the 64-byte line
66:64    word        word index within the line, 0 to 7
74:70    tag         reorder tag, 0 to ``ROB_DEPTH`` - 1
69:67    reserved
63:28    reserved
=======  ==========  ======================================================

Write address flit (kind 1):

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
27:0     line        line address of the 64-byte line
66:64    first_word  word index of the first data flit
69:67    count_m1    number of data flits, minus 1 (1 to 8)
74       epoch       write epoch (set by the tile)
73:70    reserved
63:28    reserved
=======  ==========  ======================================================

Write data flit (kind 2):

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
63:0     data        pixels of one word
71:64    byte_en     byte enables of the word
74:72    reserved
=======  ==========  ======================================================

The data flits of a burst write words ``first_word`` to
``first_word + count_m1`` of the line in order. ``first_word + count_m1``
must not exceed 7.

3.6 Response
------------

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
63:0     data        read data (ignored for a write acknowledgement)
68:64    tag         reorder tag of the read; 30 or 31 acknowledges one
                     write burst of epoch 0 or 1
71:69    dest        destination port, the source of the flit answered
=======  ==========  ======================================================

A slice sends exactly one response for each read flit, with the read's tag,
and exactly one acknowledgement (tag 30 plus the burst's epoch) for each write
burst, after the burst's data are written. Tags 28 and 29 are never used.

3.7 Picture base table entry
----------------------------

Each tile holds a base table of 16 entries, one per reference slot. An entry
is 63 bits wide.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
27:0     base        line address of word 0 of row 0
35:28    pitch       lines from one row to the next
47:36    last_row    last row of the picture
58:48    last_word   last word column of the picture
62:59    pic         picture id of the slot
=======  ==========  ======================================================

Every entry is 0 after reset.

4 Operation
===========

4.1 Fetch commands and the watermark
------------------------------------

A tile holds up to 16 fetch commands. A command is ready when the watermark
entry of its picture is valid and its row is at least the command's target
row::

    bottom = min(y + height_m1, last_row)
    target = min(bottom + margin, last_row)

``last_row`` and ``pic`` come from the slot's base table entry when the
command is accepted. ``margin`` is the interpolation margin in the control
register (section 5). Ready commands are issued oldest first, one at a time.
Two commands that wait on one watermark become ready in the same cycle and
are issued in the order in which they were accepted. A command that is
never ready stays in the queue, and ``core<t>_cmd_ready`` is low while all 16
entries are in use.

The tile splits an issued command into ``(width_m1 + 1) * (height_m1 + 1)``
read flits, one per word, in column order: every row of the leftmost word
column from top to bottom, then the next column, and so on. For the word in
column ``c`` and row ``r`` of the block (both from 0)::

    row     = min(y + r, last_row)
    column  = min(x + c, last_word)
    line    = base + row * pitch + column / 8      (28 bits, modulo 2^28)
    word    = column mod 8
    slice   = line[2:0] xor line[5:3] xor line[8:6]

Words beyond the picture's bottom or right edge thus repeat the last row or
column. ``base``, ``pitch`` and ``last_word`` are read from the base table when
the command is issued, so software must not rewrite a slot that a queued
command names.

4.2 Reference words and the reorder buffer
------------------------------------------

Each read flit takes one reorder tag, allocated in issue order. The tile
returns the words of every command in the order of section 4.1, and the
commands in their issue order, on ``core<t>_ref_*``. The first word of a
command has ``first`` set and the last word has ``last`` set (both for a
one-word command). The reorder buffer has ``ROB_DEPTH`` entries (28 in this
design). A tile that has no free tag stops issuing, and never refuses a
response. The word returned is the slice's response data for that read.

4.3 Writes, epochs and row-done messages
----------------------------------------

The tile keeps a current write epoch (0 after reset) and counts, for each
epoch, the bursts whose acknowledgement is still to come. A burst belongs to
the epoch current when its address flit is accepted at the write port. A
row-done message accepted at ``core<t>_done_*`` closes the current epoch, and
the epoch changes for the address flits accepted in later cycles. An address
flit accepted in the same cycle as a row-done belongs to the closed epoch.

A row-done message enters the ring only when every burst of the epoch that
it closed has been acknowledged. Later writes therefore never delay it. The
tile holds one row-done message at a time: ``core<t>_done_ready`` is low from
the cycle after a row-done is accepted until the message has entered the
ring. The tile stops accepting write address flits while 63 bursts of the
current epoch are outstanding. The data flits of a burst whose address flit
was accepted are never held back by the 63-burst limit.

Flits from one tile to one slice reach the slice in the order in which the
tile sends them. A tile may send read flits to a slice between the flits of a
write burst, so a slice collects each burst by its source port. The tile's
order between its read flits and its write flits is free: a core's fetch is
not ordered against the same core's writes. A core that reads rows it wrote
itself waits for its own row-done like any other reader.

4.4 Ring and watermark table
----------------------------

The ring connects the tiles in the order 0, 2, 4, 6, 7, 5, 3, 1 and back to
0. Each tile has one ring slot register, which drives ``ring_out``. A message
(source, picture id, row) moves one tile per cycle. A tile inserts its held
row-done message into its slot when its own earlier message is off the ring
and the incoming slot is empty, or when the incoming slot carries the tile's
own earlier message, which it removes in that cycle. A tile thus
has at most one message on the ring, and a message visits every other tile
once before its source removes it.

Each tile's watermark table has 16 entries of a valid bit and a 12-bit row.
A clear and a write of one entry in the same cycle leave it written.
At the tile's ports, a clear belongs to the cycle after its ``cfg_valid``.
The source writes the message's row into its own entry when it inserts the
message. Every other tile writes it in the cycle in which the message arrives
at its ``ring_in``, so a tile at ring distance ``d`` from the source writes
the entry ``d`` cycles after the source. Writing an entry sets its valid bit
and replaces its row. A core must send the row-done messages of one picture
in increasing row order.

4.5 Picture id reuse
--------------------

A picture id is reused in three steps, in this order:

1. Software retires the id once every core that writes the picture has had
   its last row-done for it accepted, and every fetch command that names
   the id has returned its last word.
2. Software writes the id to ``WM_CLEAR``. The watermark entry is cleared in
   every tile.
3. Software writes the base table entries that name the id for the new
   picture.

The clear is refused, with ``apb_pslverr`` high and no entry changed, while
any tile holds a row-done message for that id, either waiting at its
row-done port or travelling on the ring. A row-done accepted at a core port
at least 4 cycles before the clear reaches the register file is always seen.
For a row-done accepted later than that, the outcome may differ between
tiles: some tiles can keep the message's row while others are cleared. The
retire rule in step 1 keeps software out of that window.
A command that was already ready may still be issued in the cycle after a
clear takes effect.
Commands that wait on a cleared id stay in the queue until the new picture's
first row-done makes the entry valid again.

4.6 Credits and flow control
----------------------------

The slice channels use credits. After its reset ends, each receiver waits
``CREDIT_WAIT`` = 8 cycles and then hands out its initial credits, one per
cycle, on its credit wire. ``CREDIT_WAIT`` counts from the first ``clk`` edge
that samples ``rst_n`` high. A sender starts with no credits, and never
assumes a count.

The block sends a forward flit to slice ``s`` only while it holds a credit
of that slice. Each pulse on ``slc<s>_fwd_credit`` returns one credit. A slice
may hand out at most 15 credits. The block's own part of the credit loop is
4 cycles, so a slice that returns a credit ``k`` cycles after the flit
arrives needs at least ``k + 4`` credits for full rate (8 for ``k`` = 4).

The block hands slice ``s`` exactly ``RSP_DEPTH`` = 4 initial response credits
on ``slc<s>_rsp_credit``, and then one credit for every response that leaves
its buffer. The first of them is sampled at the 11th ``clk`` edge after the
first edge that samples ``rst_n`` high, and the others at the next three
edges. It returns at most one credit per cycle, so credits due in the
same cycle follow in later cycles. Once traffic stops, every slice holds its
initial ``RSP_DEPTH`` credits again. A slice sends a response only while it
holds a credit.

Inside the block, each tile's forward flits are guarded by a pooled credit
count for its input buffer in the top. The tile never refuses a response, so
responses to a tile need no credits.

4.7 Crossbar
------------

The forward crossbar carries flits from eight tiles to eight slices, and the
response crossbar responses from eight slices to eight tiles. Each output has
a round-robin arbiter. Flits from one input to one output keep their order;
flits from different inputs to one output are ordered by the arbiters.

The idle latencies are listed below. A write flit accepted at
``core<t>_wr_*`` in cycle ``n`` is held by the tile's forward register in
cycle ``n + 3`` and appears on ``slc<s>_fwd_*`` in cycle ``n + 7``. A
response on ``slc<s>_rsp_*`` in cycle ``m`` for the oldest outstanding read of
tile ``t``, with ``core<t>_ref_ready`` high, appears on ``core<t>_ref_*`` in
cycle ``m + 6``, of which the tile takes 3.

==============================  ==========  ==========  ==========
Path                            Tile        Crossbar    Total
==============================  ==========  ==========  ==========
write flit, core to slice       3           4           7
response, slice to core         3           3           6
==============================  ==========  ==========  ==========

The crossbar traversal is therefore 4 cycles forward and 3 cycles back,
against the specification's limit of 4 each way.

5 Registers
===========

The register file is reached over APB3. An access ends 5 ``pclk`` cycles
after its setup phase starts, or 6 when its setup phase starts in the cycle
right after the previous access ended or in the first ``pclk`` cycle after the
one in which ``presetn`` rises, and never later than 8 cycles while the core
domain is out of reset. ``apb_pready`` is high for one cycle, in the access
phase that ends the transfer. ``apb_pslverr`` is low in every cycle in which
``apb_pready`` is low. Addresses are byte addresses of
32-bit registers. Bits not listed read as 0 and are ignored on write. An
access to an address not listed ends with ``apb_pslverr`` high, a read then
returns 0 and a write changes nothing. A write to ``ID`` or ``STATUS`` changes
nothing and ends without ``apb_pslverr``.

=========  ==============  ======  =========================================
Address    Name            Access  Function
=========  ==============  ======  =========================================
0x000      ``ID``          RO      block identifier, 0x44584231
0x004      ``CTRL``        RW      control
0x008      ``STATUS``      RO      picture ids held by row-done messages
0x010      ``BASE_LO``     RW      base table entry, bits 31:0
0x014      ``BASE_HI``     RW      base table entry, bits 62:32
0x018      ``BASE_WRITE``  WO      writes the staged entry to one slot
0x020      ``WM_CLEAR``    WO      clears one watermark entry in every tile
=========  ==============  ======  =========================================

The fields of the registers are listed below.

===============  =======  =======  ==============================================
Register         Bits     Reset    Field
===============  =======  =======  ==============================================
``CTRL``         0        0        ``cg_open``: every data-register clock gate open
``CTRL``         7:4      3        ``margin``: interpolation margin in rows
``STATUS``       15:0     0        bit p set while a row-done for id p is held
``BASE_LO``      31:0     0        staged entry bits 31:0
``BASE_HI``      30:0     0        staged entry bits 62:32
``BASE_WRITE``   3:0      --       slot
``BASE_WRITE``   6:4      --       port (tile)
``WM_CLEAR``     3:0      --       picture id
===============  =======  =======  ==============================================

A write to ``BASE_WRITE`` copies ``BASE_HI`` and ``BASE_LO`` into the named
slot of the named tile's base table. The entry is in use from the 8th cycle
after the write completes on APB. A write to ``CTRL`` or ``WM_CLEAR`` is in
effect when it completes on APB. ``BASE_WRITE`` and ``WM_CLEAR`` read as 0.

While ``cg_open`` is set, the payload bits of every buffered flit, response,
write and reference word are not kept: reference data, write data, byte
enables, line addresses and reserved bits then carry arbitrary values. Kinds, sources,
destinations, tags, epochs, the ``first_word`` and ``count_m1`` fields of write
address flits, the ``cmd_id``, ``first`` and ``last`` fields of reference
words, valid bits, pointers and credits keep their function, so traffic runs
at full rate with correct ordering, burst framing and flow control. A read
may go to any slice. Data are correct again for transfers that enter the
block after ``cg_open`` is cleared.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

=========  ==============================  ==============================
Mode       ``test_mode``, ``scan_en``      Clocks
=========  ==============================  ==============================
func       0, 0                            ``clk`` 943 ps; ``pclk`` 4.0 ns,
                                           asynchronous
shift      1, 1                            ``clk`` 10 ns drives every
                                           register, the APB side included
=========  ==============================  ==============================

In test mode (``test_mode`` = 1) the APB side is clocked by ``clk``, and the
synchronized resets follow ``rst_n`` and ``presetn`` directly. Both levels use
full scan. ASAP7's scan flip-flop has only an inverted output, so a chain
inverts the data at every flip-flop. The top has 16 chains, and chains
``2t`` and ``2t + 1`` pass through tile ``t``. In functional mode ``scan_en``
and ``test_mode`` must be 0.

6.2 Resets
----------

=========  ==========  ==================  =====================================
Reset      Domain      Minimum length      Effect
=========  ==========  ==================  =====================================
rst_n      clk         16 clk cycles       every core-domain register
presetn    pclk        4 pclk cycles       the APB slave's pclk side
=========  ==========  ==================  =====================================

Both resets are asynchronous inputs. Each passes a two-stage synchronizer in
its own domain and then acts synchronously. The minimum length of ``rst_n``
covers its synchronizer, the two reset registers on the way to each tile
(section 6.3) and the two ``pclk`` cycles that the APB side takes to see it.

``rst_n`` is shared with the cores and the slices, so both ends of every core
and slice channel are reset together. A reset of ``rst_n`` alone clears every
queue, buffer, table, credit count and the ring, and discards every command,
write and response in the block. While it acts, every ``core<t>_*_ready`` is
low, ``core<t>_ref_valid`` and every ``slc<s>_fwd_valid`` are low, and no credit
is returned. An APB access whose setup phase starts 4 or more ``pclk`` cycles
after ``rst_n`` falls ends in its 3rd ``pclk`` cycle with ``apb_pslverr`` high
and ``apb_prdata`` 0, and changes nothing. An access already open when
``rst_n`` falls ends within 8 ``pclk`` cycles of its start, either normally or
with ``apb_pslverr``, and nothing that it wrote survives the reset. An access
whose setup phase starts less than 4 ``pclk`` cycles after ``rst_n`` falls
ends within 8 ``pclk`` cycles, normally or with ``apb_pslverr``, and nothing
that it wrote survives the reset. An access whose setup phase starts within
4 ``pclk`` cycles after ``rst_n`` rises may still be refused in the same way.
The register file is reset too, so ``CTRL`` returns to its reset value and
the base tables to 0.

A reset of ``presetn`` alone resets the APB slave. An access in progress is
dropped on the APB side, and ``apb_pready`` may still be raised for it in the
first 3 ``pclk`` cycles after ``presetn`` falls. A request is raised at the
``pclk`` edge that ends the setup phase, or at the next edge for an access of
6 cycles, if ``apb_psel`` is high at that edge, also in the first 2 ``pclk``
edges after ``presetn`` falls. If its request had already been raised, the core
domain acts on it exactly once. Otherwise it never reaches the core domain.
The block accepts a new access once the APB side has seen the core domain
finish the old one.

The synchronized reset reaches the tiles 4 cycles after ``rst_n`` falls. A
transfer accepted before then is discarded with the rest of the block's
state. After ``rst_n`` ends, the block's core ports accept transfers from
the 8th cycle on at the latest, and the credits of section 4.6 follow after
``CREDIT_WAIT``, counted from the first ``clk`` edge that samples ``rst_n``
high. An APB access in the first ``pclk`` cycle after ``presetn`` ends is
served normally.

6.3 Reset and clock distribution
--------------------------------

The top registers the synchronized core reset once near each tile, and the
tile registers it once more, so a tile leaves reset one cycle after the top.
Each crossbar input buffer, half and port register also registers it once
beside itself, so the crossbars leave reset one cycle after the register
file.
Release skew between the block and a slice of up to 4 cycles is covered by
``CREDIT_WAIT``.

7 Tile ports
============

The tile ``dxb_tile`` is hardened once and placed eight times. Its core ports
are those of section 2 without the core index. Its other ports are listed
below. Every tile port except ``ring_in_*`` is registered at the tile's edge.

=====================  =====  =====  ======================================================
Port                   Dir    Width  Function
=====================  =====  =====  ======================================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset from the top, active low
``port_id``            in     3      tile number, tied in the top
``xb_fwd_valid``       out    1      forward flit valid
``xb_fwd_dest``        out    3      destination slice
``xb_fwd_flit``        out    80     forward flit
``xb_fwd_credit``      in     2      0 to 2 credits returned by the top's input buffer
``xb_rsp_valid``       in     1      response valid
``xb_rsp_data``        in     72     response
``ring_in_valid``      in     1      incoming ring slot valid
``ring_in_src``        in     3      source of the incoming message
``ring_in_pic``        in     4      picture id of the incoming message
``ring_in_row``        in     12     row of the incoming message
``ring_out_valid``     out    1      slot register valid
``ring_out_src``       out    3      slot register source
``ring_out_pic``       out    4      slot register picture id
``ring_out_row``       out    12     slot register row
``done_hold``          out    16     bit p set while the tile holds a row-done for id p
``cfg_valid``          in     1      configuration command valid
``cfg_op``             in     2      0 base table write, 1 watermark clear
``cfg_port``           in     3      target tile of a base table write
``cfg_index``          in     4      slot or picture id
``cfg_data``           in     63     base table entry
``cfg_cg_open``        in     1      ``cg_open`` from ``CTRL``
``cfg_margin``         in     4      ``margin`` from ``CTRL``
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode
``scan_in``            in     2      scan chain inputs
``scan_out``           out    2      scan chain outputs
=====================  =====  =====  ======================================================

A base table write applies only in the tile whose ``port_id`` equals
``cfg_port``. A watermark clear applies in every tile. ``done_hold`` covers the
row-done held at the tile's port and the tile's message on the ring until
its source removes it.

The top's input buffer of each tile starts with no credits at the tile, and
hands out its ``FWD_DEPTH`` = 4 initial credits after ``CREDIT_WAIT``.
