Interface of slice_conceal
==========================

This note gives what the engine shows at its ports and registers. It is written so that a testbench can be built from it alone. Sizes and timing targets are in the specification; only what a user of the block sees is here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - Core clock, 120 MHz. Every port below but the register port is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released inside the block two ``clk`` edges after the pin rises.
   * - ``clk_cfg``
     - in
     - Register port clock, 50 MHz, asynchronous to ``clk``.
   * - ``rst_cfg_n``
     - in
     - Register port reset, active low, asserted asynchronously, released two ``clk_cfg`` edges after the pin rises.
   * - ``scan_en``, ``test_mode``
     - in
     - Both low in functional mode, both high in scan shift. ``test_mode`` stays high through capture. In the functional-ECO revision no memory is accessed while ``test_mode`` is high (see Test mode).
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``clk_cfg``. ``scan_out`` is low in functional mode.

Transfers on valid/ready ports follow the usual rule: a word moves on a rising edge of ``clk`` where valid and ready are both high. The engine never withdraws a valid word before it is taken and never changes it while valid is high. Every ready and valid output is driven by a flip-flop.

Link tokens (west)
------------------

``tok_valid``, ``tok_ready`` and ``tok_data[47:0]``, from the link depacketizer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``first``
     - First macroblock, raster index (row times picture width plus column)
   * - 23:12
     - ``last``
     - Last macroblock, inclusive
   * - 25:24
     - ``kind``
     - 0 completion, 1 loss, 2 picture end, 3 reserved
   * - 27:26
     - reserved
     - Must be 0
   * - 31:28
     - ``tag``
     - Picture tag, counting up by one per picture, modulo 16
   * - 47:32
     - reserved
     - Must be 0

A token with kind 3, a reserved bit set, ``first`` greater than ``last``, or ``last`` at or beyond the picture size is malformed. It is dropped and, while ``CONTROL.ENABLE`` is set, counted in ``FORMAT_ERRORS``, also before the first picture. A picture end ignores ``first`` and ``last``.

Motion field entries (north)
----------------------------

``mf_valid``, ``mf_ready`` and ``mf_data[47:0]``, from the reconstruction core, one word per decoded macroblock.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``mvx``
     - Horizontal vector, two's complement, quarter luma samples
   * - 25:14
     - ``mvy``
     - Vertical vector, two's complement, quarter luma samples
   * - 29:26
     - ``dist``
     - Reference distance in pictures (1 is the previous picture). 0 is taken as 1.
   * - 30
     - ``intra``
     - Intra macroblock; vector and distance are then ignored
   * - 31
     - ``concealed``
     - Ignored on input; the engine sets it on the entries that it writes back
   * - 43:32
     - ``mb``
     - Macroblock, raster index
   * - 47:44
     - ``tag``
     - Picture tag

An entry whose ``mb`` is at or beyond the picture size first waits by its tag like any other (see Propagation map and release). Its ``mb`` is checked, when it is taken, against the size that its picture opened with, and it is then discarded and counted in ``ENTRIES_DISCARDED``.

Release token and display start (east)
--------------------------------------

``rel_valid``, ``rel_ready`` and ``rel_data[31:0]`` go to the display engine, one token per picture, in tag order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``tag``
     - Picture tag
   * - 15:4
     - ``damaged``
     - Macroblocks in map state 2 or 3 when the picture was released
   * - 27:16
     - ``concealed``
     - Macroblocks that the engine concealed in this picture
   * - 28
     - ``late``
     - At least one macroblock was concealed after its row was due
   * - 29
     - ``no_reference``
     - The picture had no predecessor (a first picture), so its missing macroblocks, if any, were filled with mid-grey (128)
   * - 30
     - ``bus_error``
     - A frame-store read or write of this picture had an error response
   * - 31
     - ``dropped``
     - A token of this picture was dropped in whole or in part: it lay below the frontier (late, repeated, or after its rows were declared missing), or it was stale while the picture was still held. The flag is sampled when the release token is offered. A dropped token taken in the cycle before ``rel_valid`` rises, or later, is counted in ``TOKENS_DROPPED`` but does not set it. Entries never set this flag.

