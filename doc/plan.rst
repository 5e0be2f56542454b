Sultana-MDU plan
================

Sultana-MDU is the background-referenced mode decision unit of a 16-channel H.265 surveillance encoder. One flat block,
``sultana_mdu``, serves 16 channels of 1080p25. It classifies every 8x8 block of a CTU as background, foreground or
uncovered against a background that it maintains, and prunes the CU split tree and the reference lists ahead of motion
search. It is built on IHP SG13G2 at 120 MHz from about 32,000 standard cells and 13 SRAM macros. The ports, formats and
rules are specified in the interface note; this plan covers the structure, the budgets and the floorplan derived from them.

Data flow
---------

A CTU enters on three 128-bit streams from the fetch engine on the north edge: the current picture (``cur``), the previous
reconstructed picture (``prv``) and the background (``bgi``), 16 pixels a beat. The command stream on the south edge carries
register writes and the CTU headers. Each CTU passes through these units in turn:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - command decoder
     - ``mdu_command``
     - register writes into the pending set, headers into three context slots
   * - stream ingest
     - ``mdu_ingest``
     - input registers, beat counters, slot ownership, class state capture into two state registers
   * - picture buffers
     - ``mdu_picture_buffer`` (three)
     - four ``mdu_sram_256x64`` banks each, two bank pairs, pair select and read register
   * - difference array
     - ``mdu_diff_array``, ``mdu_diff_lane``
     - 16 lanes of pixel differences, block sums of eight open blocks
   * - background updater
     - ``mdu_bg_update``
     - per-pixel update and the 8-beat FIFO in front of ``bgo``
   * - classifier
     - ``mdu_classifier``
     - block classes, new state, dilation, node aggregates
   * - neighbor store
     - ``mdu_neighbor_store``
     - the 512x16 SRAM of neighbor classes, 32 words per channel
   * - quadtree engine
     - ``mdu_quadtree``
     - the one-node-per-cycle recurrence and the ``dec`` stream
   * - wrappers
     - ``mdu_sram_256x64``, ``mdu_sram_512x16``, ``mdu_clock_gate``, ``mdu_reset_sync``
     - the macros, the clock gate cell and the reset synchronizer

Picture buffers
~~~~~~~~~~~~~~~

Each picture has four 256x64 banks, two bank pairs of 128 bits. Beat ``i`` of a CTU goes to pair ``i%2`` at address
``{slot, i/2}``, and ``slot`` alternates between CTUs, so the two slots are ping-pong copies. Bank 0 of a pair holds
pixels 0 to 7 and bank 1 pixels 8 to 15. A single-port bank can't be written and read in one cycle. Splitting the beats by
parity lets the array read beat ``i-1`` from one pair while the ingest writes beat ``i`` into the other, so a CTU streams
through at one beat per cycle. When a stream's write and the array's read meet on one pair, the read wins and the stream
is held for that cycle, which makes its lead odd. A stream may run one CTU ahead into the other slot and no further.

Twelve banks give the three pictures, two slots each. The thirteenth macro, 512x16, holds 32 neighbor words for each of
the 16 channels.

Throughput
~~~~~~~~~~

``LANES`` is 16, so the array takes one beat of each picture per cycle. A CTU takes 4096/16 + 2 = 258 cycles, the two
extra being the state beats on ``bgi``. A 1080p25 picture has 30 x 17 = 510 CTUs, so 16 channels need
16 x 25 x 510 = 204,000 CTUs per second, or 588 cycles per CTU at 120 MHz. Eight lanes would give 514 cycles and still fit,
but only 16 lanes keep the 258 cycles that the latency bound and the stated throughput assume. The lane count is set at
16 from the first synthesis (see the run records).

Latency budget
~~~~~~~~~~~~~~

The bound is 100 cycles from the edge that accepts a CTU's last data beat to the edge that accepts its last record, with
``dec_ready`` and ``bgo_ready`` high. The header always comes earlier, because the ingest holds all three streams until
it is in.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - last beat into the input register
     - 0
   * - bank write
     - 1
   * - bank read
     - 2
   * - pair select into the read register
     - 3
   * - lane differences, block sums, accumulate
     - 4 to 6
   * - classify the last blocks
     - 7
   * - dilation, node array
     - 8 to 9
   * - 85 visits, one record each
     - 10 to 94
   * - last record accepted
     - 95, leaving 5

