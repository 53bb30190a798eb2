Kapfenberg-RTR interface specification
======================================

The router slice takes four 8b/10b lanes, checks and routes the frames they
carry, and writes each frame into one of four ring queues in external memory.
This note gives what is seen at the ports and registers of ``rtr_top`` and of
the port partition ``rtr_port``, fully enough to build a testbench from it.
Where two requests can meet on one address or resource, it gives the outcome
or says that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 8.333 ns
     - main clock, input
   * - ``clk_cfg``
     - 16.667 ns
     - ``clk_core`` divided by two inside the block; AXI, table writes
   * - ``clk_cfg_out``
     - 16.667 ns
     - ``clk_cfg`` forwarded on the west edge; the AXI master runs on it
   * - ``rx_clk0`` to ``rx_clk3``
     - 10.000 ns nominal, 9.998 to 10.002 ns
     - one per lane, asynchronous to everything else
   * - ``scan_clk``
     - 40 ns
     - shift only

``clk_core`` must run faster than every ``rx_clkN``. Each receive FIFO's read
side takes the synchronized write pointer once a ``clk_core`` cycle and
expects it to have moved by one step at most; the RTL asserts this.

AXI inputs are sampled, and AXI outputs and ``irq`` change, on the rising edge
of ``clk_cfg_out``. ``clk_cfg_out`` rises on a rising edge of ``clk_core``.

Every reset input is active low and asynchronous in assertion. Each leaves
through a two-stage synchronizer in every domain it clears. The minimum
asserted lengths below are what the block needs with all clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - all ``clk_core`` logic at both levels, both sides of every receive
       FIFO, every crosspoint, the credit counts; pauses ``clk_cfg`` (see
       below)
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - the AXI slave and every register, ring registers included
   * - ``rx_rst_nN``
     - 16 ``rx_clkN`` cycles
     - lane N's decoder and framer and both sides of lane N's receive FIFO

``clk_cfg`` and ``clk_cfg_out`` stop low from the third rising edge of
``clk_core`` after ``rst_core_n`` asserts. The divider is cleared synchronously, from a synchronized copy of the reset,
so every high and low phase of ``clk_cfg`` lasts at least one ``clk_core``
period. It restarts within four ``clk_core`` cycles after the reset is
released. The AXI side is not reset by ``rst_core_n``. A transfer in progress
waits and then completes.

No port accepts a transfer while the logic behind it is in reset:
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
``rst_cfg_n`` is asserted and for up to three ``clk_cfg`` cycles after;
``memN_valid`` is low while ``rst_core_n`` is asserted; lane symbols are
dropped while lane N's rx side or core side is in reset. After both are out of
reset the framer is out of frame, so data waits for the next SOF while count
sets are taken.

Lanes
-----

Each lane delivers two 10-bit symbols per ``rx_clkN`` cycle on
``rx_symN[19:0]``, sampled on the rising edge. ``rx_symN[9:0]`` is the
earlier symbol. Within a symbol bit 0 is ``a`` and bit 9 is ``j``, in the
order ``abcdei fghj`` of the 8b/10b code, so bits 5:0 carry the 6b sub-block
and bits 9:6 the 4b sub-block (Design of an 8b/10b codec in USB 3.0,
sections 1 and 3). A decoded byte has bit 0 as ``A`` and bit 7 as ``H``.

The decoder carries the running disparity from the first symbol to the second
and on to the next cycle. The code table binds: a symbol is valid only if it is the
encoding of one of the 256 data characters or 12 control characters of the
standard 8b/10b code at one of the two running disparities. A symbol that is
not is an invalid code. A valid symbol that is not the encoding at the current
running disparity is a disparity error. A control character with a disparity
error is an error and is not acted on (``line_err`` out of frame, ``code_err``
in a frame). Checks of the sub-blocks alone are not
enough, since they accept codes such as ``100011 1110``. The running disparity
is updated per sub-block by the standard rule, valid or not: a sub-block with
more ones than zeros, or ``000111`` or ``0011``, leaves it positive; one with
fewer ones, or ``111000`` or ``1100``, leaves it negative; any other balanced
sub-block leaves it unchanged. After a
reset the running disparity is negative, so the first symbols after a lane
reset can count as ``line_err``.

Control characters:

.. list-table::
   :header-rows: 1

   * - Name
     - Character
     - Meaning
   * - IDLE
     - K28.5
     - between frames
   * - COUNT
     - K28.1
     - starts a count set (between frames)
   * - SOF
     - K27.7
     - start of frame
   * - EOF
     - K29.7
     - end of frame
   * - ABORT
     - K30.7
     - the transmitter abandons the frame