``rel_start`` and ``rel_start_tag[3:0]`` come from the display engine: a one-cycle pulse when it starts to read the picture with that tag. They have no ready. The rows of that picture fall due from this pulse (see row deadlines below).

Frame-store AXI4 (south)
------------------------

One AXI4 manager with a 32-bit address and 128-bit data. The engine uses a single ID, so the ID signals are left out, as AXI4 allows; the subordinate must take them as zero. The engine never issues exclusive, locked or cache-maintenance transfers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Value or use
   * - ``fs_arvalid``, ``fs_arready``, ``fs_araddr[31:0]``
     - out, in, out
     - Read address, aligned to 16 bytes
   * - ``fs_arlen[7:0]``
     - out
     - 1 (two beats), or 0 where a pair would cross a 4 KB boundary
   * - ``fs_arsize[2:0]``, ``fs_arburst[1:0]``
     - out
     - Constant 4 (16 bytes) and 1 (INCR)
   * - ``fs_arcache[3:0]``, ``fs_arprot[2:0]``
     - out
     - Constant 4'b0011 (normal, non-cacheable, bufferable) and 3'b000
   * - ``fs_rvalid``, ``fs_rready``, ``fs_rdata[127:0]``, ``fs_rresp[1:0]``, ``fs_rlast``
     - in, out, in, in, in
     - Read data in order. ``fs_rresp`` other than OKAY, or ``fs_rlast`` that disagrees with the burst length, is counted in ``READ_ERRORS``, once per beat even where both are wrong, and sets the picture's ``bus_error`` flag; the data is used as returned.
   * - ``fs_awvalid``, ``fs_awready``, ``fs_awaddr[31:0]``
     - out, in, out
     - Write address, aligned to 16 bytes
   * - ``fs_awlen[7:0]``, ``fs_awsize[2:0]``, ``fs_awburst[1:0]``
     - out
     - Constant 0, 4 and 1: every write is one 16-byte beat
   * - ``fs_awcache[3:0]``, ``fs_awprot[2:0]``
     - out
     - Constant 4'b0011 and 3'b000
   * - ``fs_wvalid``, ``fs_wready``, ``fs_wdata[127:0]``
     - out, in, out
     - Write data. Byte k of a 16-byte line is ``fs_wdata[8k+7:8k]``.
   * - ``fs_wstrb[15:0]``, ``fs_wlast``
     - out
     - Constant all ones and 1
   * - ``fs_bvalid``, ``fs_bready``, ``fs_bresp[1:0]``
     - in, out, in
     - Write response; other than OKAY is counted in ``WRITE_ERRORS``

Write address and write data of one beat may be issued in either order and on different cycles. Up to 32 read beats are outstanding. The AXI4 port is reset by ``rst_n``, so the frame-store controller must reset its side with it.

Frame buffers
-------------

Pictures are NV12 in four frame buffers, picture tag modulo 4 selecting the buffer. Luma sample (x, y) of buffer k lies at byte ``LUMA_BASE[k] + y * STRIDE + x``, and the chroma pair (Cb, Cr) at chroma position (x, y) at ``CHROMA_BASE[k] + y * STRIDE + 2x`` (Cb first). A concealed macroblock (c, r) of picture X is written into buffer X mod 4 and is computed from buffer (X - 1) mod 4:

- 16 luma lines at ``LUMA_BASE + (16r + i) * STRIDE + 16c``, i from 0 to 15, and then 8 chroma lines at ``CHROMA_BASE + (8r + i) * STRIDE + 16c``. The order of the 24 writes is free.
- Luma sample (i, j) of the block, with the concealment vector's position ``qx``, ``qy`` in quarter samples (see below), is ``((8 - a)(8 - b) A + a (8 - b) B + (8 - a) b C + a b D + 32) >> 6``. Here ``a = 2 (qx mod 4)``, ``b = 2 (qy mod 4)``, and A, B, C, D are the reference samples at (x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1) with ``x = qx div 4 + i``, ``y = qy div 4 + j``.
- Chroma takes the same formula for Cb and Cr apart, with ``a = qx mod 8``, ``b = qy mod 8``, ``x = qx div 8 + i`` and ``y = qy div 8 + j`` in chroma positions.
- Picture X without a predecessor (the first after a restart) has every byte of its missing macroblocks set to 128, and no read is issued.

