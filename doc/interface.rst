Camas-BFI interface
===================

This document specifies what is seen at the ports of ``bfi``: the ports, the
element and beam streams, the registers, the resets, and the outcome wherever
two requests can meet on one address or resource.
Processing and number formats are specified in the plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - processing clock, 8.771 ns (base), 8.474 ns (``eco118``)
   * - ``axi_clk``
     - in
     - 1
     - 
     - west
     - ``core_clk`` divided by 2, phase aligned at the ports
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI reset, active low
   * - ``elem_valid``
     - in
     - 1
     - core
     - south
     - element word valid
   * - ``elem_data``
     - in
     - 36
     - core
     - south
     - {tag[3:0], q[15:0], i[15:0]}
   * - ``beam_valid``
     - out
     - 1
     - core
     - north
     - beam beat valid
   * - ``beam_ready``
     - in
     - 1
     - core
     - north
     - image formation takes the beat
   * - ``beam_data``
     - out
     - 40
     - core
     - north
     - {exponent[4:0], band, beam[3:0], q[14:0], i[14:0]}
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi
     - west
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi
     - west
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi
     - west
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi
     - west
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi
     - west
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - west
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - west
     - scan chains; ``scan_out`` is low until scan insertion

In functional use ``scan_en`` and ``test_mode`` must be held low and
``scan_in`` is ignored.

Element stream
--------------

A word is taken at every rising edge of ``core_clk`` at which ``elem_valid`` is
high.
There is no ready: the block takes a word in any cycle, and it is the source's
duty to deliver one block (3,072 words) no faster than the engine finishes one.
Words carry the element tag and come in element order 0 to 15, one sample time
after another.

The input writer follows the stream in one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - on a word
   * - idle (``CTRL.ENABLE`` clear)
     - ignored
   * - sync
     - a word with tag 0 starts a new block as sample 64 of element 0, and the
       block's samples 0 to 63 are zero on every element; other words are
       ignored
   * - filling
     - a word with the expected tag is stored as the next sample; any other tag
       sets ``STATUS.TAG_ERROR``, discards the partial block and returns to
       sync, in which the same word starts a new block if its tag is 0
   * - complete (a full block waits for the engine)
     - sets ``STATUS.OVERRUN`` and is discarded; every such word does so, and the
       writer returns to sync once the waiting block has been taken

The writer enters sync when ``CTRL.ENABLE`` changes from 0 to 1, after a core
reset while ``CTRL.ENABLE`` is set, after an overrun and after a tag error.
A write of 1 while ``CTRL.ENABLE`` is set has no effect.
A block is complete when samples 64 to 255 of all 16 elements are stored.
Its last 64 samples of each element are kept, and the next block, if it follows
without a restart, takes them as its samples 0 to 63.
A complete block is handed to the engine (the set swap) in the cycle after it is
complete, or in the cycle after the last beat of the block before it has been
taken, and the writer goes on filling the other set with the next word.
The engine starts on the block in the cycle of the set swap, or up to four
cycles later while a coefficient access finishes (Where requests meet).

A write of ``CTRL.ENABLE`` applies to the word taken at the ``axi_clk`` edge at
which it is carried out and to a set swap due at that edge.
The clear by ``axi_rst_n`` acts at edge 2 of its assertion.
Clearing ``CTRL.ENABLE`` returns the writer to idle at once and discards a
partial or waiting block, and a block whose start waits for a coefficient
access.
A block that the engine has started is finished and sent.

Beam stream
-----------

``beam_valid`` and ``beam_data`` hold a beat until ``beam_ready`` is high at a
rising edge of ``core_clk``.
``beam_ready`` may be held low for any time.
It stalls the output alone, and the engine goes on with the block, but the block
is not finished until its last beat has been taken, so a long stall turns the
next complete block into an overrun.

.. list-table:: beam_data
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 39:35
     - exponent
     - scale of the beat's I and Q (plan, Block floating point)
   * - 34
     - band
     - 0 low band, 1 high band
   * - 33:30
     - beam
     - beam index, the spatial FFT bin 0 to 15
   * - 29:15
     - q
     - 15-bit two's complement
   * - 14:0
     - i
     - 15-bit two's complement

Each block gives 3,072 beats: 16 beams, for each of them range samples 0 to 95,
and for each sample band 0 then band 1.
Beams leave in the order 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15.
Blocks leave in the order they were received, and beats of one block never
interleave with those of another.

AXI4-Lite slave
---------------