Frames and count sets may start in either symbol of a cycle, and may follow
each other with no symbol between them.

Frame on the lane
~~~~~~~~~~~~~~~~~

A frame is SOF, L bytes, EOF, with 8 <= L <= 512.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - logical address
   * - 1
     - COUNT: bits 4:0 are the transmitter's count of credit blocks spent
       before this frame, modulo 32; bits 7:5 are zero
   * - 2
     - tag, copied to memory
   * - 3
     - reserved, not delivered
   * - 4 to L-3
     - payload, P = L - 6 bytes
   * - L-2, L-1
     - CRC-16, high byte first

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion, over bytes 0 to L-3, each byte taken most
significant bit first. A frame is good when the same CRC over all L bytes is
zero. The check value of the ASCII string ``123456789`` is 0x29B1.

The framer packs bytes into 32-bit words, first byte in bits 7:0. The CRC
check handles 32 bits per ``clk_core`` cycle with byte enables on the last
word.

A frame costs ``ceil(L / 64)`` credit blocks (1 to 8).

Count set
~~~~~~~~~

Between frames the transmitter sends COUNT, C, ~C, where C is its count of
credit blocks spent, modulo 32, in bits 4:0 with bits 7:5 zero. A set is taken
only if all three symbols decode with no error, the second and third bytes are
complements, and bits 7:5 of C are zero. A control character in place of C or
~C ends the set and is then taken as out of frame. An idle transmitter sends a count set
at least once every 32 cycles. A count set inside a frame is a code error.

Frame outcomes
~~~~~~~~~~~~~~

Each frame ends in exactly one outcome, counted in the lane's counter of that
name. The first that applies wins.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Credits
   * - ``code_err``
     - an invalid code, disparity error, or control character other than EOF
       or ABORT between SOF and EOF (a SOF also starts a new frame)
     - none at once
   * - ``abort``
     - ABORT before EOF
     - none at once
   * - ``oversize``
     - more than 512 bytes before EOF; later bytes are ignored up to EOF
     - none at once
   * - ``crc_err``
     - L < 8, or the CRC is not zero
     - none at once
   * - ``no_route``
     - good CRC, but the table has no live half or the entry is invalid
     - cost returned
   * - ``frame_ok``
     - good CRC and a valid route: the frame is committed to its crosspoint
     - cost returned when read out

A frame cut by ``rx_rst_nN`` after its header reached the core side ends as
``abort``. A frame that finds no free block in its crosspoint, which only a
transmitter spending more than its credits can cause, ends as ``oversize``
and its count is not trusted; a held block is never overwritten.

After ``code_err`` and ``abort`` the framer is out of frame: the rest of the
frame, its EOF included, is ignored, and the next SOF or count set is taken as
usual. This keeps the count sets flowing after an error, so a lane whose
credits were all spent on bad frames recovers. Out of frame only SOF and count
sets are acted on. Data characters and other control characters are ignored,
and an invalid code or a disparity error is counted in ``line_err``. That
counter counts an ``rx_clkN`` cycle with an error when no error was counted in
the three ``rx_clkN`` cycles before it, so a burst may be counted as fewer.

A frame cut by ``rst_core_n`` has no outcome, and an outcome in the last 16
``clk_core`` cycles before the reset may go uncounted.

Credits and the link
--------------------

Each lane holds 16 credits after its link comes up, which is one crosspoint's
capacity. The transmitter spends ``ceil(L / 64)`` credits when it starts a
frame and never starts one without enough.

``rx_creditN[4:0]`` is a Gray-coded count of blocks returned since the link
came up. It changes on ``clk_core``, steps by one at most once in four
``clk_core`` cycles, and so is safe for a two-flop synchronizer in the
transmitter. A frame's blocks are returned after its last word has been read
from the crosspoint, or when it ends as ``no_route``.

Blocks of frames that were lost or discarded without a return are recovered
from trusted counts. A count is trusted when it is the COUNT byte of a frame
with a good CRC, or a taken count set. The core keeps an expected count E for
each lane, cleared while the link is low. For each trusted count C, in lane
order:

* M = (C - E) mod 32. If 1 <= M <= 16, M blocks are returned, ``lost`` is
  counted once and E becomes C. If M > 16, nothing is returned, ``lost`` is
  counted once and E is kept, so a count that went backwards can never return
  the same blocks twice.