The concealment vector
----------------------

For a missing macroblock (c, r) of picture X the engine reads the motion-field entries of the 3 x 3 neighbourhood centred on (c, r) in picture X - 1. An intra neighbour gives a zero vector, and a neighbour outside the picture gives the entry of (c, r) itself. Each stored vector is the entry's vector divided by its reference distance:

``v' = (v * R[d] + 8192) >>> 14`` with ``R[d] = floor(16384 / d + 1/2)``, where ``>>>`` is an arithmetic shift and ``d`` is the distance (0 taken as 1). A concealed entry is stored with its vector as it is, distance 1, and the concealed flag set.

The concealment vector ``(mx, my)`` is the median of the nine horizontal components and, apart, the median of the nine vertical ones. Its absolute position is ``qx = 64c + mx`` and ``qy = 64r + my``, clamped to ``0 <= qx <= 4 (16W - 17)`` and ``0 <= qy <= 4 (16H - 17)``, where W and H are the picture's width and height in macroblocks. Where W is 1, qx is 0, and where H is 1, qy is 0. The entry written back for (c, r) carries ``(mx, my)`` before the clamp. A macroblock of a picture without predecessor is written back with a zero vector.

Slice tracking
--------------

The engine holds two pictures: the open one (X), which takes tokens, and the one before it (X - 1), closed but not yet released. The first token of the next picture opens it with its frontier at macroblock 0, and closes X if X is still open. It waits (``tok_ready`` low) while both slots are taken, that is until X - 1 is released. The engine applies a token while it is presented and raises ``tok_ready`` only after that, so the link must hold a presented token unchanged until it is taken. A token that waits for a slot has therefore already closed X and counted its tag error, if it has one. When a slot frees, it is checked again against the size that its picture opens with, the size in force in that cycle. A token malformed by that size is dropped, counted in ``FORMAT_ERRORS`` and opens nothing, and the next token of the picture opens it. ``STATUS`` shows X closed, and no row of X is declared during the wait. The frontier is the next macroblock that a token is expected to start at.

- A token whose ``first`` lies past the frontier adds the gap from the frontier as missing. A loss token also adds its own range. The frontier then moves past ``last``.
- The part of a token that lies below the frontier is dropped and sets the picture's ``dropped`` flag. ``TOKENS_DROPPED`` counts the token once, whether all or part of it is dropped.
- A picture end, or the first token of the next picture, closes the open picture and adds the rest of it (from the frontier to the end) as missing.
- Adjacent and overlapping missing ranges merge. Each picture holds up to 32 ranges; a token that would need a 33rd waits (``tok_ready`` low) until the scheduler has taken a range.
- Tag rules, with ``t`` the token's tag less the open picture's tag (or the last picture's, when none is open), modulo 16: 0 is the open picture (with none open, the token lies below the closed picture's frontier and is dropped); 1 is the next picture; 12 to 15 are stale tokens, dropped and counted in ``TOKENS_DROPPED``; any other value (2 to 11) closes the open picture, counts a tag error in ``TAG_ERRORS``, and restarts with the token's picture as a first picture without predecessor. A token of a third picture waits (``tok_ready`` low) until a slot frees.
- While ``CONTROL.ENABLE`` is 0, as it is after ``rst_n`` and through the self-test's hold, every token is taken and dropped and counts in ``TOKENS_DROPPED``, malformed or not. Once enabled after ``rst_n``, well-formed tokens are dropped (and counted) until a completion or loss token with ``first`` 0 arrives; it starts the first picture, which has no predecessor.

Missing macroblocks are concealed in raster order, oldest picture first. Those of X are concealed only after X - 1 is released.

Clearing ``ENABLE`` only makes the tracker drop tokens. The pictures held are still concealed and the closed one is released, but the open picture stays open until tokens are taken again or ``rst_n``, and its row deadlines still apply. When ``ENABLE`` is set again without ``rst_n``, the tag rules go on from the last picture opened.

Row deadlines
-------------