The early-termination recurrence visits one node per cycle and can't be pipelined, so the 85 worst-case visits take most
of the bound. Nothing after the last beat waits on anything but this chain.

Stalls
~~~~~~

Only three conditions hold the array, and every one holds all three input streams with it:

- the ``bgo`` FIFO is full (``bgo_ready`` has been low);
- the first classes of a CTU are ready while the previous CTU's classes are not yet in the quadtree engine, which takes
  them only when idle (a slow ``dec`` stream);
- a beat has not been written by all three pictures.

The second stall keeps a later CTU from overwriting classes or nodes still in use. With ``dec_ready`` high it never acts,
because the quadtree engine finishes a CTU about 95 cycles after its last beat, long before the next CTU's first classes
at about 35 cycles into a CTU of 258.

Clocking and reset
------------------

One clock, ``clk``, runs at 120 MHz (8.333 ns) in mode ``func`` and at 30 MHz (33.333 ns) in mode ``shift``. Clock gates
are ``sg13g2_slgcp_1`` cells behind ``mdu_clock_gate``, enabled by the write enable of a wide register bank, with their test
enable on ``scan_en``. The tree is balanced to the port registers, and the banks' clock pins are balanced against their
read registers.

``rst_n`` is asserted asynchronously and released through ``mdu_reset_sync``, two flops, so the logic leaves reset two
edges after ``rst_n`` rises. In ``test_mode`` the synchronizer is bypassed. The minimum reset is 3 cycles of ``clk``. The
only reset synchronizer is the crossing of the block. The SRAMs are never reset; the slot and beat counters say what is
valid.

Scan uses eight chains of about equal length, stitched by placement, shifted at 30 MHz. No chain ends on the first stage
of the reset synchronizer.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - bank ``A_DOUT`` to read register
     - 8.333 - 0.25 = 8.08 ns
     - clock to output 5.15 to 5.35 ns at the slow corner, 5.5 with 5% derate, leaving about 2.5 ns for wire, pair select and setup
   * - neighbor SRAM ``A_DOUT`` to register
     - 8.08 ns
     - clock to output 6.25 to 6.45 ns, 6.6 derated, leaving about 1.45 ns, so the data is registered at the pins
   * - bank ``A_DOUT`` load
     - 64 fF
     - about 690 um of wire, so each bit's select and register sit beside its pin
   * - hold at the banks
     - about 0.85 ns on address and control, 1.05 ns on ``A_DIN`` and ``A_BM``
     - the routing channels keep room for delay cells
   * - quadtree recurrence
     - under 5 ns of logic
     - node index, per-depth multiplexer, compares, stop decision, next node
   * - north ports
     - 3.3 ns in and out
     - an input or output register at each port, in the north strip
   * - ``cmd`` ports
     - 4.2 ns
     - registered at the south edge
   * - ``dec`` ports
     - 4.5 ns
     - the record leaves from a register; ``dec_ready`` feeds only the output stage
   * - ``bgo_ready``
     - 3.3 ns
     - registered into the FIFO, so no port-to-port path from ``bgo_ready`` to the input readies

Floorplan
---------

Outline
~~~~~~~

The core is the 2:1 rectangle that gives 45% utilization of cells and macros at the floorplan stage:

- twelve banks of 784.48 x 118.78 um take 1.118 mm2, and the neighbor SRAM of 236.8 x 191.34 um 0.045 mm2;
- with cell area ``A`` in mm2 from the synthesized netlist, the core area is ``(A + 1.163) / 0.45`` and the core height is
  the square root of half of that;
- the plan's estimate of 0.55 mm2 of cells gives a core of about 2.76 mm by 1.38 mm.

The floorplan script computes the outline from the netlist's cell area, so the figure follows the synthesis until RTL
freeze. The measured figures are in the run records.

Macro fields
~~~~~~~~~~~~

A bank blocks Metal1 to Metal4 and has every signal pin on its bottom edge in R0. Metal5 runs horizontally, so signals can
cross a bank only east to west, and the floorplan is built around that:

- Two macro fields of six banks each stand at the west and east ends of the core, below a north strip of about 80 um for
  the port registers.
- A bank and its partner for the pair select (the bank of the other pair that holds the same pixels) face each other
  across one routing channel, the upper bank in R0 with its pins down and the lower one in MX with its pins up. The channels
  are 60 to 80 um wide, and each field has three.
- The west field holds the channels of ``cur`` pixels 0 to 7, ``cur`` pixels 8 to 15 and ``prv`` pixels 0 to 7. The east
  field holds both channels of ``bgi`` and the channel of ``prv`` pixels 8 to 15. This follows the north pin order, so write
  data stays on its own side.
- The pair select and read register of each channel sit in it, each bit near its pins. Only 384 read bits leave the fields,
  east or west into the center.
- The center column, about 1.1 mm wide, holds the difference array beside the channel mouths, then the classifier, the
  quadtree engine and the command decoder toward the south pins. The neighbor SRAM sits at the south of the center in MX,
  pins up.

Pins
~~~~

The long north edge holds the four wide streams in the fetch engine's port order, from west to east: ``cur``, ``prv``,
``bgi``, ``bgo``. Each bus has bit 0 at its west end, with its valid and ready pins at its east end, 520 pins in all. The
south edge holds ``cmd``, ``dec``, the clock, the reset and the test pins.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The grid has Metal5 straps across the whole core, which also cross the banks' Metal4 supply
pins, and TopMetal1 straps from north to south. The block's supply pins are on TopMetal1, where the chip feeds them from
TopMetal2, which the block leaves free. The Metal5 strap pitch leaves room for the signal tracks over the banks. The static
drop limit is 3% per rail.

Room for changes
~~~~~~~~~~~~~~~~

Around the quadtree engine, the classifier and the command decoder the cell density stays low enough for about 400 cells of
change. The clock tree's leaves there have at most six sinks, since the kit's fanout limit of 8 also binds clocks and a new
flop must join an existing leaf. The floorplan check counts these spare leaf inputs.

Channel registers
~~~~~~~~~~~~~~~~~

Each routing channel holds its own pair select register and the 64 read register bits of its pixel half. Global
placement keeps them in a region over the channel that stops 80 um short of both channel ends, and the region is
removed before legalization, which would otherwise treat it as a fence for every other cell. The floorplan check
counts the registers of each channel.

Clock tree
~~~~~~~~~~

The sinks of the quadtree engine, the classifier and the command decoder (3,779 of them, the neighbor SRAM among them)
hang on a subtree of their own with leaves of six, built first and then held while the whole tree is built around
it with leaves of up to eight and a skew bound of 150 ps. The subtree is balanced with the rest like any branch.
After the tree the constraints are read again, so that the port budgets count from the mean clock arrival, and
setup and hold are repaired at the slow and fast corners together, with a hold margin of 0.15 ns for the banks'
``A_DIN`` and ``A_BM``. The clock check measures latency, skew, each SRAM's clock against its read registers and the
spare leaf inputs on the routed layout (see the run records).

Routing
~~~~~~~

The repairs before routing keep 15% of each slew and capacitance limit in hand, since sign-off's slow corner reads
about 12% more capacitance than the flow's extraction. That is not enough for a net whose ends stand on both sides of a
bank: it must run round the end of the macro field, and the estimates before routing read it more than a quarter
short. After detailed routing the block is therefore extracted, the limits are repaired again with the same margin,
and the changed nets are routed again.

RTL freeze
----------

The RTL is frozen at commit 6e6705f, with ``LANES`` at 16 and 29,974 synthesized cells. The outline derived above then
gives a core of 2767.20 x 1383.48 um, 2:1, in a die of 2787.36 x 1406.16 um (3,919,474 um2), which the flow places from
run 13 on. From here on an RTL change needs a reason from a report, a review or a failing test, and the outline is
fixed.

The sign-off size check holds the design to a planned size of 64,000 cells. That is twice the estimate of about
32,000 cells, because the synthesis settings alone (mapping script, buffering, register policy) can move the count
of one RTL by up to half. The design's 29,974 synthesized cells lie within the estimate itself.