* For a frame with a good CRC, E then grows by the frame's cost.

``rx_linkN`` falls as soon as ``rst_core_n`` or ``rx_rst_nN`` is asserted,
and stays low while either side of lane N's receive FIFO is being flushed. It
rises on the first ``clk_core`` edge at which lane N's FIFO is empty, no frame
of lane N is held in any crosspoint and 8 cycles have passed since the flush
ended, so that the rx side is out of reset before the transmitter sends. While
it is low the credit count and E are cleared. Count sets are ignored while
``rx_linkN`` is low and for 63 ``clk_core`` cycles after it rises, since a set
sent before the transmitter saw the link carries its old count; frame COUNT
bytes are used at once. A lane whose frames wait behind a disabled ring keeps ``rx_linkN`` low after
its own reset until software enables the ring and the frames leave. When the
transmitter sees ``rx_linkN`` low it
ends any frame with ABORT, and when it sees it high again it starts from 16
credits and a count of zero. ``rx_linkN`` changes on ``clk_core``.

Partition to top
----------------

``rtr_port`` has these ports. D is the destination, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - north
     - core clock and reset
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     -
     - north
     - configuration clock and reset
   * - ``xp_req[3:0]``
     - out
     - clk_core
     - north
     - crosspoint D holds a committed frame whose words are not all granted
   * - ``xp_last[3:0]``
     - out
     - clk_core
     - north
     - the next word that a grant of D takes is its frame's last
   * - ``xp_gnt[3:0]``
     - in
     - clk_core
     - north
     - take one word from crosspoint D in this cycle
   * - ``xp_data0`` to ``xp_data3`` [31:0]
     - out
     - clk_core
     - north
     - the word taken two cycles earlier
   * - ``xp_valid[3:0]``
     - out
     - clk_core
     - north
     - ``xp_dataD`` holds a word
   * - ``tbl_wr_en``, ``tbl_wr_addr[7:0]``, ``tbl_wr_data[15:0]``
     - in
     - clk_cfg
     - north
     - write one entry of the shadow half
   * - ``tbl_live``, ``tbl_valid``
     - in
     - clk_core
     - north
     - live half, and whether any half is live
   * - ``stat_event[7:0]``
     - out
     - clk_core
     - north
     - one-cycle pulse per frame outcome or count event
   * - ``rx_clk``, ``rx_rst_n``, ``rx_sym[19:0]``
     - in
     - rx_clk
     - south
     - lane
   * - ``rx_credit[4:0]``, ``rx_link``
     - out
     - clk_core
     - south
     - credits and link
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[2:0]``
     - in
     -
     - south
     - test
   * - ``scan_out[2:0]``
     - out
     -
     - south
     - test

A grant in cycle n takes one word. The first word of a frame is its memory
header word, built from the descriptor; the rest are body words read from the
SRAM. The word leaves on ``xp_dataD`` with ``xp_valid[D]`` in cycle n+2. The
top grants D only while ``xp_req[D]`` is high. ``xp_req`` and ``xp_last``
already account for a grant in the cycle before, so a frame can follow the
previous one from the same crosspoint with no gap.

``stat_event`` bits: 0 ``frame_ok``, 1 ``crc_err``, 2 ``code_err``, 3
``abort``, 4 ``oversize``, 5 ``no_route``, 6 ``lost``, 7 ``line_err``. The top counts
every pulse, in consecutive cycles too. The partition spaces the pulses of one
bit four cycles apart and queues up to three, so only a flood of outcomes
faster than one per four cycles for longer than that (repeated SOFs, say) can
be under-counted.

Memory write ports
------------------

Each output D writes frames into a ring in external memory through
``memD_valid``, ``memD_ready``, ``memD_addr[23:0]`` (a word address) and
``memD_data[38:0]``. A word is transferred on a rising edge of ``clk_core``
where valid and ready are both high. While valid is high and ready is low,
valid, address and data stay unchanged. Valid never depends on ready in the
same cycle.

A frame is written as its header word, then ``ceil(P / 4)`` body words:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Content
   * - 8:0
     - payload bytes P
   * - 11:9
     - zero
   * - 13:12
     - source lane
   * - 15:14
     - zero
   * - 23:16
     - logical address
   * - 31:24
     - tag

Body words carry the payload, first byte in bits 7:0. Bytes past P in the last
word are zero.