Row r of a picture falls due ``DISPLAY_DELAY + r * ROW_TIME`` cycles after the ``rel_start`` pulse with its tag. The engine keeps the time and tag of the last two pulses whose tag can still open, that is 1 to 11 ahead of the last picture opened, modulo 16, or that of a picture opening in the same cycle (until the first picture after ``rst_n`` opens, every pulse is kept), so that a pulse that comes before its picture opens applies when it opens. A picture that opens takes the newer of the kept pulses with its tag, or else the first pulse with its tag that comes after it opens, and keeps that pulse's time until it is released, whatever pulses follow. The opening drops every kept pulse whose tag is neither its own nor 1 to 11 ahead of it. A pulse of a picture already opened is not kept. The display still reads a picture whose late pulse comes, and that picture shares its frame buffer with the picture four tags later, so such a pulse lies at most three tags behind the last picture opened and is never taken for a picture to come. A picture whose start pulse has not arrived has no deadlines.

When ``LEAD`` cycles are left before row r of the open picture falls due and its frontier has not passed row r, the rest of row r and every earlier row is declared missing (the frontier moves to the start of row r + 1), and ``DEADLINE_ROWS`` counts each such declaration. One declaration covers every row that is overdue at that time. Tokens that arrive later for those macroblocks are dropped as lying below the frontier. A declaration that needs a 33rd range waits, and holds the tokens behind it, until the scheduler has taken a range of its picture, so it comes no earlier than the picture becoming the head.

With ``ROW_TIME`` of 3 or more, a token taken up to 3 cycles after ``LEAD`` cycles are left is still applied, and one taken 5 or more cycles after is dropped. Rows that are already overdue (fewer than ``LEAD`` cycles left) when the pulse arrives or the picture opens are stepped through at 2 cycles a row. With r the last of them, a token taken up to 2r + 6 cycles after the pulse is applied, and one taken 2r + 8 or more cycles after is dropped. Counted from the handshake of the token that opens the picture, the bounds are 2r + 4 and 2r + 6 cycles. These bounds hold while no token waits for a range.

A macroblock counts as late when its concealment mark reaches the tracker 2 or more cycles after its row fell due. Where ``ROW_TIME`` is 0, every row falls due in the same cycle, but the engine passes the rows one a cycle from then on, so a macroblock of row r counts as late only when its mark reaches the tracker r + 2 or more cycles after that cycle. It is then counted in ``LATE_CONCEALS`` and sets the picture's ``late`` flag. The mark reaches the tracker 7 to 10 cycles after the macroblock's last write response, because the map takes marks in one cycle of four, and later where the map is busy.

Propagation map and release
---------------------------

The map keeps two bits per macroblock: 0 not final, 1 clean, 2 damaged by prediction, 3 concealed.

- A decoded entry of picture P with the intra flag gives state 1. An inter entry gives state 2 if any macroblock of its reference footprint in picture P - d is in state 2 or 3, or if picture P - d is not held (d above 3, P a first picture, or P - d from before a restart); else state 1. The footprint is the 16 x 16 block displaced by the entry's vector, widened by 2 samples before and 3 after in each direction whose vector component has a fraction. Each end of the footprint is clamped into the picture on its own, as the decoder clamps sample coordinates.
- A decoded entry for a macroblock already final is ignored and counted in ``ENTRIES_IGNORED``.
- A concealment mark sets state 3 whatever the state was. The damaged count grows by one unless the old state was 2 or 3; the final count grows by one only if the old state was 0.

Picture X is released when it is closed, every missing macroblock has been concealed with all 24 write responses received, and its final count equals the picture size. The release token is then offered; the picture is released when the token is taken, which counts ``PICTURES_RELEASED``.

