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
pixels 0 to 7 and bank 1 pixels 8 to 15. A single-port bank can't be written and read in one cycle. Splitting the beats
by parity lets the array read beat ``i-1`` from one pair while the ingest writes beat ``i`` into the other, so a CTU
streams through at one beat per cycle. When a stream's write and the array's read meet on one pair, the read wins and
the stream is held for that cycle, which makes its lead odd. A stream may take every beat of CTU n+1, and the first beat
of CTU n+2 into its input register, while another stream is still on CTU n.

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
edges after ``rst_n`` rises. In ``test_mode`` the synchronizer is bypassed. ``rst_n`` must stay low for at least 3
periods of ``clk``, whether ``clk`` runs or not. The only reset synchronizer is the crossing of the block. The SRAMs are
never reset; the slot and beat counters say what is valid.

Scan uses eight chains of about equal length, stitched by placement, shifted at 30 MHz. No chain ends on the first stage
of the reset synchronizer. A test holds ``test_mode`` high throughout, and ``scan_en`` falls for one capture cycle at the
shift clock after each pattern, so mode ``shift`` times ``scan_en`` as an input and holds only ``test_mode``.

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

Compact derivative
------------------

Requirements
~~~~~~~~~~~~

``sultana_mdu_compact`` is the frozen base RTL, without the ECO patch, in a smaller outline for a later encoder die.
Function, pins and pin order, modes, clocks, scan, port budgets, IR drop, layers, throughput and latency are those of
the base. Only the outline differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact
   * - die area
     - 3,900,000 to 3,920,000 um2
     - at most 2,743,600 um2 (70% of the base die)
   * - core width over core height
     - 2:1
     - 1.98 to 2.02
   * - edges
     - the four wide streams on the long north edge
     - as the base

The base and ECO revisions keep their layouts. The compact starts from the base's synthesized netlist and has its own
flow settings and build folder.

Outline
~~~~~~~

The floorplan keeps 10 um between core and die, which makes the die 20.16 um wider and 22.68 um taller than the core.
A 2:1 core of ``n`` rows is ``7.56 n`` um wide and ``3.78 n`` um tall. 305 rows give a die of 2326.08 x 1175.58 um
(2,734,493 um2) and 306 rows 2,752,056 um2, so 305 rows is the largest 2:1 core within the bound. A core of 306 rows
and aspect 1.994 would also fit (2,743,286 um2) and give 0.3% more area; 305 rows closed, so the outline stays 2:1.

- core 2305.92 x 1152.90 um (2,658,495 um2), aspect 2.000;
- synthesized cells 563,317 um2 and macros 1,163,476 um2 give 65.0% at the floorplan, the setting that yields 305 rows;
- the base's layout grew by 202,309 um2 from synthesis to routing (scan, port buffers, tree, repairs), which would make
  72.6% after routing.

Macro fields
~~~~~~~~~~~~

The two fields and their channel order stay as in the base, six banks each at the west and east ends of the core,
but the channels are wider and the north strip narrower:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact
   * - routing channel, bank to partner
     - 70.22 um (50 rows less the banks)
     - 77.78 um (52 rows less the banks)
   * - channel pitch
     - 313.74 um
     - 321.30 um
   * - north strip above the fields
     - 81.56 um
     - 39.98 um, kept free of cells over the fields
   * - free rows below the fields
     - 366 um
     - 151.20 um
   * - center column
     - 1,197.92 um
     - 736.64 um

The gap between a pair and the next one down comes out at 5.96 um after the banks snap to rows. The center column
holds the difference array by the channel mouths, the classifier, the quadtree engine and the command decoder, and
the neighbor SRAM in MX at its south end, 60 um above the core edge, with 250 um of rows on each side of it.

Pins
~~~~

The north pins keep the base's order and sides but not its spread. At the base's even spread (4.32 um here) 175 pins
would stand over each field, and their nets could reach the logic only along the north strip or down the 10 um
between the fields' outer ends and the die edge. The compact closes the 520 pins up about the middle at 1.44 um, three
Metal4 tracks, so that they span x 789.12 to 1536.48 um, the center column. The south pins are placed as in the base.

Cell room
~~~~~~~~~

The placer finds 1,077,850 um2 of free rows once the 5 um halos, the pair gaps and the strip over the fields are taken
off. The netlist after scan has 688,000 um2 of cells at global placement, 63.5% of that. The base's target density of
0.60 is below it, and even at exactly the minimum the placer spreads the logic evenly over every free row, the strips
over and below the fields included. A target of 0.72 leaves the logic room to gather about the center. The center
column alone has 788,000 um2 of rows beside the neighbor SRAM, so some logic still lies in the channels and the rows
below the fields, which the routing budget below allows for.

Metal5 budget
~~~~~~~~~~~~~

