Sultana-MDU interface
=====================

Sultana-MDU (``sultana_mdu``) takes one CTU at a time on three luma streams from the fetch engine, classifies its 64 blocks of 8x8 pixels against a background that it maintains, and sends one 40-bit decision record per visited CU to motion search. It returns the updated background of each CTU to the fetch engine. Sixteen channels share the block, and every CTU header on the command stream names its channel. This note gives everything that is seen at the ports, fully enough to write a testbench and a reference model from it.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``, whose assertion is asynchronous. Every stream is valid/ready: a beat moves on a rising edge at which valid and ready are both high. A source must hold valid and data until the beat moves, and the block does the same on its outputs. Ready may rise and fall freely and never depends on valid in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``cur_data``, ``cur_valid``, ``cur_ready``
     - in
     - 128
     - north
     - current picture, 16 pixels a beat
   * - ``prv_data``, ``prv_valid``, ``prv_ready``
     - in
     - 128
     - north
     - previous reconstructed picture
   * - ``bgi_data``, ``bgi_valid``, ``bgi_ready``
     - in
     - 128
     - north
     - background in, class state first
   * - ``bgo_data``, ``bgo_valid``, ``bgo_ready``
     - out
     - 128
     - north
     - updated background and new class state
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - in
     - 32
     - south
     - register writes and CTU headers
   * - ``dec_data``, ``dec_valid``, ``dec_ready``
     - out
     - 40
     - south
     - decision records
   * - ``clk``
     - in
     - 1
     - south
     - 120 MHz functional (150 MHz in the speed grade), 30 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - high on the tester only, bypasses the reset synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - south
     - eight scan chains, shifted with ``scan_en`` high, which falls for each capture cycle

The north edge holds the four wide streams in the fetch engine's port order, from west to east: ``cur``, ``prv``, ``bgi``, ``bgo``. Each bus has bit 0 at its west end, and its valid and ready pins stand at its east end. In functional mode ``test_mode`` and ``scan_en`` must be low.

Pixel beats
-----------

A beat carries 16 luma pixels of 8 bits, pixel 0 in bits 7:0 and pixel ``p`` in bits ``8p+7:8p``. Within a CTU the 256 pixel beats go in raster order, four beats to a 64-pixel row. Beat ``i`` covers pixel row ``i/4`` and columns ``16*(i%4)`` to ``16*(i%4)+15``, so pixels 0 to 7 of the beat belong to block column ``2*(i%4)`` and pixels 8 to 15 to block column ``2*(i%4)+1``, both in block row ``i/32``.

Blocks are numbered in raster order, ``b = 8*row + column``. The CU quadtree and the records use the Z order, in which block (row, column) has the index formed by interleaving the bits ``{row[2], column[2], row[1], column[1], row[0], column[0]}``.

Per CTU the streams carry:

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats
     - Order
   * - ``cur``
     - 256
     - pixel beats 0 to 255
   * - ``prv``
     - 256
     - pixel beats 0 to 255
   * - ``bgi``
     - 258
     - class state beats 0 and 1, then pixel beats 0 to 255
   * - ``bgo``
     - 258
     - updated pixel beats 0 to 255, then new class state beats 0 and 1

The fetch engine always sends whole CTUs of 64 lines. In the bottom CTU row of a 1080-line picture the padding lines below the picture are sent too, and the CTU header says how many block rows are valid.

Class state
-----------

The class state of a CTU is 256 bits, 4 bits per block, block ``b`` in bits ``4b+3:4b``. State beat 0 carries bits 127:0 (blocks 0 to 31) and state beat 1 bits 255:128. A block's 4 bits are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - class
     - 0 background, 1 foreground, 2 uncovered, 3 never written and read as foreground
   * - 3:2
     - stable count
     - 0 to 3, saturating; a block is stable when it is 3

The fetch engine keeps the state of each CTU with its background and returns it on ``bgi`` with the next picture. A state of all zeros is a valid start.

Command stream
--------------

Each 32-bit word on ``cmd`` is one command. Bits 31:28 are the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 1
     - register write
     - address in bits 27:24, value in bits 23:0, of which the register keeps its width from bit 0 up
   * - 2
     - CTU header
     - see below
   * - other
     - none
     - the word is accepted and has no effect