Motion field entries are judged against the oldest unreleased picture (the head). An entry with the head's tag is taken. An entry with another tag is judged by two counts of the head. The first is the number of entries with its tag and ``mb`` inside the picture that have been taken since it became the head. The second is the number of its decoded macroblocks, those below its frontier that are not missing (the macroblocks of its completion tokens). While the first count is below the second, the entry is taken, discarded and counted in ``ENTRIES_DISCARDED``. Otherwise it waits (``mf_ready`` low). While no picture is unreleased, and before the first picture after ``rst_n`` is started by its token, ``mf_ready`` is low. At most one entry is taken every four cycles. An entry is judged against the head of the cycle in which it is taken. One taken in the cycle after the release handshake is still judged against the released picture, so with that picture's tag it is taken, its map update is ignored (counted in ``ENTRIES_IGNORED``) and its vector is written. One taken in the second or third cycle after is discarded, since the grants for those two cycles still come from the released picture, which is no longer the head when the entry is taken, and from the fourth cycle on entries are judged against the next head. The reconstruction core delivers entries in picture order, with an entry for every decoded macroblock. An entry of another tag that comes before the head has an entry for each of its decoded macroblocks therefore belongs to a picture already released or to one from before a core reset, and is discarded. One that comes after them belongs to a picture still to come, whatever its tag, and waits until that picture becomes the head, also behind wholly lost pictures and after a tag error. A late entry of a released picture thus comes ahead of the head's own entries. The reconstruction core must drop the entries that it has not delivered when ``rst_n`` is asserted. An entry from before a core reset is forbidden after it, because one with the first picture's tag cannot be told from that picture's own.

Register port (west)
--------------------

The register port is a four-phase handshake on ``clk_cfg``. The processor drives ``cfg_addr[15:0]``, ``cfg_write`` and ``cfg_wdata[31:0]`` stable and raises ``cfg_req``. The engine performs the access in the ``clk`` domain and raises ``cfg_ack``, with ``cfg_rdata[31:0]`` valid while ``cfg_ack`` is high after a read. The processor then lowers ``cfg_req``, and the engine lowers ``cfg_ack``. Inputs must be held until ``cfg_ack`` rises, and ``cfg_req`` may rise again only after ``cfg_ack`` has fallen. ``cfg_rdata`` is 0 after a write.

Registers are 32 bits wide at byte addresses that are multiples of 4. Bits not listed read 0 and ignore writes. An address that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x534C_0001
     - Block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] started (a first picture has begun), [1] open picture valid, [7:4] open tag, or with no picture open the tag of the last picture opened (0 before the first), [8] closed picture valid, [15:12] oldest unreleased tag, undefined while bits 1 and 8 are both 0
   * - 0x0010
     - ``PIC_SIZE``
     - RW
     - 0x2D50
     - [6:0] width in macroblocks (1 to 80), [13:8] height (1 to 45). A write with either field out of range is ignored whole.
   * - 0x0014
     - ``STRIDE``
     - RW
     - 0x500
     - [15:4] line stride in bytes
   * - 0x0020 + 4k
     - ``LUMA_BASE[k]``, k = 0 to 3
     - RW
     - 0
     - [31:4] luma plane base of frame buffer k
   * - 0x0030 + 4k
     - ``CHROMA_BASE[k]``
     - RW
     - 0
     - [31:4] chroma plane base of frame buffer k
   * - 0x0040
     - ``DISPLAY_DELAY``
     - RW
     - 0
     - [23:0] cycles from the start pulse to row 0 falling due
   * - 0x0044
     - ``ROW_TIME``
     - RW
     - 0
     - [19:0] cycles between rows
   * - 0x0048
     - ``LEAD``
     - RW
     - 5120
     - [19:0] cycles ahead of the due time at which a row is declared missing. A write below 5120 stores 5120.
   * - 0x0080
     - ``PICTURES_RELEASED``
     - RW
     - 0
     - [15:0] counter
   * - 0x0084
     - ``TOKENS_DROPPED``
     - RW
     - 0
     - [15:0] counter
   * - 0x0088
     - ``TAG_ERRORS``
     - RW
     - 0
     - [15:0] counter
   * - 0x008C
     - ``FORMAT_ERRORS``
     - RW
     - 0
     - [15:0] counter
   * - 0x0090
     - ``ENTRIES_DISCARDED``
     - RW
     - 0
     - [15:0] counter
   * - 0x0094
     - ``ENTRIES_IGNORED``
     - RW
     - 0
     - [15:0] counter
   * - 0x0098
     - ``LATE_CONCEALS``
     - RW
     - 0
     - [15:0] counter
   * - 0x009C
     - ``READ_ERRORS``
     - RW
     - 0
     - [15:0] counter
   * - 0x00A0
     - ``WRITE_ERRORS``
     - RW
     - 0
     - [15:0] counter
   * - 0x00A4
     - ``MACROBLOCKS_CONCEALED``
     - RW
     - 0
     - [15:0] counter
   * - 0x00A8
     - ``DEADLINE_ROWS``
     - RW
     - 0
     - [15:0] counter
   * - 0x00B0
     - ``VECTOR_LATENCY_MAX``
     - RO, a write clears it (``slice_conceal_meco``). RO in every other revision.
     - 0
     - [7:0] the largest number of cycles seen from a macroblock's scheduling to its concealment vector, counted by the engine. Cleared by ``rst_n``, and kept through ``rst_cfg_n``. In ``slice_conceal_meco`` a write of any value sets it to 0 in the ``clk`` cycle in which the write is performed. Every other revision ignores writes to it.