The slave implements the AXI4-Lite protocol on ``axi_clk`` with 12-bit byte
addresses and 32-bit data.
Addresses are word aligned (bits 1:0 are ignored).
The write address and write data channels are taken independently, each when
its ready is high, and the write is carried out once both have been taken.
``s_axi_awready`` is high while no write address waits and no write response is
outstanding, and ``s_axi_wready`` while no write data waits and no write
response is outstanding.
``s_axi_arready`` is high while no read response is outstanding.
A register access is carried out at the ``axi_clk`` edge after its request
completes, and its response is valid from the edge after that.
A register write whose request completes while a coefficient read waits for its
answer is carried out at the edge from which that read's response is valid.
Coefficient accesses answer once the core has carried them out or refused them.
Reserved bits read 0.
``s_axi_wstrb`` selects the bytes written in every writable register, the W1C
bits of ``STATUS`` included.

Responses are OKAY (0) or SLVERR (2).
SLVERR answers a refused coefficient access and any access to an address not in
the map, which has no effect and reads 0, as does a refused coefficient read.
Writes to read-only registers and fields have no effect and answer OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4246_4901
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: take blocks from the element stream
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY`` (RO): from the engine's start on a block until the last
       beat of that block has been taken; [1] ``OVERRUN`` (W1C);
       [2] ``TAG_ERROR`` (W1C); [3] ``CORE_RESET`` (RO): the core is in reset
   * - 0x00C
     - ``BLOCK_COUNT``
     - RO
     - 0
     - [15:0] blocks whose last beat has been taken, since the last core reset,
       wrapping
   * - 0x010
     - ``COEF_ADDR``
     - RW
     - 0
     - [8:0] word address in the coefficient memory
   * - 0x014
     - ``COEF_WDATA_LO``
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x018
     - ``COEF_WDATA_HI``
     - RW
     - 0
     - bits 63:32 of the word to write; a write of this register also writes
       {``COEF_WDATA_HI``, ``COEF_WDATA_LO``} to the coefficient memory at
       ``COEF_ADDR``
   * - 0x01C
     - ``COEF_RDATA_LO``
     - RO
     - 0
     - a read of this register reads the word at ``COEF_ADDR`` from the
       coefficient memory and returns its bits 31:0
   * - 0x020
     - ``COEF_RDATA_HI``
     - RO
     - 0
     - bits 63:32 of the word that the last carried-out read fetched
   * - 0x024
     - ``CONFIG``
     - RO
     - 
     - [1:0] ``BUTTERFLY_UNITS``

The two accesses that reach the coefficient memory are the write of
``COEF_WDATA_HI`` and the read of ``COEF_RDATA_LO``.
Each is carried out only while ``STATUS.BUSY`` and ``STATUS.CORE_RESET`` are
clear, and is then answered OKAY and followed by an increment of ``COEF_ADDR``
(wrapping at 512).
Otherwise it is answered SLVERR and changes nothing, ``COEF_ADDR`` included.
Around the last word of a block and the last beat of a block in the engine the
core decides instead, as given in Where requests meet, also for an access that
waits behind another one.
The bytes that ``s_axi_wstrb`` leaves out of a ``COEF_WDATA_HI`` write keep the
register's previous value, and the memory receives the register's new value.

``STATUS.OVERRUN`` and ``STATUS.TAG_ERROR`` are set by their events and cleared
by writing 1.
An overrun or a tag error sets its bit at the first ``axi_clk`` edge at least
six ``core_clk`` cycles after the edge that took its word; of events of one kind
in consecutive cycles only the first, the third and so on do so, and the others
set nothing of their own.
``BUSY`` is set just after the ``core_clk`` edge that follows the engine's start
on a block.
It is cleared, and ``BLOCK_COUNT`` counts the block, just after the ``core_clk``
edge that follows the block's last beat.
``OVERRUN``, ``TAG_ERROR``, ``CTRL`` and the coefficient address and data
registers belong to the AXI side, so only ``axi_rst_n`` clears them.

Loading coefficients
~~~~~~~~~~~~~~~~~~~~

With ``CTRL.ENABLE`` clear and ``STATUS.BUSY`` clear, software writes
``COEF_ADDR`` once and then, for each word, ``COEF_WDATA_LO`` and
``COEF_WDATA_HI``.
Read-back is a read of ``COEF_RDATA_LO`` and then of ``COEF_RDATA_HI`` for each
word.
The contents of the memory are given in the plan (Coefficient memory).
Nothing resets the coefficient memory.

Resets
------