A register write changes the pending set. A CTU header copies the pending set into that CTU's context, so a write applies to every CTU whose header follows it on the stream and to none before. A write to an address that the map does not list is accepted and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Width
     - Reset value
     - Use
   * - 0
     - ``T_PIX``
     - 8
     - 20
     - pixel threshold for the count and the update gate
   * - 1
     - ``T_FG``
     - 14
     - 1024
     - foreground threshold on ``D``
   * - 2
     - ``T_COUNT``
     - 7
     - 16
     - count threshold
   * - 3
     - ``T_LIGHT``
     - 8
     - 48
     - mean offset in levels above which a uniform change counts
   * - 4
     - ``T_PREV``
     - 14
     - 512
     - SAD to previous above which a block is uncovered
   * - 5
     - ``T_INTRA``
     - 7
     - 32
     - count above which an 8x8 CU may use intra
   * - 6, 7, 8
     - ``T_STATIC0`` to ``T_STATIC2``
     - 8 each
     - 2, 3, 4
     - per-pixel SAD to previous under which a CU of depth 0, 1 or 2 stops
   * - 9
     - ``SHIFT_K``
     - 3
     - 3
     - background update shift ``k``
   * - 10
     - reserved
     - 7
     - none
     - kept for a global early-termination threshold; ignored by this revision

The CTU header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode 2
   * - 27:24
     - channel, 0 to 15
   * - 23:19
     - CTU column ``x``, 0 to 29 for 1920 pixels
   * - 18:14
     - CTU row ``y``
   * - 13
     - last column of the picture
   * - 12:10
     - valid block rows minus one (7 for a whole CTU, 6 in the bottom row of 1080 lines)
   * - 9
     - refresh: foreground blocks that are stable may update their background
   * - 8:0
     - zero, ignored

A header with ``x`` of 30 or more is malformed. Its CTU is processed without neighbor classes, it neither reads nor writes the neighbor store, and each of its records has the error bit set.

A CTU's header must come before any data beat of that CTU. The block holds all three input streams (ready low) until the header of the CTU whose beat is next on that stream has been accepted. The block keeps the contexts of up to three CTUs. A context is held from the edge that accepts its header to the edge after the one that accepts its CTU's last record, and ``cmd_ready`` is low while three are held, so a register write that follows a fourth header waits behind it.

Processing
----------

For each block the difference array forms, over its 64 pixels:

- ``SAD_bg``, the sum of ``|cur - bg|`` (14 bits),
- ``SAD_prev``, the sum of ``|cur - prv|`` (14 bits),
- ``count``, the number of pixels with ``|cur - bg| > T_PIX`` (7 bits),
- ``offset``, the sum of ``cur - bg`` (15 bits, signed), which is 64 times the mean offset.

Block classes
~~~~~~~~~~~~~

Let ``D = SAD_bg - |offset|``, which is never negative and is zero for a uniform change of brightness. A block is classified from its sums and its incoming state, the first matching rule winning:

1. A block in a row at or below the number of valid block rows is below the picture. It counts as background everywhere, and its new state equals its incoming state.
2. Foreground, when ``D > T_FG``, or when ``count > T_COUNT`` and ``|offset| > 64*T_LIGHT``.
3. Uncovered, when the incoming class is foreground (or 3), or ``SAD_prev > T_PREV``.
4. Background otherwise.

The second test of rule 2 makes a large uniform change (a plain dark vehicle, a covered lens, lights switched off) foreground, while a small one, such as a lighting step within ``T_LIGHT``, stays out of the foreground so that the update can follow it.

The new state of a block in the picture is its class from these rules and a stable count. The count is the incoming count plus one, saturating at 3, when the new class is background, or when it is foreground and ``SAD_prev <= T_PREV`` (a foreground block that matches the previous picture, such as a parked car). It is 0 in every other case.

Dilation
~~~~~~~~

The foreground map of the CTU is dilated with a 3x3 maximum, the window operator of "Library for model-based design of image processing algorithms on FPGAs" (Garcés-Socarrás et al., 2013), section "Morphological operators", on a binary map. A block is foreground after dilation when it or any of its eight neighbors is foreground by the rules above. Its effective class is then foreground, and otherwise its class from the rules. Dilation reads classes before dilation only, so one dilation never feeds the next.

Neighbors outside the CTU:

- Above, above left and above right come from the CTUs of the row above, left from the CTU to the left, all of the same channel and all before dilation.
- Each channel's CTUs come in raster order, each picture from (0, 0), with none skipped or repeated. In any other order the neighbor classes that a CTU reads are undefined.
- Above is used only when ``y > 0``, left only when ``x > 0``, above left only when both hold, and above right only when ``y > 0``, the header's last-column bit is clear and ``x < 29``.
- Each channel has a valid flag, cleared by reset and set by the channel's CTU (0, 0). While it is clear, no neighbor outside the CTU is used.
- A CTU with a malformed header uses no neighbor outside itself.
- Blocks below or to the right of the CTU, blocks below the picture and neighbors that are not used count as not foreground.

Between two CTUs of one channel the classes that the second reads are those that the first wrote, whatever else lies between them on the streams.

Quadtree
~~~~~~~~

Each CU of the 64x64 quadtree (depth 0 for 64x64 to depth 3 for 8x8) has these aggregates over its blocks, where blocks below the picture contribute background, a count of 0 and a ``SAD_prev`` of 0:

- all background: every effective class is background;
- no foreground: no effective class is foreground;
- ``count``, the sum of the blocks' counts, saturated at 127;
- ``sad``, the sum of the blocks' ``SAD_prev`` divided by the CU's pixel count (a right shift by 12, 10, 8 or 6 for depth 0 to 3), at most 255.

The CUs are visited depth first from the 64x64 CU, the four children of a split CU in Z order (top left, top right, bottom left, bottom right). A CU whose top block row is at or below the valid block rows is not visited and has no record. Every visited CU gets one record. At a visited CU of depth ``d`` the first matching row of this table decides:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
     - Mode mask
     - Reference mask
   * - crosses the bottom of the picture
     - split
     - none
     - none
   * - all background
     - stop
     - skip, merge
     - long-term background
   * - no foreground
     - stop
     - skip, merge, inter 2Nx2N
     - long-term background
   * - ``d`` = 3
     - stop
     - merge, inter 2Nx2N, inter partitions, and intra if ``count > T_INTRA``
     - short-term
   * - ``sad < T_STATICd``
     - stop
     - skip, merge, inter 2Nx2N
     - short-term
   * - otherwise
     - split
     - none
     - none

A CU crosses the bottom of the picture when some of its block rows are valid and some are not, so a CU that H.265 cannot code is always split. With 8 valid block rows a tree has at most 85 records, and with 7 at most 77.

Decision record
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - channel
   * - 5:4
     - depth
   * - 11:6
     - Z index of the CU's top-left block
   * - 12
     - split
   * - 13
     - mode skip
   * - 14
     - mode merge
   * - 15
     - mode inter 2Nx2N
   * - 16
     - mode inter partitions
   * - 17
     - mode intra
   * - 18
     - reference short-term set
   * - 19
     - reference long-term background
   * - 21:20
     - class summary: 0 all background, 1 no foreground but not all background, 2 foreground
   * - 28:22
     - ``count``
   * - 36:29
     - ``sad``
   * - 37
     - malformed header
   * - 38
     - last record of the CTU
   * - 39
     - spare, zero in this revision

The records of a CTU leave in visiting order, and the CTUs leave in the order of their headers.

Background update
~~~~~~~~~~~~~~~~~

The updater passes every pixel beat of ``bgi`` to ``bgo``, changing pixels of blocks that its incoming state allows. For a pixel in a block of the picture whose incoming stable count is 3:

- with incoming class background, the pixel is updated when ``|cur - prv| <= T_PIX``, so an object entering a stable block is not burned into the background;
- with incoming class foreground (or 3), it is updated when the header's refresh bit is set, without that gate;
- with incoming class uncovered it is not updated.

An updated pixel becomes ``bg + ((cur - bg) >>> k)``, with ``cur - bg`` taken as a signed 9-bit value and ``k`` from ``SHIFT_K``. The result always lies between ``bg`` and ``cur``. All other pixels, and every pixel of a block below the picture, pass unchanged. The two new state beats follow the CTU's 256 pixel beats on ``bgo``.

Throughput and latency
----------------------

With all streams valid and both output readies high, the block takes one beat of each input stream per cycle and one CTU every 258 cycles, the two extra cycles being the state beats on ``bgi``.