Counters wrap at 2^16. A write loads the written value. Settings take effect from the next picture that the tracker opens; software should change them only with ``ENABLE`` low or between pictures. A picture keeps the settings that it opened with until it is released, which includes the bases of buffer (X - 1) mod 4 from which picture X is concealed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Motion-field write and extrapolation read on one bank in one cycle
     - The read goes first; the write waits for the next free cycle. Both complete.
   * - Register write and hardware event on the same counter in one cycle
     - The written value is loaded and the event is added to it: writing 0 during an event leaves 1.
   * - Write to ``VECTOR_LATENCY_MAX`` and a counted latency in one cycle (``slice_conceal_meco``)
     - The counted latency is kept as the new value. A latency counted in any later cycle raises it again as usual.
   * - Concealment mark and decoded update on one map word
     - Both are applied, in either order; the final state is the same in both orders (state 3 for the concealed macroblock).
   * - Late token for a macroblock already declared missing
     - Dropped and counted in ``TOKENS_DROPPED``; the picture's ``dropped`` flag is set. The macroblock stays missing and is concealed.
   * - Motion-field entry for a macroblock already final
     - Its map update is ignored and counted in ``ENTRIES_IGNORED``. Its vector is still written to the motion field; whether it or the concealed write-back is stored last is free.
   * - Two accesses on the register port
     - They never overlap: the next is taken only after the last acknowledge has fallen.
   * - Access that meets ``rst_cfg_n``
     - ``cfg_ack`` is low while ``rst_cfg_n`` is asserted. An access whose request had already crossed may still take effect once in the ``clk`` domain. A request that stands when the reset ends is taken as a new access and acknowledged.
   * - Access that meets ``rst_n``
     - Registers return to their reset values. No access is acknowledged while ``rst_n`` is asserted; a pending request completes after it ends, against the reset values. A write acknowledged just before the reset may be lost to it.
   * - Transfers that meet ``rst_n``
     - Every ready and valid output of the ``clk`` domain is low during the reset. Transfers in flight are lost. The frame-store controller must reset its side too, and the reconstruction core must drop the entries that it has not delivered. After the reset the engine starts clean as described under slice tracking.

Reset of one domain alone
-------------------------

``rst_n`` alone resets the whole ``clk`` domain (the tracker, the motion field and map bookkeeping, the datapath and every register); the register port's ``clk_cfg`` side keeps its state and completes a pending access after the reset. The engine then drops tokens until ``ENABLE`` is set and a token starts a picture at macroblock 0, and issues no frame-store transfer before that.

``rst_cfg_n`` alone resets only the register port's ``clk_cfg`` side; the core keeps running with its registers as they were.

Test mode
---------

``test_mode`` is held high for a whole scan test, through shift (``scan_en`` high) and capture (``scan_en`` low), and low in functional mode. It bypasses both reset synchronizers, so ``rst_n`` and ``rst_cfg_n`` reach every flop's reset straight from the pins.

What the memories do in test mode differs between the revisions:

.. list-table::
   :header-rows: 1

   * - Revision
     - SRAM accesses while ``test_mode`` is high
     - SRAM read data seen by the capture flops
   * - Base and ECO (release 1.0.1)
     - Each macro is enabled whenever the functional flops that drive its enable say so, in shift and in capture, and reads or writes at the address on its pins.
     - The word of the last read, which changes with the shifted state.
   * - Functional ECO (release 1.1)
     - None. ``A_MEN`` is held low in every shift and capture cycle, so contents are kept.
     - The word of the last read made before ``test_mode`` rose, held for the whole test (unknown if no read was made since power-up).