Each reset is synchronized into its own domain by three flops that sample the
port, so the domain enters and leaves reset a fixed number of edges after the
port changes.
In the table, edge 0 is the first rising edge of the domain's clock that samples
the new level of the reset port.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - domain enters reset (every flop of the domain, except that the event
       toggles of the core are cleared by ``axi_rst_n``)
     - just after edge 2 of assertion
   * - domain leaves reset
     - just after edge 2 of release
   * - first element word taken after ``core_rst_n`` release
     - edge 3 of release, on ``core_clk``
   * - first AXI handshake after ``axi_rst_n`` release
     - edge 4 of release, on ``axi_clk`` (the readies rise at edge 3)
   * - ``STATUS.CORE_RESET`` set, on ``axi_clk``
     - just after edge 2 of ``core_rst_n`` assertion, counted on ``axi_clk``
   * - ``STATUS.CORE_RESET`` cleared, on ``axi_clk``
     - just after edge 2 of ``core_rst_n`` release, counted on ``axi_clk``

A coefficient access is refused if ``STATUS.CORE_RESET`` is set at the
``axi_clk`` edge at which its request is complete (the later of the address and
data handshakes for a write, the address handshake for a read).
A coefficient access whose request completes while the core is in reset is
refused with no effect, also before ``STATUS.CORE_RESET`` is set.
The first coefficient access that is carried out after ``core_rst_n`` is released
is therefore one whose request completes at ``axi_clk`` edge 3 of the release.

``core_rst_n`` alone returns the writer, the scheduler, the engine and the beam
reader to idle, discards the partial block, the waiting block and the block in
the engine, clears ``BLOCK_COUNT`` and drives ``beam_valid`` low.
Words are ignored from edge 2 of a ``core_rst_n`` assertion, and the last word
that the writer handles is the one at edge 1.
An overrun or a tag error of that word or of an earlier one still sets its
``STATUS`` bit.
Registers on the AXI side keep their values, so with ``CTRL.ENABLE`` set the
writer enters sync when the core leaves reset, and the first block after the
reset has zero overlap.
The coefficient memory keeps its contents.

``axi_rst_n`` alone returns the AXI slave and its registers to their reset
values and holds every AXI ready low while the AXI side is in reset.
``CTRL.ENABLE`` is then clear, so the writer returns to idle and the engine
stops after the block in flight, which is sent.
A response outstanding at the reset is lost, and a coefficient access that the
core had already carried out stays done.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one register carried out in the same ``axi_clk`` cycle
     - the read returns the value from before the write
   * - coefficient accesses whose requests complete in different cycles
     - they are carried out in the order in which their requests complete
   * - a coefficient write and a coefficient read complete their requests in the
       same cycle
     - the write is carried out first and the read then uses the incremented
       ``COEF_ADDR``
   * - a ``STATUS`` W1C write in the cycle of a new event of that bit
     - the bit stays set
   * - a coefficient access while a block is in the engine
     - SLVERR, no effect
   * - a coefficient access whose request completes just before the last word
       of a block, with the engine idle
     - an access whose request completes ``k`` cycles before the edge that
       takes the last word, for ``k`` from 1 to 4, is carried out, and the
       engine starts on the block ``5 - k`` cycles after the set swap; one that
       completes at that edge or later is refused; the writer swaps sets on
       time in every case
   * - a coefficient access whose request completes just before the last beat
       of the block in the engine, with a complete block waiting
     - an access whose request completes one cycle before the edge that takes
       the last beat is carried out, and the engine starts on the waiting block
       four cycles after the set swap; one that completes at that edge or later
       is refused; the writer swaps sets on time in every case
   * - an access that waits behind another one (a coefficient access not yet
       answered, or, for a coefficient read, a write whose request completes in
       the same cycle), near the last word or the last beat
     - as in the two rows above, with ``k`` counted from two ``core_clk``
       cycles before the edge from which that access's response is valid, also
       where this brings an earlier access into the row
   * - a coefficient access pending when the core enters reset
     - SLVERR; a write that had already reached the memory is kept
   * - a coefficient access while ``STATUS.CORE_RESET`` is set
     - SLVERR, no effect
   * - the last word of a block and the set swap
     - the swap follows the last word; the next word goes to the other set,
       also while the engine's start waits for a coefficient access
   * - a word while a complete block waits for the engine
     - overrun: the word is discarded and the writer restarts at tag 0 with zero
       overlap after the swap
   * - ``beam_ready`` low
     - the beat is held; the engine goes on; the block ends with its last beat
   * - ``CTRL.ENABLE`` cleared during a block
     - the writer stops at once and discards its partial or waiting block; the
       engine finishes the block it has
   * - ``CTRL.ENABLE`` set while a block is in the engine
     - the writer enters sync; the engine is not affected