``memD_data[31:0]`` is the word. Bits 38:32 are its (39,32) SEC-DED check
bits: the 32 data bits fill, in order from bit 0, positions 3, 5, 6, 7, 9 to
15, 17 to 31 and 33 to 38 of a 38-position Hamming code. Bit 32+i (i = 0 to 5)
is the XOR of the data bits whose position has bit i set. Bit 38 is the XOR of
all 38 other bits.

Throughput: each output delivers one word per ``clk_core`` cycle while any
crosspoint of its destination holds a committed frame, its ring has room and
is enabled, and ``memD_ready`` is high.

Arbitration
~~~~~~~~~~~

Each output's arbiter chooses among the four crosspoints of its destination,
one per lane. It holds its choice for a whole frame and moves to the next
frame with no idle cycle. ``CTRL.arb_rr[D]`` = 0 gives fixed priority, lowest
lane first; 1 gives round robin, starting after the lane granted last (lane 3
after ``rst_core_n``, so lane 0 comes first). The arbiter chooses a frame when
it grants the frame's first word. A change of the mode bit takes effect at the
next frame boundary.

Latency
~~~~~~~

A header word leaving the receive FIFO is written into its crosspoint within 5
``clk_core`` cycles. A grant reaches the memory port within 7 cycles when
``memD_ready`` is high. Other latencies are not specified.

Ring queues
~~~~~~~~~~~

Ring D is set by ``RING_BASE`` and ``RING_SIZE`` (words). The word at offset
``o`` is written to address ``RING_BASE + o``. Software consumes words and
writes their end as ``RING_HEAD``. The block writes words at the write
pointer, which never reaches ``RING_HEAD - 1`` modulo ``RING_SIZE``; a word
that would is held until the head moves (the ring is full). ``RING_TAIL`` is
the offset after the last word of the last frame whose every word the memory
port has accepted. Every word before ``RING_TAIL`` is in memory.

Setting ``RING_CTRL.enable`` from 0 to 1 sets the write pointer and
``RING_TAIL`` to ``RING_HEAD``. While a ring is disabled its output takes no
new frame. Clearing the enable, by a write or by either reset, drops the
rest of every frame that the output has started and whose words do not all
have an address yet (at most four frames): their words that have no address
yet are read from the crosspoint and discarded, and ``RING_DROPS`` counts each.
Words that already have an address are still written, except under
``rst_core_n``. After the response of a
write that clears the enable, the output writes at most the one word already
at its port. A frame whose every word has its address when a write clears the
enable is not dropped: ``RING_TAIL`` covers it once its last word is accepted.
``RING_TAIL`` never covers a dropped frame. ``RING_DROPS`` saturates at 0xFFFF and does not count a frame
lost to a reset.

``RING_BASE``, ``RING_SIZE``, ``RING_HEAD`` and ``RING_DROPS`` are software
state and are reset only by ``rst_cfg_n``. The ring logic runs on
``clk_core`` and sees ``rst_cfg_n`` through a synchronizer, two ``clk_core``
cycles after it asserts, so that no register clears under a word in flight.
Up to three words per output that already had their address are still written
into the old ring, and a frame that ends that way does not move
``RING_TAIL`` or set its interrupt bit. A counter clear takes the pulses of
the two ``clk_core`` cycles before its ``clk_cfg`` edge with it. ``rst_core_n`` alone discards
everything in flight in the core, keeps them, clears the enable and sets the
write pointer and ``RING_TAIL`` to ``RING_HEAD``, so no stale word is ever
presented as new. A ring holds at most ``RING_SIZE - 1`` words.

``RING_BASE`` and ``RING_SIZE`` can be written only while the ring is
disabled; a write while it is enabled is ignored and answered OKAY. The ring
needs ``256 <= RING_SIZE`` and ``RING_BASE + RING_SIZE <= 2^24``, and
``RING_HEAD < RING_SIZE``. Outside these the behaviour is not specified, and
so is the content of a table entry that was never written.

Routing table
-------------

Each partition has a table of 256 entries in two halves. Lookups read the
live half; AXI writes go to the other (shadow) half. An entry is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15
     - valid
   * - 14:2
     - zero
   * - 1:0
     - destination

``TBL_CMD`` bit N written as 1 swaps partition N: the shadow half becomes
live, and the table becomes valid. The swap takes effect in ``clk_core``
before the write response. A lookup uses the half that is live in the cycle
the lookup address is registered, so frames whose header leaves the FIFO
after the response use the new half. A table write's response rises on the
``clk_cfg`` edge that writes the entry into the SRAM, and the AXI slave takes
one write at a time, so a swap never meets a table write in flight. A lookup
and a table write never touch the same half. A swap or a table write that
meets an ``rst_cfg_n`` assertion takes effect whole or not at all.