In the functional-ECO revision the memories' contents after a test are those from before it. The functional state around them is not: after ``test_mode`` falls, ``rst_n`` and ``rst_cfg_n`` must be asserted before functional use, as after power-up.


Memory self-test (memory BIST derivative)
-----------------------------------------

Only the memory BIST derivative, ``slice_conceal_bist``, and the two revisions made from it have this section's registers and test. It is the low-power derivative with a memory built-in self-test: ports, pins, clocks, modes and every register above are unchanged, and with no test started it behaves at every port as the low-power derivative does. ``ID`` and ``STATUS`` read as above; the derivative is told apart by the marker in ``BIST_STATUS``.

The spare-cell revision ``slice_conceal_spare`` behaves exactly as ``slice_conceal_bist``. The metal-only revision ``slice_conceal_meco`` differs from them in two things only: a write to ``VECTOR_LATENCY_MAX`` clears it, and its marker is 0xB2. Software tells the metal-only revision from the other two by a read of ``BIST_STATUS``.

Macros are numbered 0 to 11: 0 to 7 are the motion-field store's 512 x 64 banks ``u_bank0`` to ``u_bank7``, 8 to 11 the map's 256 x 32 macros ``u_map0`` to ``u_map3``. Bit m of every 12-bit field below is macro m.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00C0
     - ``BIST_CONTROL``
     - RW
     - 0x0000_FFF0
     - [0] ``START``: writing 1 asks for a test; reads 0. [15:4] ``SELECT``: the macros that the test accesses. [27:16] ``INVERT``: the macros whose expected read data is inverted, so that each of their reads fails on a good memory. A write while ``BUSY`` is 1 changes neither field.
   * - 0x00C4
     - ``BIST_STATUS``
     - RO
     - 0xB100_0000 (0xB200_0000 in ``slice_conceal_meco``)
     - [0] ``BUSY``, [1] ``DONE``, [2] ``REFUSED``, [3] ``HELD``, [15:4] ``FAIL``: a sticky fail bit for each macro, [31:24] the revision's marker: 0xB1 in ``slice_conceal_bist`` and ``slice_conceal_spare``, 0xB2 in ``slice_conceal_meco``.
   * - 0x00C8
     - ``BIST_FIRST_FAIL``
     - RO
     - 0
     - [8:0] address, [19:16] element, [27:24] macro, [31] valid: the first read that failed.

All three return to their reset values on ``rst_n`` only; ``rst_cfg_n`` leaves them as they are.

Starting a test. A write to ``BIST_CONTROL`` with ``START`` set is taken as a start only when ``CONTROL.ENABLE`` is 0, no picture is open or closed and unreleased (``STATUS`` bits 1 and 8 are 0), no frame-store read or write is outstanding (every address sent has had its last read beat or its write response), no test is running (``BUSY`` 0) and no test has run since the last ``rst_n`` (``HELD`` 0). Otherwise it is refused: ``REFUSED`` is set, nothing else changes, and the write's ``SELECT`` and ``INVERT`` are still stored unless ``BUSY`` is 1. A start that is taken clears ``REFUSED``, ``DONE``, ``FAIL`` and ``BIST_FIRST_FAIL``, takes ``SELECT`` and ``INVERT`` from the same write, and sets ``BUSY`` and ``HELD``.

The hold. From a start until the next ``rst_n`` the engine is held: the tracker takes and drops every token, counting each in ``TOKENS_DROPPED``, as it does with ``ENABLE`` 0; ``mf_ready`` stays low; no frame-store request and no release token is sent; and a write to ``CONTROL`` is ignored, so ``ENABLE`` stays 0. The test overwrites both pictures' motion fields and the map, so only ``rst_n`` ends the hold; it clears the engine, the test's result and ``HELD`` as it clears the rest of the ``clk`` domain. Software reads ``BIST_STATUS`` and ``BIST_FIRST_FAIL`` before it asserts that reset. Every other register keeps working during and after a test, and ``BIST_STATUS`` may be read at any time.