Over a bank only Metal5 can carry signals, east to west, and a net that crosses a bank can leave it only at the
field's outer end, in the 10 um to the die edge. Traffic between a field and the center must therefore pass the
three channel mouths or the north strip. In the channels and the strip Metal3 runs east to west as well. The router
counts its capacity after the flow's layer adjustments (Metal3 0.5, Metal5 0.15), and the Metal5 straps (1.4 um, VDD
and VSS every 15.12 um) leave 86% of the Metal5 tracks at the 0.42 um pitch. That gives 1.74 Metal5 and 1.19 Metal3
tracks per um of height that the router will fill.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Height
     - Adjusted tracks
     - Nets that must cross
     - Use
   * - one channel mouth
     - 77.78 um
     - 135 Metal5, 93 Metal3
     - 64 write data, 64 read data, 22 address and control, the clock
     - 66% (73% at the base's 70.22 um)
   * - north strip over a field
     - 39.98 um
     - 70 Metal5, 48 Metal3
     - none: no pin stands over a field and no cell in the strip
     - detours only
   * - a field's inner edge, mouths and strip
     - 3 x 77.78 + 39.98 um
     - 802
     - 3 x 151
     - 56%
   * - 10 um between a field's outer end and the die edge, vertical
     - 961.72 um
     - 7 Metal2, 18 Metal4
     - none planned
     - any net here is a detour round a field

The channel mouths are the binding crossing. Metal5 over a bank doesn't help them, since a net that enters over a
bank can't turn north or south until it has left the bank. So the pair select and read registers sit inside their
channel (as in the base), and the channel is 7.56 um wider than the base's. The first floorplan, with the base's strip,
channels and pin spread, overflowed in the north strip over the fields and along the fields' outer ends, where this
budget has no room (see the run records).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's pitches. The Metal5 strap pitch of 30.24 um is set by the banks' supply bands and not by the
outline. TopMetal1 straps stay at 75.6 um, 30 or 31 of each supply across the core against 36. The block draws the same current in
70% of the area. Sign-off feeds the grid at the TopMetal1 pins, whose pitch is unchanged, so the drop is set by the
spread from the TopMetal1 straps through Metal5 and the rails and grows with the current density, 1.43 times. That
estimates 0.16% on VSS against the base's 0.11%, well within 3%.

Clock tree
~~~~~~~~~~

The tree is built as in the base: the subtree for the quadtree engine, the classifier and the command decoder with
leaves of six (the spare leaf inputs for a later change), then the whole tree with leaves of eight and a skew bound of
150 ps, and each bank's clock against its read registers within 150 ps. The outline is 17% smaller in each direction,
so insertion delay should be somewhat lower than the base's.

Room for a later change
~~~~~~~~~~~~~~~~~~~~~~~

A later functional change on the compact is likely, so the base's rules for it stay: the spare clock leaf inputs, and
room for about 400 changed cells in the rows that the quadtree engine, the classifier and the command decoder span.
At the design's mean cell size that is about 7,500 um2; the floorplan check asks for twice that, free within the
middle 90% of those units' cells, since a change must also legalize near them.

Spare cells
~~~~~~~~~~~

The compact goes on a die whose base-layer masks are made before the functional changes are decided, so it carries
spare cells, and a later change costs only metal and via masks. A spare is an ordinary cell of the library, placed
and powered, with every input tied low and its output left open. A change rewires spares and leaves every other cell
where it is.

The mix follows the design's own use of logic functions in the compact's netlist (run 41). The clock tree's inverters,
repair buffers, delay cells and antenna diodes are left out of the count, and the wider functions that the spares lack
are counted as the two-input gates that build them (an AND4 as three NAND2 and NOR2, an A21O as an A21OI and an
inverter):

.. list-table::
   :header-rows: 1

   * - Function
     - Logic use, equivalent cells
     - Spare cell
     - In each cluster
   * - inverter
     - about 7,300 and one for each B input and A21O
     - ``sg13g2_inv_2``
     - 5
   * - AND-OR-invert 2-2 (the design's multiplexers, and A221OI)
     - about 6,500
     - ``sg13g2_a22oi_1``
     - 6
   * - NAND2 (NAND2B, AND2, NAND4, AND4)
     - about 3,050
     - ``sg13g2_nand2_2``
     - 4
   * - NOR2 (NOR2B, OR2, NOR3, NOR4)
     - about 2,100
     - ``sg13g2_nor2_2``
     - 3
   * - OR-AND-invert 2-1
     - 1,638
     - ``sg13g2_o21ai_1``
     - 2
   * - AND-OR-invert 2-1 (A21O)
     - 1,094
     - ``sg13g2_a21oi_1``
     - 1
   * - XNOR2 and XOR2
     - 877 and 615
     - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 1, taking turns
   * - NAND3 and MUX2
     - 494 and 1
     - ``sg13g2_nand3_1``, ``sg13g2_mux2_1``
     - 1, taking turns
   * - buffer
     - (repair)
     - ``sg13g2_buf_2``
     - 1
   * - delay cell, for hold
     - 706 (repair)
     - ``sg13g2_dlygate4sd3_1``
     - 1
   * - antenna diode
     - 98 (repair)
     - ``sg13g2_antennanp``
     - 2
   * - reset scan flop
     - 7,282
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - tie low
     - 1,738 (and 798 tie high)
     - ``sg13g2_tielo``
     - 8

The inverters, buffer and two-input gates are of drive 2, since a spare often drives a longer wire than the cell that
synthesis would have placed. A change is synthesized onto these functions alone, so its netlist needs no cell that the
clusters lack. The only spare flop resets to 0, as do all of the design's flops: a register that resets to 1 (``T_ECO``
and its copy in the walk) is stored inverted, with an inverter at D and at Q, and an enabled register takes its hold
multiplexer from the gates. A cluster has 24 gates, a delay cell, two diodes and a flop, whose 59 inputs sit on eight tie
cells of at most eight loads each, since the library's fanout limit of 8 holds on every net. It takes 391 um2, about
103 um of one row.

Amount and spread
^^^^^^^^^^^^^^^^^

A change may touch up to 400 cells and about 16 flops, and both known changes fall in the quadtree engine, the
classifier and the command decoder, which the base plan already names as the likely place of a change. Those units'
registers fill the rows below the fields and the south half of the center column (y up to about 600 um). Clusters stand
on a regular grid of 80.64 by 79.38 um (168 sites by 21 rows) wherever those units hold at least half of the registers
of a grid cell, and on every second line of that grid, 161.28 by 158.76 um, in the other logic rows. A grid point with
a bank, its halo, a macro field or a placement blockage within 25 um gets no cluster, so the channels stay free. On the
compact's global placement this gives 93 clusters:

.. list-table::
   :header-rows: 1

   * - Item
     - Units of likely changes
     - Elsewhere
   * - clusters
     - 78
     - 15
   * - gates and flops
     - 1,872 and 78
     - 360 and 15
   * - against a change of 400 gates and 16 flops
     - 4.7 changes of gates, 4.9 of flops
     - 0.9
   * - spares of the scarcest two-input function (NOR2)
     - 234
     - 45
   * - area, spares and their ties
     - 30,500 um2
     - 5,900 um2

The spares take 36,359 um2, 1.4% of the core, and the floorplan check counts them apart from the design's cells.
The room for a cell-adding change (twice 400 mean cells free in the units' rows) is still asked for after the spares.

Timing
^^^^^^

Each new gate of a change takes a free spare of its function near the mean of the pins that it connects to. With the
dense pitch the farthest point from a cluster is 80 um away (40 um on average), 15.5 fF of wire at the slow corner
(0.173 fF/um, times 1.12). On a cell of drive 2 (2.2 to 5 ns/pF at the slow corner) that costs 35 to 80 ps, and on an
A22OI or O21AI of drive 1 (9 to 11 ns/pF) up to 170 ps. A change that takes 80 NAND2 near one spot reaches about 20
clusters, some 200 um away, where one connection costs up to 0.35 ns on a gate of drive 1.

The early-termination recurrence is what a change on the quadtree engine must meet. In the compact it has 2.30 ns of
setup slack from position to position and 1.59 ns from position to the record register (run 41). ECO A, mapped and
repaired freely on the base, put 19 of its cells in series on that path and left 0.28 ns. Without sizing or buffers,
and with its cells spread over the clusters, the same cone is likely to miss by some tenths of a nanosecond, so the
mapping is judged on its path reports, in this order of attempts: spares chosen for the worst paths first, near their
fixed pins; the change's structure kept off the recurrence where the ECO note allows; and a denser spare field over the
quadtree engine's rows, which redoes the compact's layout.

Hold on a new path between spare flops, which can sit on different leaves with up to 150 ps of skew, is met with the
cluster's delay cell, inserted by rewiring ahead of the endpoint. A rerouted net that breaks the antenna rule takes a
spare diode of its cluster, since the change can't add one.

Clock, scan and ties
^^^^^^^^^^^^^^^^^^^^

The spares are created after global placement and before detailed placement, so that legalization makes room for
them among the design's cells. Each spare flop's clock pin joins ``clk`` there, before the clock tree is built, so the
tree gives it a leaf like any register, and the compact's layout already holds it as a sink. A change that uses it adds
no sink, and the tree stays as built. The leaves of six of the subtree of the quadtree engine, the classifier and the
command decoder keep their two spare inputs for a change that adds cells.

A spare flop's data input is tied low. Its reset pin joins the nearest net of the synchronized reset tree, and its scan
enable the nearest net of the scan enable tree, each while that net has fewer than eight loads. The synchronizer's own
reset nets carry the raw port and are never used. The flop goes into the chain that is at most one register longer than
the shortest, behind its nearest register, never behind a synchronizer stage. After reset it holds 0, in shift mode it
shifts like any register, and in functional mode its output reaches only the next scan input, so it changes no
function.

The spare gates, diodes and tie cells and the tie nets are marked don't-touch, so that repair neither sizes nor removes
them nor buffers their tie nets. The flops are left free, since the clock tree builder stops on a don't-touch sink.

Dead cones
^^^^^^^^^^

A change can leave logic dead. Such a cone stays placed and wired inside itself. Each input of a dead gate that a live
net drove moves to an existing tie output with fewer than eight loads, so the live net loses the load and the cone holds
still. A dead register would keep its clock, reset, scan and enable pins, so that it stays a sink and in its chain, and
only its data input would be tied. No cell is removed, so the base layers stay as they were.

Metal-only change
^^^^^^^^^^^^^^^^^

The change is made on the routed compact by a script, as for the ECO revision, but with no cell added, moved or
resized. The patched RTL is synthesized with only the spare functions allowed. Its nets are matched to the compact's by
random-pattern signatures, and only the cones that have no match are built. Each new gate takes a free spare of its
function nearest to the mean of the pins that it connects to, the gates with the longest connections first. Each new
register takes a spare flop. The touched nets alone are routed again on Metal2 to Metal5, and no repair sizes or
buffers anything.

The runs found one more step necessary: the change is spliced in at the base net that it alters, rather than copied
up to the registers, so that the walk's next-node logic stays as it is. Even so ECO A missed setup on the recurrence
by 4.9 ns after three attempts, and the compact ECO revision is open on that alone (see the run records).

Extraction corners
~~~~~~~~~~~~~~~~~~

The compact's flow reads sign-off's corners: every wire capacitance is scaled by 1.12 at the slow corner and 0.88 at the
fast corner, both in the estimates before routing and in the extracted parasitics after it. The run records give the
flow's slack against sign-off's on the same routed layout.

The repair margins stay at the base's 15% of the slew and capacitance limits and 0.15 ns of hold. With the corners
read as sign-off reads them, part of the capacitance margin is no longer needed, but the rest still covers long nets
that the estimates before routing read short, and the hold margin covers the banks' inputs. The cost is a few
hundred buffers, which the cell room above allows.

Power recovery
--------------

Requirements
~~~~~~~~~~~~

``sultana_mdu_lp`` is a low-power revision for the next stepping of the block. It has the base's function, outline,
pins and pin order, macro placement, power grid, modes and budgets. At the application's rate, 588 cycles per CTU, its
power must be at most 49.0 mW, a quarter below the base's 65.6 mW. At the sustained rate of 258 cycles per CTU it must
stay within the base's 131.0 mW, with the static drop within 3% per rail. The base, the ECO revision and the compact keep
their layouts, so the revision's RTL stands in files of its own under ``rtl/lp/``, for the units that change, and has
its own synthesis, flow settings and build folder. It carries neither ECO.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are sign-off's power check on the base's final layout at 588 cycles per CTU and, for the second
column, at 258 cycles (run 61). The workload simulation of the RTL at both rates gives the share of cycles in which
each register group loads a new value.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power at 588 cycles
     - Power at 258 cycles
   * - SRAMs
     - 13
     - 18.25 mW
     - 69.28 mW
   * - clock buffers
     - 1,617
     - 11.53 mW
     - 12.03 mW
   * - flops
     - 7,282
     - 30.63 mW
     - 38.32 mW
   * - clock gates
     - 16
     - 0.05 mW
     - 0.06 mW
   * - logic
     - 29,637
     - 5.15 mW
     - 11.34 mW

The flops draw almost half the power. Sorted by how they are clocked and how often they load, they fall into four
classes:

.. list-table::
   :header-rows: 1

   * - Flops
     - Clocked
     - Loads at 588 cycles
     - Power at 588 cycles
     - Power at 258 cycles
   * - 3,755
     - every edge, with a recirculating enable
     - under 6%
     - 17.41 mW
     - 17.39 mW
   * - 1,088
     - every edge
     - 44%
     - 6.77 mW
     - 9.45 mW
   * - 2,320
     - behind the base's 16 gates
     - 0.2 to 44%
     - 5.85 mW
     - 10.84 mW
   * - 119
     - every edge
     - other
     - 0.59 mW
     - 0.65 mW

The first class draws the same at both rates, so its power is almost all clock pin: 4.6 uW a flop for an edge in
every cycle. It holds the quadtree engine's node copy, the classifier's block storage and CU sums, the command
decoder's pending set and context slots and the record registers. The second class loads in every cycle but its value
is used only in the 44% of the cycles that carry a beat: the picture buffers' read registers, the lanes' registers, the
beat sums and the updater's background register. The base's gates serve the input registers, the class state
registers, the write-back FIFO and the pair accumulators. Of these the input registers are clocked whenever ``ready``
is high, 98% of the cycles at 588, while a beat arrives in 44%.

The SRAMs' power is the accesses that the function needs, the same in both revisions. ``A_MEN`` is high only for a read
or a write, and by their Liberty a macro with ``A_MEN`` low draws only a small clock energy (0.3 to 1.9 pJ an edge,
about 0.05 mW in the neighbor SRAM). Nothing is gated there. Two smaller items are left as they are: the banks'
``A_DIN`` follows every accepted beat into both pairs, although only one is written (about 3.4 mW over the twelve
banks at 588 cycles, by their input pins' Liberty), and the neighbor SRAM holds ``A_WEN`` high while idle (0.06 mW).

Note that sign-off's SRAM figure is an estimate. It weights each of the macro's power states by the product of the
duties of ``A_MEN``, ``A_WEN`` and ``A_REN``, as if they were independent, while a read and a write never come together.
From the simulated states of the pins, the twelve banks draw 39.2 mW at 588 cycles, 35.9 mW of clock edges by state
and 3.4 mW of ``A_DIN``, where sign-off gives 18.15 mW for the banks, or 18.25 mW with the neighbor SRAM (run 79,
``make sram-power``). The accesses, and so this difference, are the same in both revisions, and the goal is set on sign-off's own
figure.

Gated groups
~~~~~~~~~~~~

Every group gets an ``mdu_clock_gate`` whose enable is the group's own load condition, so the enable multiplexer goes
away with the clock. The gate's test enable is ``scan_en``, as in the base, and every gated flop stays a scan flop on
one of the eight chains. The shares of cycles with a clock edge are from the workload simulation at 588 cycles per CTU.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Flops
     - Gates
     - Enable
     - Clocked at 588, before and after
   * - ingest
     - input registers
     - 3 x 128
     - 3
     - a beat accepted on the stream (``valid`` and ``ready``), in place of ``ready``
     - 98% to 44%
   * - picture buffers
     - read registers, each pixel half
     - 6 x 64
     - 6
     - bank data of a read arriving (``bank_valid_q``)
     - 100% to 44%
   * - difference array
     - lane registers, each lane
     - 16 x 26
     - 16
     - ``read_valid``
     - 100% to 44%
   * - difference array
     - lane beat and slot
     - 10
     - 1
     - ``read_valid``
     - 100% to 44%
   * - difference array
     - beat sums
     - 85
     - 1
     - ``lane_valid``
     - 100% to 44%
   * - difference array
     - pair accumulators, with the sums' pair and slot
     - 407
     - 1 (the base's)
     - ``beat_valid_q``
     - 44%
   * - updater
     - background and block state
     - 136
     - 1
     - ``read_valid``
     - 100% to 44%
   * - classifier
     - block storage, each block pair
     - 32 x 38
     - 32
     - the pair's sums valid
     - 100% to 0.17%
   * - classifier
     - pair sums
     - 29
     - 1
     - ``sums_valid``
     - 100% to 5.5%
   * - classifier
     - CU sums
     - 495
     - 1
     - ``sum_valid``
     - 100% to 5.5%
   * - quadtree engine
     - nodes of depths 0 to 2, their static flags, slot
     - 380
     - 1
     - ``nodes_load``
     - 100% to 0.17%
   * - quadtree engine
     - 8x8 nodes, each quadrant
     - 4 x 272
     - 4
     - ``nodes_load``
     - 100% to 0.17%
   * - quadtree engine
     - output record, skid record
     - 40, 40
     - 2
     - the record's load, as the base's enable
     - 100% to 5.8% and 0%
   * - command decoder
     - context slots
     - 3 x 105
     - 3
     - a header into the slot
     - 100% to 0.06%

With the base's gates that makes 85 gates and 6,961 gated flops. The 321 flops left on the free clock are valids,
counters, pointers, the walk's state, the neighbor store, the reset synchronizer and the command decoder's pending set.
They change in most cycles of a CTU or are too few to pay for a gate, except the pending set (85 flops, 0.43 mW), whose
defaults are read by the first header after reset. Its registers would take them from the asynchronous reset alone,
and a simulation that starts from a random state with the reset already low never applies such a reset, so the set
keeps its enable on the free clock. The CU sums keep one gate, since a gate for each CU would still need the write
select of the shared adders. The input registers' enable now reads the ports' ``valid``, so a register holds while its
stream is idle instead of loading the bus, and the lanes see no new operands then either.

Expected saving
~~~~~~~~~~~~~~~

We count clock edges at the flops. At 588 cycles per CTU the flops see 5,574 edges a cycle on average before and about
1,220 after. Within the first class a flop's clock costs about 4.6 uW, and the first class's power falls with its
edges. In the other classes the data toggles stay, so only their clock part goes.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Expected saving at 588 cycles
   * - node copy, block and CU sums, contexts, record registers
     - 3,603
     - 16.4 mW
   * - read, lane, beat and background registers
     - 1,031
     - 2.6 mW
   * - input registers on ``valid`` and ``ready``
     - 384
     - 1.0 mW
   * - clock buffers below the closed gates
     -
     - about 6 mW
   * - 69 added gates and their enables
     -
     - about -0.2 mW

Power at 588 cycles should then be about 40 mW, against the goal of 49.0 mW. At 258 cycles the gated groups load
about twice as often, so the saving is smaller, about 20 mW, and the added gates cost the same 0.2 mW.

Gates in the tree
~~~~~~~~~~~~~~~~~

A gate is a branch point of the tree. It is placed at the centroid of its flops, and the tree below it is built with
leaves of up to eight sinks, so a gate of 38 flops drives five leaves. The tree above the gates is built and balanced
with the free flops and the SRAMs. A gate adds its own delay and that of its subtree's top, so the flops' insertion
delay is expected to rise by about a quarter of a nanosecond against the base's, and the chip sees that rise at every
port register. The flow reports each gate's distance to its flops' centroid, and the clock check measures skew and
insertion delay at the port registers against the base's, and each SRAM's clock against its gated read registers
(limit 0.15 ns).

The revision carries no functional change, so its leaves are not held to the base's six sinks around the quadtree
engine, the classifier and the command decoder. A later change that adds a flop would join a leaf of the gate whose
enable covers the flop's loads, or a leaf of the free clock. The clock check still counts the free leaf inputs.

Enable timing
~~~~~~~~~~~~~

A gate's enable must settle a setup time (0.21 to 0.26 ns for ``sg13g2_slgcp_1`` at the slow corner) before the
clock rises at the gate, and the gate's clock arrives 0.66 to 0.93 ns before its flops' clock. Most enables come from
registers. Eight gates read ports:

* The three input registers' gates read ``cur_valid``, ``prv_valid`` and ``bgi_valid``, which arrive 3.3 ns after the
  mean clock arrival. That leaves about 3.66 ns at the slow corner for the port buffer and an AND with ``ready``.
* The three context slots' gates decode ``cmd_valid`` and ``cmd_data[31:28]``, which arrive at 4.2 ns.
* The output record's and the skid record's gates read ``dec_ready``, which arrives at 4.5 ns, through two gates.

Hold at these gates is repaired like hold at any register.

Reset, first cycle and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In reset every enable is low, since it comes from reset registers or from ``accept``, which needs a ``ready``, and
every ready is low in reset. The gated registers are cleared by their asynchronous reset, which needs no clock, and
their reset values are never read before the group's first load. In the first cycle after reset the enables are those
of the base's first cycle, so a beat, a command word or a record in that cycle loads its gated register as the base's
enable would.

In mode ``shift`` ``scan_en`` opens every gate, so every chain shifts at every edge. The test enable is a port and is
timed in ``shift`` at the tester's budget. In the capture cycle the gates follow their enables, as the base's 16 do.
The clock-stop test stops ``clk`` low. A gate's latch is transparent then and follows its enable, but the gated clock
can't rise while ``clk`` is low, so the first edge after the restart reaches a gated register exactly when its enable
would load it in the base.

Back-pressure
~~~~~~~~~~~~~

A stall never loads a gated register in the base either: a stalled stream keeps its input register, since ``ready`` is
low, and a stalled ``dec`` keeps the output record, since the base's enable is then low. The skid record loads only
while ``dec_ready`` is low and a record is due, as in the base.

Speed grade
-----------

Requirements
~~~~~~~~~~~~

``sultana_mdu_fast`` is the block's grade for an encoder whose core clock runs at 150 MHz. It has the base's function,
outline, pins and pin order, macro placement, power grid, modes and port budgets, with ``clk`` at 6.667 ns in mode
``func``. The port budgets stay in ns, since the neighbors' paths and the wire to motion search don't shorten with the
clock. The reset and test ports keep 30% of the period (2.001 ns). Mode ``shift`` stays at 33.333 ns, and the latency
bound stays at 100 cycles of the faster clock. The earlier layouts keep their digests, so the grade has its own
synthesis, flow settings, constraints file and build folder, and a unit that changes would stand in ``rtl/fast/``.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The base signs off at 8.333 ns with 1.153 ns to spare. Under the grade's constraints its final layout misses setup
at 581 of 15,507 register ends and at 103 of 182 output ends, by -98.6 ns and -18.7 ns in all (run 70, ``make
speed-analysis``). Hold keeps +0.032 ns. The table gives sign-off's slack by path class on the final layout, and for
comparison the project's own endpoint table of the placed database under ideal clocks with estimated wires. A path
belongs to the first class whose start and end it matches, so the port classes come before the units.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst, placed
     - Worst, final
     - Failing, final
     - TNS, final
   * - difference array
     - 1,843
     - -0.303 ns
     - -0.513 ns
     - 7
     - -2.33 ns
   * - background update
     - 2,347
     - -0.384 ns
     - -0.505 ns
     - 113
     - -11.20 ns
   * - neighbor SRAM read
     - 16
     - -0.508 ns
     - -0.498 ns
     - 16
     - -7.79 ns
   * - ``dec_ready`` into the records
     - 81
     - -0.183 ns
     - -0.454 ns
     - 32
     - -3.24 ns
   * - north outputs (``bgo``, readies)
     - 132
     - -0.949 ns
     - -0.411 ns
     - 103
     - -18.74 ns
   * - command port into the context slots
     - 407
     - -0.911 ns
     - -0.373 ns
     - 361
     - -69.61 ns
   * - quadtree walk
     - 3,034
     - -0.664 ns
     - -0.275 ns
     - 3
     - -0.60 ns
   * - bank reads
     - 384
     - -0.236 ns
     - -0.265 ns
     - 39
     - -3.00 ns
   * - classifier
     - 3,601
     - -0.470 ns
     - -0.145 ns
     - 9
     - -0.74 ns
   * - north inputs
     - 440
     - -0.136 ns
     - -0.051 ns
     - 1
     - -0.05 ns
   * - reset recovery
     - 7,282
     - -0.027 ns
     - +0.349 ns
     - 0
     -
   * - ingest
     - 2,006
     - +0.084 ns
     - +0.052 ns
     - 0
     -
   * - bank and neighbor SRAM inputs
     - 928
     - +0.296 ns
     - +0.138 ns
     - 0
     -
   * - decision outputs
     - 41
     - +0.958 ns
     - +1.038 ns
     - 0
     -

The worst path of each failing class splits as follows on the final layout at the slow corner. These figures come
from the project's endpoint table with the flow's extraction of the base (``build/flow/6_1_final.spef``), not from
sign-off's, so the slacks differ from the first table by up to 0.24 ns. The start is a register's clock to output, an SRAM's access time or a port's input delay with its reference
pin's latency. The capture side is the required time less the period: the capture clock's latency, less uncertainty
and setup, or less the output delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Launch clock
     - Start
     - Cells
     - Wires
     - Capture side
   * - difference array
     - 1.392
     - 0.732
     - 5.399
     - 0.049
     - +0.636
   * - background update
     - 1.313
     - 0.372
     - 5.930
     - 0.032
     - +0.660
   * - neighbor SRAM read
     - 1.313
     - 6.606
     - 0
     - 0
     - +0.753
   * - ``dec_ready``
     - 0
     - 5.892
     - 1.809
     - 0.005
     - +0.628
   * - north outputs
     - 1.363
     - 0.383
     - 2.985
     - 0.003
     - -2.276
   * - command port
     - 0
     - 5.580
     - 1.997
     - 0.017
     - +0.630
   * - bank reads
     - 1.254
     - 5.453
     - 0.665
     - 0.015
     - +0.534

All times are in ns. Three things follow from them.

- The logic classes miss by 0.15 to 0.51 ns on 5.4 to 6.1 ns of cells, under a tenth. The base's synthesis and its
  repairs after placement, the tree and global routing all stopped once 8.333 ns was met, so these paths were never
  sized for 6.667 ns. Synthesis at the grade's clock gives the same netlist within 74 cells (30,048 against 29,974
  by sign-off's count), because its estimate already met the tighter clock but for the SRAM read, so the gain must
  come from sizing and buffering in the layout.
- The neighbor SRAM's read takes 6.61 ns from its clock pin at the slow corner with the 5% derate, and the banks'
  5.45 ns, with no cell on the path (a bank's pair select adds 0.67 ns of cells and wire). With the read register's
  0.32 ns setup and 0.25 ns of uncertainty, the neighbor SRAM needs 7.18 ns from its clock to its register's clock.
  No synthesis or sizing can shorten that, and the neighbor SRAM is the smallest one of the kit's that holds the
  neighbor classes.
- The port budgets count from the mean clock arrival at the registers, so a port register at the mean arrival sees
  its clock's insertion delay cancel. The 6.667 - 4.5 - 0.25 = 1.917 ns at a ``dec`` output is therefore what clock to
  output, logic and wire may take from a register at the mean, and only a port register's offset from the mean (at
  most 0.078 ns in the base, ``make port-clock``) comes on top. The base's worst ``dec`` output has +1.04 ns at
  6.667 ns. The port classes that fail do so on logic: 2.0 ns of cells from ``cmd_valid`` to ``cmd_ready``, 1.8 ns from
  ``dec_ready`` to the record registers and 3.0 ns through the background updater's output multiplexer, whose wire
  runs up to 1.3 mm to the north pins.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Cost
     - Expected gain
   * - difference array, background update, classifier, quadtree walk, command port, ``dec_ready``, north inputs
       and outputs
     - synthesis, and repair after placement, after the tree and after global routing, at 6.667 ns
     - no cycle; repair buffers and larger cells, 2.4% of cell area in the end; power rises with the clock
     - 0.15 to 0.51 ns, a tenth of the cells' delay
   * - neighbor SRAM read
     - its clock pin moved up the tree, 0.70 ns ahead of its read registers
     - no cycle; one buffer
     - 0.70 ns, leaving about 0.2 ns
   * - bank reads
     - each bank's clock pin moved up the tree, 0.30 ns ahead of its read registers
     - no cycle; twelve buffers
     - 0.30 ns
   * - north outputs
     - setup repaired to 0.20 ns rather than 0.05 ns, and after the tree against 0.30 ns more output delay than the
       constraints give, since sign-off's extraction reads these long wires later than the router's estimate and
       their slack moved by 0.4 ns between layouts that differed only in the macros' clock buffers
     - repair buffers
     - 0.05 to 0.40 ns
   * - every class
     - a repair stage on the routed wires, extracted and scaled by 1.12 at the slow corner and 0.88 at the fast one as
       sign-off scales them: setup to 0.10 ns, hold to 0.08 ns, the SRAMs' inputs to 0.15 ns
     - a few dozen resized cells and about 130 hold buffers
     - the 0.05 to 0.1 ns by which the estimates before routing read some paths early
   * - reset recovery
     - none
     -
     -
   * - clock power, no class
     - the spare-leaf subtree built without regard to the data paths, and the main tree bounded at 0.10 ns of skew
     - the registers' clock 0.31 ns later than the base's
     - 890 fewer clock buffers and 11 mW at 735 cycles against a tree built after the data paths

Moving a macro's clock up the tree is useful skew on a path with no logic, and it is proved by sign-off's timing at
both corners, not assumed. It takes the advance from the macro's inputs. At 6.667 ns the neighbor SRAM's inputs keep
1.57 ns in the base's layout and the banks' address and enables 0.14 ns, which the repair at the grade's clock
raises (0.71 ns in run 71), so the banks get the smaller advance. Hold at the macros' inputs gains the advance where
their launch registers are on the free clock, but the banks' write data comes from registers on early gated branches
and gained only 0.02 ns (+0.053 ns at the fast corner), so the routed repair holds the SRAMs' inputs to 0.15 ns. Hold
from ``A_DOUT`` to the read registers loses the advance at the fast corner, where the base has 2.1 ns at the neighbor
SRAM and 1.80 to 1.85 ns at the banks.

The flow builds the tree as in the base, then gives each macro's clock pin a buffer of its own, fed from the tree net
above the pin's leaf that brings the pin nearest to its advance. The tree's levels come in steps of 0.1 to 0.3 ns, so
the advance is held to a window rather than a value. At the slow corner the clock check holds the neighbor SRAM's
advance between 0.65 and 1.10 ns and each bank's between 0.15 and 0.50 ns. The neighbor SRAM's floor is its read's
0.50 ns, the 0.09 ns that the derate takes on the clock paths that it doesn't share with its registers, and a margin.
At the fast corner, where every clock delay is about half the slow one, a macro may be no later than its registers
and no further ahead than its window's top.

Note that neither the SRAMs' Liberty nor their datasheet gives a minimum cycle time, only a minimum clock pulse
width, and at 6.667 ns the neighbor SRAM is cycled only 0.36 ns above its datasheet's worst-case access time of
6.31 ns. With the advance, its read register samples ``A_DOUT`` about 1 ns after the macro's next clock edge, which
relies on the read data holding until the next access's clock to output, as the Liberty's arc and the datasheet's
timing diagram give. No check here covers either limit beyond the kit's models, and the read margin rests on the
kit's Liberty.

The RTL is the base's. Each RTL change that was weighed is held back, because the layout meets the clock without it:

- A read register after the neighbor SRAM's output would give its read a whole cycle, for one cycle on every CTU's
  neighbor read, 16 flops and a changed read sequence in the neighbor store. The four reads of a CTU come back to
  back, so the read path is no multicycle path.
- A registered ``bgo`` output, loaded from the FIFO's next head, would take the output multiplexer off the port path
  for 129 flops and no cycle, since it is a prefetch, but it changes the registers of the background updater, and
  equivalence with the base unit could no longer be proved.
- A lookahead on the quadtree recurrence, which computes both next nodes and selects one, would double the compare
  logic. The walk must stay one node per cycle, so nothing there can be pipelined.
- ``dec_ready`` can't be registered, because the interface gives it effect in the cycle in which it is high. It
  already feeds only the output record and the skid record.

Latency, back-pressure and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade adds no register on any path, so the latency budget is the base's: the worst CTU takes 95 of the 100 cycles,
and each of the RTL changes above would have cost one of the five spare cycles where it lay on the record path. Every
stream keeps the base's ready and valid behavior cycle for cycle, as do reset and the first CTU after it. The recovery
of the reset's release into every register is timed at 6.667 ns, and the minimum reset stays at 3 periods of ``clk``.

Timing exceptions
~~~~~~~~~~~~~~~~~

The grade adds none. Each of these would be wrong:

- a multicycle path on the SRAM reads, because the neighbor store reads four words in four consecutive cycles and the
  banks are read in consecutive cycles through a CTU's beats;
- a multicycle path from the command port into the context slots, the class with the most negative slack in the
  base's layout, because a command word is taken in the cycle in which ``cmd_valid`` and ``cmd_ready`` are high, and
  the next word may follow in the next cycle;
- two cycles for the reset's recovery, because the registers leave reset on the second edge after ``rst_n`` rises and
  must all leave it on the same edge;
- a false path from the reset synchronizer, which would leave the release untimed.

A false path from ``rst_n`` into the synchronizer's first stage would be right, but is not needed, since that path
meets the clock.

Memory derivative
-----------------

Requirements
~~~~~~~~~~~~

``sultana_mdu_m512`` is the block for a recorder line that wants it at lower cost with the same function and the
application's rate. The kit's 512x64 SRAM (784.48 x 191.34 um) holds the bits of two 256x64 banks in 19% less area, so
six of them hold the three pictures' two CTU slots in place of the base's twelve banks. With the unchanged neighbor SRAM
the derivative has seven macros of 0.946 mm2 in all, against the base's 1.163 mm2. Ports, pin order, clocks, modes,
port budgets, layers, grid, IR drop limit and the latency bound are the base's. The outline is a 2:1 core at 45%
starting utilization of its own netlist, in a die of at most 90% of the base's (3,527,500 um2).

A macro has one port and takes one access a cycle, so a picture has 128 bits a cycle for both the ingest's write and
the array's read of each beat. A beat then takes two cycles, and the array has eight lanes. The specification allows 8
to 16 lanes and gives a CTU 4096/8 + 2 = 514 cycles, of the 588 that the application leaves at 120 MHz. The function
is the base's exactly. Six units change and stand in ``rtl/m512/`` with their copy records: the package (``LANES`` is
8), the top, the ingest, the picture buffer, the difference array and the background updater. The bank wrapper
``mdu_sram_512x64`` is new. The classifier, neighbor store, quadtree engine and command decoder are the base's.

Bank organization
~~~~~~~~~~~~~~~~~

Each picture has two macros at one address and one set of enables. Bank 0 holds pixels 0 to 7 of a beat (bits 63:0)
and bank 1 pixels 8 to 15. Beat ``i`` of a CTU in slot ``s`` sits at address ``{s, i}``, where ``s`` is the CTU count's
low bit, so each macro holds both ping-pong slots of 256 beats. The class state beats on ``bgi`` go to the two state
registers as in the base and never reach a macro.

.. list-table::
   :header-rows: 1

   * - Picture
     - Bank 0 (pixels 0 to 7)
     - Bank 1 (pixels 8 to 15)
     - Address
   * - ``cur``
     - ``u_ingest.u_cur_buffer.g_half[0].u_bank``
     - ``u_ingest.u_cur_buffer.g_half[1].u_bank``
     - ``{slot, beat}``
   * - ``prv``
     - ``u_ingest.u_prv_buffer.g_half[0].u_bank``
     - ``u_ingest.u_prv_buffer.g_half[1].u_bank``
     - ``{slot, beat}``
   * - ``bgi``
     - ``u_ingest.u_bgi_buffer.g_half[0].u_bank``
     - ``u_ingest.u_bgi_buffer.g_half[1].u_bank``
     - ``{slot, beat}``

Access schedule
~~~~~~~~~~~~~~~

Every cycle is one of three kinds for each picture, and a macro is never written and read in one cycle:

- a read cycle, in which both macros of all three pictures read the next beat of the oldest CTU;
- a write cycle, in which a picture whose input register holds a pixel beat writes it into both of its macros;
- an idle cycle.

The read schedule issues a read only when all three pictures hold the beat and no read was issued in the cycle before,
so reads are at least two cycles apart. A write waits while the banks read, exactly as the base's write waited for a
read on its bank pair, and takes the next cycle. A stream that keeps its input register full therefore writes in the
cycles between reads, and in steady state each picture alternates read and write::

    cycle      n     n+1    n+2    n+3    n+4
    banks      R i   W j    R i+1  W j+1  R i+2
    lanes      -     i lo   i hi   i+1 lo i+1 hi

Here ``lo`` and ``hi`` are the beat's two halves (pixels 0 to 7 and 8 to 15). The bench's SRAM checker and the picture
buffer's assertion (no write and read in one cycle) watch every macro.

The read registers sit at the macro pins and load one cycle after each read, through a clock gate enabled by the read.
They hold the beat for two cycles, and a select after them gives the lanes pixels 0 to 7 in the first cycle and 8 to 15
in the second. The ingest tags the two cycles with ``read_valid`` and ``read_half``.

Throughput and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTU needs 256 reads two cycles apart, so 512 cycles. The two state beats on ``bgi`` are taken by the port in read
cycles, but pixel beat 0 behind them reaches its macro one cycle later than it would without them, and the first read
of each CTU follows the last one after three cycles rather than two. The sustained workload measures 513 cycles per
CTU, one less than the specification's 514.

Every stream keeps the base's rules. ``ready`` is computed a cycle ahead from the next cycle's state, the input register
holds one beat, and a stream whose beat can't be written is held. Only the base's three conditions hold the array (a
full ``bgo`` FIFO, the first classes of a CTU ready before the previous CTU's classes are in the quadtree engine, a beat
not yet written by all three pictures). The first two also hold all three streams, the third only the reads, so that a
stream may still run ahead. Each of them acts only when a read is about to be issued. A read once issued always runs to
the end of its second half, since nothing behind the read registers can stop, so no hold ever falls between the two
halves of a beat. A stream held between two beats simply delays the read of the later beat, for one cycle or for many,
and the read follows its write at once. A stream a CTU ahead writes into the other slot in the cycles between reads, and
its write never meets a read of the same macro because reads and writes never share a cycle.

The classifier hands a CTU's nodes to the quadtree engine at edge 11 after its last beat (see the latency budget), when
the engine has long finished the CTU before, and the CTU's new state leaves ``bgo`` about as soon. The next CTU's first
classes come at beat 28, about 60 cycles later, so with ``dec_ready`` and ``bgo_ready`` high the classifier never holds
the array.

Write-back
~~~~~~~~~~

The updater takes the lanes' half-beat each cycle and writes it into one half of the FIFO entry at the tail, each half
behind a clock gate of its own. The tail moves on after the second half, so ``bgo`` sees only whole beats. A CTU's 256
pixel beats and two state beats leave ``bgo`` in 513 cycles at most one a cycle, so the port is busy about half the
time. A ``bgo`` sink must take 258 beats in 513 cycles to keep the array going; one that takes a beat only every second
cycle needs 516 and holds the array after a few CTUs. The FIFO keeps eight beats, and each read still takes a credit.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - 512x64 ``A_DOUT`` to read register
     - 8.333 - 0.25 = 8.08 ns
     - clock to output 6.42 to 6.73 ns at the slow corner up to 64 fF, 6.74 to 7.07 ns with the 5% derate, leaving
       about 1.0 ns for wire and setup, so the register stands at the pins
   * - read register through the half select to the lanes
     - 8.08 ns
     - a 2:1 select, up to about 1.3 mm of wire from the farthest channel, an 8-bit difference, its magnitude and the
       threshold compare, about 3.5 ns
   * - 512x64 inputs
     - setup 0.16 to 0.56 ns at the slow corner, hold 0.32 to 0.43 ns at the fast corner
     - within 13 ps of the 256x64's tables, so the base's hold margin of 0.15 ns for the banks' inputs applies

No path needs an exception. The read registers hold each beat for two cycles, but the lanes take pixels 0 to 7 in the
first cycle after the load, so the path from the register is a single-cycle path, and a multicycle path on it would be
wrong.

Latency budget
~~~~~~~~~~~~~~

The bound is the base's, 100 cycles from the edge that accepts a CTU's last data beat to the edge that accepts its last
record, with ``dec_ready`` and ``bgo_ready`` high. The edges below were read from the sustained workload's worst CTU (85
visits), whose last beat is on ``bgi``.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - last beat into the input register
     - 0
   * - the banks read the beat before, the write waits
     - 1
   * - bank write
     - 2
   * - bank read
     - 3
   * - read registers at the pins
     - 4
   * - lanes, pixels 0 to 7, then pixels 8 to 15
     - 5 to 6
   * - half-beat sums, accumulate, last pair's sums
     - 7 to 8
   * - classify the last blocks
     - 9
   * - dilation, node array
     - 10 to 11
   * - 85 visits, one record each
     - 12 to 96
   * - last record accepted
     - 97, leaving 3

Against the base the beat's second half and the wait for a read each add one edge. The wait is at most one cycle,
because reads are never in two consecutive cycles, and the read follows the write at once, because the write took a
cycle without a read. A CTU whose last beat arrives in a cycle without a read skips edge 1 and takes 96.

Reset
~~~~~

Every new register is reset (the read tags, the half flags, the read registers and their select), and the macros are
never reset, as in the base. The minimum reset stays at 3 periods of ``clk``, and the first CTU after a reset starts
with an empty schedule, so its first read comes in the cycle after the last of the three pictures has written beat 0.

Floorplan
~~~~~~~~~

With cell area ``A`` in mm2 from the synthesized netlist, the core area is ``(A + 0.946) / 0.45`` and its height is the
square root of half of that, rounded to rows of 3.78 um. An estimate of 28,000 cells and about 0.53 mm2 gives a core of
about 2.56 by 1.28 mm and a die of about 2.58 by 1.30 mm (3.35 mm2), 95% of the limit. The largest 2:1 die within the
limit, 347 rows, would hold 0.60 mm2 of cells. The floorplan script computes the outline from the netlist, as for the
base.

The first synthesis of the derivative's RTL gave 26,422 cells of 0.517 mm2 besides the seven macros, 6% under the
estimate of 28,000. The base's RTL gives 29,974 under the same settings, so the changed units came out 3,552 cells
smaller, where the estimate had
taken about a third of the array's 4,600. The estimate is corrected to the synthesized figure. With that netlist
the core is 2547.84 x 1273.86 um (337 rows, 2:1) at 45.1%, in a die of 2568.00 x 1296.54 um (3,329,515 um2, 94.4% of
the limit).

- Each picture's two macros face each other across one routing channel of 69.48 um, bank 0 above in R0 with its pins
  down and bank 1 below in MX with its pins up. The channel holds the picture's 128 read register bits, their two clock
  gates, the select register and the half select, so only 64 bits a picture leave it, 192 in all against the base's
  384. Its mouth also takes the picture's 128 write bits, because the two banks hold different halves of the beat,
  and about 20 address, enable and scan nets, about 210 in all, twice the base's write traffic a channel.
- A west field holds the ``cur`` channel below a north strip of 80 um and the ``prv`` channel under it. An east field
  holds the ``bgi`` channel. Every channel opens toward the center column, which runs from x = 794.56 to 1773.12 um.
- The 520 north pins close up over the center column at 1.44 um (three Metal4 tracks), from x = 910.08 to 1657.44 um,
  in the fetch engine's order. With the base's spread a third of them stood over the fields, and their input and output
  cells were stranded over or below a field, reaching their pins down the die's edge or through a channel.
- No cell stands in the strip over a field, and during global placement each channel is fenced for its own 130
  registers, two clock gates and half select, with every other cell kept out. The registers of a channel are stitched
  into the scan chains in their order along it, so that the scan hops stay inside the channel.
- The center column holds the input registers under the north pins, the difference array beside the channel mouths,
  the write-back FIFO and the updater toward the ``bgo`` pins at its northeast, and the classifier, quadtree engine and
  command decoder toward the south pins. The neighbor SRAM sits at the south of the center in MX, pins up.
- The grid, keep-outs and south pins follow the base's rules on the smaller die.

The run records give each floorplan that was judged, at placement and at global route, with its picture and
congestion. Moving the ``prv`` pair into the east field, under ``bgi``, was worse on every figure: both east mouths
then fed the east side of the array while ``cur`` came alone from the west, and the array missed setup at placement.

Clock tree
~~~~~~~~~~

The tree is built as the base's, with the spare-leaf subtree of six sinks. The read registers stand behind their
clock gates and the macros' clock pins don't, so every picture macro's clock comes 0.14 to 0.21 ns ahead of its read
registers at the slow corner, over the base's limit of 0.15 ns. The advance helps the read and the hold at the
macros' inputs and costs setup there, where 3.17 ns are left, so it is kept. Hold bounds it from below: the worst
hold, at ``A_DIN`` of a ``prv`` bank, has 0.047 ns at an advance of 0.077 ns at the fast corner. The clock check
therefore holds each bank to 0 to 0.40 ns ahead at the slow corner and at least 0.03 ns ahead at the fast one, and
the neighbor SRAM to 0 to 0.40 ns ahead. An advance past 0.40 ns would mean a macro clock taken from higher up the
tree than planned.

Power
~~~~~

The macros see as many accesses as the base's banks: each read and each write of a beat takes two macros. A 512x64
access costs more than a 256x64 one, by the kit's Liberty at the typical corner 26% more for a write and 39% more for
a read, so at the application's 588 cycles per CTU the SRAMs should draw about 11 mW more than the base's, which the
smaller array does not make up. Sign-off's workload runs CTUs back to back, one every 513 cycles against the base's
258, so its figure should be about 70 to 75% of the base's. The project's own run at 588 cycles gives the figure, with
the SRAMs' share both ways, against the base's. The clock gating follows the base's rules, with new gates on the read
registers and on each half of a FIFO entry, each with ``scan_en`` as its test enable. The scan chains and the clock
tree's structure are the base's.

Integration trial
-----------------

Requirements
~~~~~~~~~~~~

``sultana_mdu_trial`` hardens the released base in a top of the chip's kind, beside the boundary registers of its two
neighbors, so that what the chip will find at the block's edge is found before the hand-off. The block is instance
``u_mdu`` of ``sultana_mdu`` and is not changed: the top reads the release's GDS, abstract, Liberty, netlist and
parasitics, and the thirteen SRAMs are macros at both levels. The top's own cells, about 3,000, are the neighbors'
stream and record registers with their controls, within a limit of 6,000. Clocks and modes are the block's. Every top
port has 30% of its mode's period, signals stay on Metal1 to Metal5, and the top's grid reaches TopMetal2, which the
chip owns. The drop limit is 3% over both levels.

The top's ports carry the block's names. The streams keep their prefixes and widths. ``clk``, ``rst_n``,
``test_mode`` and ``scan_en`` are shared, and ``scan_in`` and ``scan_out`` grow to ten bits: bits 0 to 7 are the
block's chains, brought straight out, and bits 8 and 9 the top's own.

Neighbors
~~~~~~~~~

The fetch engine's boundary is modeled by four stream stages in a strip north of the block, one for each of the
``cur``, ``prv`` and ``bgi`` outputs and one for the ``bgo`` input. Motion search's boundary is two stages in a strip
far to the south, one driving ``cmd`` and one taking ``dec``. Each stage is a two-entry register slice (a main
register that drives the far side and a skid register behind it), so a beat moves on every cycle in both directions
while every signal that crosses the boundary leaves a register:

- the main register's data and valid drive the block's input pins, or take the block's output pins;
- the stage's ready toward its source is a register that is high while the skid register is empty;
- a beat that arrives while the main register is full and stalled goes to the skid register.

The interface's rules then hold on both sides of every stage: valid and data hold until the beat moves, and ready
never depends on valid in the same cycle. A stage adds one cycle to its stream and holds at most two beats. The stages
leave reset through their own two-flop synchronizer, an instance of the block's ``mdu_reset_sync``, at the edge at which
the block's logic leaves it, and their readies rise one edge later, as ``cmd_ready`` does.

The block's budgets count from its mean clock arrival at its registers, so a neighbor clocked at that arrival has the
whole budget for its clock-to-output and wire, or for its wire, logic and setup. Estimates at the slow corner, with a
clock-to-output of 0.45 ns, a mux and setup of 0.40 ns and repeated wire at about 0.5 ns a millimetre:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budget
     - Neighbor's own part
     - Wire the budget leaves
     - Distance placed
     - Budget used
   * - ``cur``, ``prv``, ``bgi`` data and valid, ``bgo_ready`` in
     - 3.3 ns
     - 0.45 ns clock to output
     - 2.85 ns
     - 20 to 100 um
     - about 0.5 ns
   * - readies and ``bgo`` data out
     - 3.3 ns
     - 0.40 ns (data), 0.9 ns (readies, which steer 258 flops)
     - 2.4 to 2.9 ns
     - 20 to 100 um
     - 0.5 to 1.0 ns
   * - ``cmd_data``, ``cmd_valid`` in
     - 4.2 ns
     - 0.45 ns
     - 3.75 ns
     - 1,000 um
     - about 0.95 ns
   * - ``cmd_ready`` out
     - 4.2 ns
     - 0.75 ns (steers 66 flops)
     - 3.45 ns
     - 1,000 um
     - about 1.25 ns
   * - ``dec_data``, ``dec_valid`` out
     - 4.5 ns
     - 0.40 ns
     - 4.1 ns
     - 1,000 um
     - about 0.9 ns
   * - ``dec_ready`` in
     - 4.5 ns
     - 0.45 ns
     - 4.05 ns
     - 1,000 um
     - about 0.95 ns

Some of the block's input pins load their driver heavily: the view gives 0.243 pF at ``bgo_ready`` and about 0.11 pF
at ``bgi_valid`` and ``prv_data[34]``, where a drive-1 register would take 1.49 ns from clock to output. The flow's
repair sizes or buffers the stage registers against these loads.

The north budgets describe a neighbor that abuts the block, so the fetch strip stands directly over the north pins,
in the fetch engine's port order, each stage over its own pins. The south budgets leave 3.5 to 4 ns of wire, about 7
mm, far more than a trial's die can hold. The motion search strip stands 1,000 um south of the block, which uses about
a quarter of each south budget and shows whether the repeated wire behaves as estimated. The run record gives each
boundary's used budget from the routed layout.

Floorplan
~~~~~~~~~

The block is placed in R0, so its north pins face the fetch strip and its south pins the motion search strip. The die
adds to the block's 2787.36 x 1406.16 um a margin of about 60 um to the west and east, which carries the clock and the
repeaters around the block, a north strip of about 120 um and, to the south, the 1,000 um gap and a strip of about 120
um. That is a die of about 2.91 by 2.65 mm (7.7 mm2). The top's north ports stand over the block's north pins at the
same x and pitch, and its south ports in the motion search strip's order at the die's south edge, with the clock,
reset and test ports in the middle.

Rows cover the die outside the block and a halo of 10 um around it, so that repeaters can stand in the gap. During
global placement the fetch stages are fenced into the north strip and motion search's into the south strip, so that
the gap holds only repeaters and clock buffers. The block's pins leave little antenna room, about 49 um of Metal4 on
a typical input, so antenna repair runs after global route, with diodes placed near the pins. The floorplan is judged at placement and at global route by its
picture, congestion map and boundary slacks.

Clock
~~~~~

One tree runs from ``clk`` to the neighbors' registers and to the block's ``clk`` pin. The block's own tree gives its
port registers a latency ``L`` from its ``clk`` pin, which the block's final netlist and sign-off's parasitics give per
corner (the integration notes give 1.274 to 1.342 ns by port group at the slow corner, counted from the block's port).
The target for every neighbor register is

    ``T = a(u_mdu/clk) + L``

at each corner, where ``a`` is the arrival at the block's pin and ``L`` the mean latency from that pin to the block's
port registers (those whose data comes from a stream port or reaches one), measured flat with sign-off's parasitics.
The block's budgets count from its mean over all registers, 1.412 ns at the slow corner and 0.634 ns at the fast one
by sign-off's parasitics, which the run record sets beside ``L``. The tree builder balances the neighbors' registers
among themselves and counts the block's Liberty latency into its branch. At global route the flow then puts buffers
ahead of the block's pin, which delays ``T``, or ahead of the root of a strip's subtree, which delays that strip's
registers, one at a time, while each widens the least margin to the windows at both corners. ``L`` is the mean over
the port registers of all six streams (2,218, each counted once for every stream that it serves), 1.328 ns at the slow
corner and 0.594 ns at the fast one, as the clock check measured it
flat on the layout of run 97. The check also sets each stream's registers beside the mean latency of that stream's
own port registers, from 1.283 ns (``prv``) to 1.369 ns (``bgi``) at the slow corner, and reports that spread without
judging it. Windows:

- slow corner: the neighbors' mean within 0.10 ns of ``T``, and each register within 0.15 ns of ``T``;
- fast corner: the neighbors' mean from 0.05 ns before ``T`` to 0.08 ns after it, and each register within 0.10 ns
  of ``T``.

The fast window is asymmetric because an early neighbor launches into the block's inputs sooner and takes hold
margin from them, while a late one captures the block's outputs later and takes it from those. With a drive-1
register at ``T`` the view gives the inputs about 0.32 ns of hold at the fast corner and the outputs 0.27 to 0.40 ns,
before the top's own clock variation on the stems that the neighbors and the block's pin do not share. On the routed
layout the north inputs keep the least hold of the boundary classes (0.28 ns for ``cur`` by the view, run 97, against
0.43 ns and more for the outputs), so the window allows less earliness than lateness. The
project's clock script measures both corners flat, with the block's netlist and parasitics under ``u_mdu``.

Grid
~~~~

The chip's grid feeds the block from TopMetal2 straps that run east to west over it and meet every TopMetal1 strap of
the block with TopVia2 at each crossing of the same net. We take the chip's pitch as 90 um a pair, with straps 6 um
wide and ``VDD`` and ``VSS`` 45 um apart, which gives each of the block's 73 straps a via every 90 um along its 1,406
um. The top's own rows have Metal1 rails, TopMetal1 straps north to south at the block's 75.6 um pitch, and the same
TopMetal2 straps over the whole die. The top's supply pins are the TopMetal2 straps at the west and east die edges,
so each strap is fed from both ends. A strap over the block carries about 7 mA and drops about 6 mV (0.5%) to its
middle, which with the block's own 0.11% stays well inside 3%.

The block's drop is given twice: as sign-off's figure for the top, and as the project's own figure, with the block's
final database fed only at the TopVia2 points that the top's grid places on its straps, at the power of the sustained
workload. The block's share of the 3% was 0.5% with ideal supplies at its pins; feeding each strap every 90 um adds
about the drop of 45 um of TopMetal1, which should be small against it.

Test
~~~~

The top's registers, about 1,190, are scan flops on two chains of the top, stitched by location after the first
global placement: ``scan_in[8]`` to ``scan_out[8]`` takes the ``cur`` and ``prv`` stages, and ``scan_in[9]`` to
``scan_out[9]`` motion search's strip and then the ``bgi`` and ``bgo`` stages, so that neither is longer than the
block's chains of 910 and 911: 520 and 670 flops (run 97). The
block's eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` through the block's pins, with buffers only.
``scan_en``, ``test_mode`` and ``rst_n`` come from top ports and reach both the block and the top's registers. Shift
runs at 30 MHz. The top's synchronizer is bypassed in test mode, as the block's is.

Bench
~~~~~

The locked bench instantiates ``sultana_mdu`` with eight-bit scan ports and holds the block's own cycle rules, so it
can't be compiled against the top unchanged. The top's bench is generated from it by a script that checks the locked
file's hash and makes a short list of exact substitutions, each with its reason: the bench's name, the design's type,
the scan port widths, and the one bound that a stage in front of each stream changes, two more beats held ahead of a
CTU. The locked bench does not check that input readies wait for a header, so the fetch stage's readies, which do not,
need no substitution. Everything else,
the cases, the model comparison, the stalls and the measurements, is the locked bench's code. Cycles per CTU and
latency are measured at the top's ports. Each stage adds one cycle, so the latency should be the block's plus two,
97 cycles, and a CTU should still take 258 cycles.

Sign-off's mutants of the block's modules run against this bench at the top, and each must be caught there as it is
by the block's bench.

Flat timing
~~~~~~~~~~~

The top is timed in two ways at both corners and in both modes:

- by the block's Liberty view, as sign-off times it and as the chip would at first;
- flat, with the top's final netlist linked to the block's, and each level's parasitics read, the block's under
  ``u_mdu``.

Each level's parasitics must annotate every driver of a boundary net, since a net whose driver the top's SPEF
does not name would lose the block's part of it without an error. The project's script reports setup and hold for each boundary path class (the four north inputs, the north outputs,
``cmd`` in, ``cmd_ready`` out, ``dec`` out, ``dec_ready`` in, and the top's ports into the block) both ways, and fails
when a class's slack differs by more than 0.08 ns. The views were held within 14.1 ps of the block at its own budgets,
and the one known larger error is ``bgo_ready``, whose 0.24 pF of internal wire the view lumps at its pin, 55 ps at
the slow corner. A difference past 0.08 ns would mean an error in the views that the chip would carry. Flat timing
also counts the block's internal paths under the top's real clock, so setup and hold must be met flat as well.