``rst_core_n`` alone clears ``tbl_valid`` only: the live half is kept, so a
table rewrite in progress stays in the shadow half, and frames end as
``no_route`` until the next swap. The live half select is set to 0 only when
``rst_core_n`` and ``rst_cfg_n`` are asserted together for at least one
``clk_core`` cycle.

AXI4-Lite
---------

Ports: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[12:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[12:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``irq``, ``rst_cfg_n`` and ``clk_cfg_out``.

The slave takes one write and one read at a time; address and data of a write
may arrive in either order. A write with any ``axi_wstrb`` bit clear changes
nothing and is answered SLVERR (2). An unmapped address is answered SLVERR,
and a read of one returns zero. If a read and a write of one register are
accepted in the same cycle, the read returns the value before the write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x52545202 (register map revision 2)
   * - 0x0004
     - ``CTRL``
     - RW
     - 3:0 ``arb_rr`` per output
   * - 0x0008
     - ``IRQ_STATUS``
     - R, W1C
     - 3:0 a frame reached ``RING_TAIL`` of ring D; 7:4 a frame of lane N was
       discarded (any outcome but ``frame_ok``)
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 7:0
   * - 0x0010
     - ``TBL_CMD``
     - R, W
     - write: 3:0 swap partition N; read: 3:0 live half, 7:4 table valid
   * - 0x0014
     - ``LINK``
     - R
     - 3:0 ``rx_linkN``
   * - 0x0100 + 0x20 D
     - ``RING_BASE``
     - RW
     - 23:0
   * - 0x0104 + 0x20 D
     - ``RING_SIZE``
     - RW
     - 23:0
   * - 0x0108 + 0x20 D
     - ``RING_HEAD``
     - RW
     - 23:0
   * - 0x010C + 0x20 D
     - ``RING_TAIL``
     - R
     - 23:0
   * - 0x0110 + 0x20 D
     - ``RING_CTRL``
     - RW
     - 0 enable
   * - 0x0114 + 0x20 D
     - ``RING_DROPS``
     - R, W clears
     - 15:0 frames dropped by a cleared enable
   * - 0x0200 + 0x20 N + 4 k
     - counters
     - R, W clears
     - 15:0, saturating; k = 0 ``frame_ok``, 1 ``crc_err``, 2 ``code_err``,
       3 ``abort``, 4 ``oversize``, 5 ``no_route``, 6 ``lost``, 7
       ``line_err``
   * - 0x1000 to 0x1FFF
     - table
     - W
     - partition ``addr[11:10]``, entry ``addr[9:2]``, ``wdata[15:0]``; reads
       return zero with OKAY

Address bits 1:0 are ignored. Bits not listed read as zero, and writes to
them are ignored. A write to a read-only register (``ID``,
``LINK`` or a ring's ``RING_TAIL``) changes nothing and is answered SLVERR.
Every other write keeps its response, so a write of ``RING_BASE`` or
``RING_SIZE`` while the ring is enabled is still answered OKAY and ignored.

The register map has had two revisions. Software reads the revision in the
low byte of ``ID``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - ``ID``
     - Change
   * - 1
     - 1.0 to 1.5
     - 0x52545201
     - first issue; a write to a read-only register was answered OKAY
   * - 2
     - 1.6
     - 0x52545202
     - a write to a read-only register is answered SLVERR, because software
       must see an error on a write that cannot take effect; ``ID`` changes so
       that software can tell this block from release 1.5's

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
``IRQ_STATUS`` bits set on their event and clear when written with 1; an
event in the same cycle as the clear keeps the bit set. A counter write and an
event in the same cycle leave the counter at zero. Reset values are zero,
except ``ID``. Every register but the table state is reset by ``rst_cfg_n``; the live half
and ``tbl_valid`` follow the rules of the routing table section. ``rst_core_n``
alone changes only ``RING_CTRL.enable``, ``RING_TAIL``, ``TBL_CMD`` bits 7:4 and the
read-only ``LINK`` as stated above.

Test
----

``rtr_top`` has ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[13:0]``
and ``scan_out[13:0]``. Chain 3N+k is partition N's chain k (0 ``clk_core``,
1 ``rx_clk``, 2 ``clk_cfg``); chain 12 is the top's ``clk_core`` logic and 13
its ``clk_cfg`` logic. In functional use ``scan_mode`` and ``scan_en`` are 0.