The algorithm. Every selected macro runs the same sequence in the same cycle, one access per ``clk`` cycle. The address runs over 0 to 511; a 256-word macro takes part only in the accesses at addresses below 256, in the same order, and is idle in the others. With ``B(a)`` the background word at address ``a`` and ``~`` the inverted word, the elements are:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - 0, 6
     - ascending
     - write ``B``
   * - 1, 7
     - ascending
     - read ``B``, write ``~B``
   * - 2, 8
     - ascending
     - read ``~B``, write ``B``
   * - 3, 9
     - descending
     - read ``B``, write ``~B``
   * - 4, 10
     - descending
     - read ``~B``, write ``B``
   * - 5, 11
     - ascending
     - read ``B``
   * - 12
     - ascending
     - write ``~B`` with the bit mask of the even bit positions, read ``M(a)``
   * - 13
     - ascending
     - write ``~M(a)`` with the bit mask of the odd bit positions, read ``~B``

Elements 0 to 5 are March C- on the solid background (``B`` all zeros), 6 to 11 March C- on the checkerboard background (bit i of ``B(a)`` is 1 where i and a differ in parity: 0xAAAA... at even addresses, 0x5555... at odd ones). Elements 12 and 13 test the bit mask on the checkerboard: ``M(a)`` holds ``~B(a)`` in the even bit positions and ``B(a)`` in the odd ones, so that a mask bit stuck at 0 or at 1 changes the word read back. A 512-word macro takes 12,288 accesses. A read compares every bit of the word with its expected value, inverted for the macros whose ``INVERT`` bit is set.

Run time. ``BUSY`` rises in the cycle after the start is taken. The test leaves a cycle with no access on either side of each change of the macros' ``A_BIST_EN``, as the macro requires, and waits for the last comparison; ``BUSY`` then falls and ``DONE`` rises in the same cycle. From the start's acknowledge to ``DONE`` the test takes 12,288 access cycles and at most 64 more (the exact count is given in the release record), about 0.1 ms at 120 MHz.

The fail record. A read that differs from its expected word in any bit sets its macro's ``FAIL`` bit, which stays set until the next start or ``rst_n``. The first read that fails, counted in the order of the accesses, is kept in ``BIST_FIRST_FAIL`` with its macro, element and address; where several macros fail in the same access, the lowest macro number is kept. Later failures change only the ``FAIL`` bits. A good memory passes with ``FAIL`` 0 and ``BIST_FIRST_FAIL`` 0; with ``INVERT`` set for macro m alone, the test ends with ``FAIL`` bit m set and ``BIST_FIRST_FAIL`` naming macro m, element 1, address 0.

Where a test meets other events:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Start while ``ENABLE`` is 1, a picture is unreleased or a frame-store transfer is outstanding
     - Refused: ``REFUSED`` set, no access, no hold.
   * - Start while a test runs, or after one before the next ``rst_n``
     - Refused. The running test goes on unchanged; the result of the finished one stays.
   * - Write to ``CONTROL`` during or after a test, before ``rst_n``
     - Ignored; ``ENABLE`` reads 0.
   * - ``rst_n`` asserted during a test
     - The test ends at once; every ``A_BIST_*`` pin is low from the reset's assertion, and every self-test register reads its reset value after it. The memories' contents are then undefined, as they are after any test.
   * - ``rst_cfg_n`` alone during a test
     - The test goes on and its result stays readable after the reset; only a register access in flight may be lost, as the register port describes.
   * - ``test_mode`` high
     - ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are low at every macro, whatever the self-test's registers hold, so a scan test never reaches a memory through the self-test. The self-test's registers are scan flops; after ``test_mode`` falls, ``rst_n`` must be asserted before the next test, as before functional use.
   * - Traffic after the ``rst_n`` that ends the hold
     - As after any ``rst_n``: tokens are dropped until ``ENABLE`` is set and a token starts a first picture, and no word that the test wrote is read as motion-field or map data.

Power. All twelve macros under test draw several times the workload's power for the 0.1 ms of a test (the figure measured at gate level is in the integration notes); ``SELECT`` lets the chip test the macros in groups.