From the edge that accepts a CTU's last data beat (the last of its ``cur``, ``prv`` and ``bgi`` beats) to the edge that accepts its last record, at most 100 cycles pass when ``dec_ready`` and ``bgo_ready`` are high at every edge from the one that accepts the CTU's header to the one that accepts its last record.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - a picture buffer bank pair, written by a stream and read by the array in one cycle
     - the read wins, and the stream's ready is low in that cycle
   * - a stream ahead of the others
     - a stream may take every beat of CTU n+1, and the first beat of CTU n+2 into its input register, while another stream is still on CTU n; it waits for a free buffer slot and, on ``bgi``, for a free state register
   * - the two class state registers
     - a CTU's state beats wait until a register is free; a register is freed once its CTU has been classified
   * - the array and the quadtree engine
     - a CTU's first classes wait until the previous CTU's classes are in the quadtree engine, which takes them only when idle, and until the previous CTU's new state has gone to the ``bgo`` FIFO and its neighbor words are written; a slow ``dec`` stream therefore holds the array and the input streams
   * - the ``bgo`` FIFO (8 beats)
     - only a full FIFO holds the array; the state beats wait behind the CTU's pixel beats
   * - neighbor store reads and writes of consecutive CTUs
     - a CTU's reads come after the previous CTU's writes
   * - register writes and headers
     - in stream order, as above
   * - input readies while ``dec_ready`` or ``bgo_ready`` is low
     - the order is free: readies may fall at any time, and the data are unaffected

Reset
-----

``rst_n`` low clears every register of the block at once, whether ``clk`` runs or not. Its release passes through a two-stage synchronizer, so the logic leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises. ``cmd_ready`` rises at the third such edge, so the first command word can move at the fourth. ``rst_n`` must stay low for at least 3 periods of ``clk``, whether ``clk`` runs or not. The SRAMs keep their contents. While the logic is in reset, every ready and valid output is low, and no port accepts a transfer. In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts directly, so the logic leaves reset as ``rst_n`` rises, ``cmd_ready`` rises at the first rising edge after that and the first command word can move at the second. ``test_mode`` may change only while ``rst_n`` is low, and after ``test_mode`` falls ``rst_n`` must stay low for at least 3 periods of ``clk``, whether ``clk`` runs or not, so that the logic leaves reset through the synchronizer.

The streams carry no framing. After a reset the block takes the first beat of each input stream as beat 0 of a CTU (on ``bgi`` the first state beat) and the first command word as a new command. The register set returns to its reset values and every neighbor valid flag is cleared. The fetch engine, the command source and motion search must restart with the block at a CTU boundary. A CTU that was cut by the reset is dropped, and any of its records that had not left are lost.

The first cycle after reset in which ``cmd_ready`` is high accepts a command word. The input streams become ready once a header is in.

Memory derivative
-----------------

``sultana_mdu_m512`` has the same ports, formats, commands, records and rules as above, with these differences in rate.
Its picture buffers are six single-port 512x64 SRAMs, two for each picture, and its difference array takes half a beat a
cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ``sultana_mdu_m512``
   * - input beats (``cur``, ``prv``, ``bgi`` pixel beats)
     - one a cycle on each stream
     - one a cycle while the array does not read, one every two cycles on each stream in steady state
   * - ``bgi`` state beats
     - one a cycle
     - one a cycle, taken while the array reads
   * - ``bgo`` beats
     - up to one a cycle, one CTU every 258 cycles
     - up to one a cycle, 258 beats every 513 cycles in steady state
   * - cycles per CTU, all streams valid, both output readies high
     - 258
     - 513, within the 514 (4096/8 + 2) that eight lanes allow
   * - last data beat to last record
     - at most 100 cycles
     - at most 100 cycles (97 on the sustained workload)

A picture's two SRAMs are read together and written together, and never read in two consecutive cycles. A stream whose
input register holds a pixel beat writes it in the first cycle without a read that has a free slot for it, and its
``ready`` is low while the beat waits. As in the base, every ``ready`` is computed from the block's own state and never
from a ``valid`` in the same cycle, a stream may take every beat of CTU n+1, and the first beat of CTU n+2 into its
input register, while another stream is still on CTU n, and the order of readies while ``dec_ready`` or ``bgo_ready`` is
low is free.
