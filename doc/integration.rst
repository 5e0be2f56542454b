Sultana-MDU integration notes
=============================

Sultana-MDU is delivered as a hard block for flat placement in the encoder's top level, in two revisions, in a
compact derivative with a smaller outline, in a low-power revision of the base, in a 150 MHz speed grade and in a
memory derivative on 512-word SRAMs (see their own sections). The base
revision (``sultana_mdu``) is the frozen design. The ECO revision (``sultana_mdu_eco``) adds the two functional changes
of the ECO note by a scripted change of the routed base, and its cell is still called ``sultana_mdu``. Both have the
same outline, pins, power grid and clock tree, so the chip can place either in the same spot. The ports and their
behaviour are specified in the interface note.

The figures below name the run that made them, by its number in the run table. Runs 17 and 21 are the whole sign-off
runs of the base and the ECO revision, on the layouts from which the views are written. Run 22 wrote the hand-off
views of both revisions, timed their ports and measured the clock tree with sign-off's parasitics, and run 29 added
and timed the views of mode ``shift``. Run 58 wrote the views of all four configurations again, with ``scan_en``
timed in ``shift``, from the same layouts.

Outline and pins
----------------

The die is 2787.36 by 1406.16 um, a 2:1 rectangle whose long edges face north and south. Every signal pin is a
Metal4 rectangle of 0.2 by 0.72 um on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Count
     - x of the pin centres (um)
     - Pitch
   * - north
     - ``cur_data[0]`` to ``[127]``, ``cur_valid``, ``cur_ready``
     - 130
     - 23.52 to 704.64
     - 5.28 um
   * - north
     - ``prv_data[0]`` to ``[127]``, ``prv_valid``, ``prv_ready``
     - 130
     - 709.92 to 1391.04
     - 5.28 um
   * - north
     - ``bgi_data[0]`` to ``[127]``, ``bgi_valid``, ``bgi_ready``
     - 130
     - 1396.32 to 2077.44
     - 5.28 um
   * - north
     - ``bgo_data[0]`` to ``[127]``, ``bgo_valid``, ``bgo_ready``
     - 130
     - 2082.72 to 2763.84
     - 5.28 um
   * - south
     - ``cmd_data[0]`` to ``[31]``, ``cmd_valid``, ``cmd_ready``, ``dec_data[0]`` to ``[39]``, ``dec_valid``,
       ``dec_ready``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
       ``[7]``
     - 96
     - 937.44 to 1849.44
     - 9.6 um, 9.12 to 10.08 um on the track grid

The north edge follows the fetch engine's port order, so it must face the fetch engine. The south edge faces motion
search. Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1. The abstract blocks Metal1 to TopMetal1
over the whole die. TopMetal2 is the chip's and may cross the block anywhere.

Supply
------

The supply pins are the block's TopMetal1 straps, which run the full height of the die from north to south.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Width
     - x of the first and last strap's west edge (um)
     - Pitch
   * - ``VDD``
     - 36
     - 2.2 um
     - 65.68 to 2711.68
     - 75.6 um
   * - ``VSS``
     - 37
     - 2.2 um
     - 27.88 to 2749.48
     - 75.6 um

The straps of the two nets alternate 37.8 um apart. The chip feeds every strap from TopMetal2 with vias along its
length. The block's own static drop is measured with ideal supplies at these pins, at the power of the sustained
workload of the testbench at the typical corner. That workload delivers CTUs back to back, one every 258 cycles,
which is 2.3 times the application's rate of one every 588 cycles, so its power lies above the application's:

.. list-table::
   :header-rows: 1

   * - Revision
     - Run
     - Power
     - Drop on ``VDD``
     - Drop on ``VSS``
   * - base
     - 23
     - 131.0 mW
     - 0.09% (1.11 mV)
     - 0.11% (1.35 mV)
   * - ECO
     - 23
     - 131.2 mW
     - 0.09% (1.11 mV)
     - 0.11% (1.35 mV)

Paced to the application's rate, the same workload takes 65.6 mW on the base and 65.8 mW on the ECO revision
(run 27). The clock network takes about 12 mW at either rate. The drop was not measured at the lower power.

The power and the drop are estimates, because about half of the power at the sustained rate is the SRAMs', which
comes from their Liberty alone.

The requirement of 3% per rail covers the whole path from the chip's supply to the cells, and the drops of the two
levels add. We give the block 0.5% (6 mV at 1.2 V), which leaves room for other workloads, and the chip 2.5% (30 mV)
from its supply to the block's TopMetal1 pins. The chip's own analysis must draw the block's current, about 110 mA at
this power, at these pins.

Clock
-----

``clk`` is the only clock, at 120 MHz in function and 30 MHz in scan shift. Both revisions keep the base clock tree,
and the ECO's registers hang on existing leaves. The insertion delays below count from the clock edge at the port,
with the port driven by ``sg13g2_buf_4`` as the block's constraints assume (about 0.07 ns of it at the slow corner).
They come from the clock check on the final database with sign-off's parasitics for each corner (run 22).

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Registers, least to most (mean)
     - SRAMs
     - Skew at the registers
   * - base
     - slow
     - 1.312 to 1.492 ns (1.412)
     - 1.305 to 1.427 ns
     - 0.180 ns
   * - base
     - fast
     - 0.574 to 0.676 ns (0.634)
     - 0.588 to 0.616 ns
     - 0.102 ns
   * - ECO
     - slow
     - 1.312 to 1.492 ns (1.415)
     - 1.306 to 1.428 ns
     - 0.180 ns
   * - ECO
     - fast
     - 0.574 to 0.676 ns (0.635)
     - 0.588 to 0.622 ns
     - 0.102 ns

``make check-clock`` reads the flow's own extraction at nominal capacitance, and so gives lower figures for the base
(mean 1.297 ns and skew 0.156 ns at the slow corner, 0.577 ns and 0.073 ns at the fast one). The Liberty views carry
the spread of the register latencies as their clock tree path. On the ECO database the same check names 12 leaves
with more than six sinks, which is where the ECO's registers took the spare inputs that the tree was built with.

Reset and test
--------------

- ``rst_n`` may be asserted at any time and must stay low for at least 3 periods of ``clk``, whether ``clk`` runs or
  not. Its release passes through the block's two-flop synchronizer, so the logic leaves reset at the second rising edge
  of ``clk`` after ``rst_n`` rises, ``cmd_ready`` rises at the third, and the first command word can move at the fourth.
- After a reset the fetch engine, the command source and motion search must restart with the block at a CTU boundary.
  A CTU cut by the reset is dropped.
- ``test_mode`` is high only on the tester. It bypasses the synchronizer, so ``rst_n`` then acts directly and the
  logic leaves reset as ``rst_n`` rises.
- ``scan_en`` selects the scan path of every scan flop and enables every clock gate. Both are low in function.
- A stuck-at test holds ``test_mode`` high from before the first shift to after the last. Each pattern is shifted in
  with ``scan_en`` high at 30 MHz. ``scan_en`` then falls for one capture cycle at the same clock and rises again for
  the next shift, so it toggles on every pattern and is timed as an input in mode ``shift``.
- ``test_mode`` may change only while ``rst_n`` is low, when both inputs of the reset multiplexer are low. After
  ``test_mode`` falls, ``rst_n`` must stay low for at least 3 periods of ``clk``, whether ``clk`` runs or not, so that
  the logic leaves reset through the synchronizer and not from whatever the last pattern left in it.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The ECO's registers joined the chain of their nearest
register, as listed in the ECO layout's log.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - base
     - 910
     - 910
     - 910
     - 911
     - 910
     - 910
     - 910
     - 911
   * - ECO
     - 913
     - 914
     - 914
     - 914
     - 913
     - 913
     - 913
     - 912

Timing at the ports
-------------------

The budgets below are the input and output delays of the block's constraints, which is the time that the chip may
take outside the block. The block meets its own timing in the rest of the period. Every minimum is 0. Both modes
hold a setup uncertainty of 0.25 ns, a hold uncertainty of 0.05 ns and 5% derates, with ``sg13g2_buf_4`` driving
each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, 8.333 ns
     - ``shift``, 33.333 ns
   * - ``cur``, ``prv``, ``bgi``, ``bgo``, in and out
     - 3.3 ns
     - 10.0 ns
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - 4.2 ns
     - 10.0 ns
   * - ``dec_data``, ``dec_valid``, ``dec_ready``
     - 4.5 ns
     - 10.0 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 2.5 ns
     - 10.0 ns
   * - ``test_mode`` held at
     - 0
     - 1
   * - ``scan_en`` held at
     - 0
     - not held, timed with the budget above

The budgets count from the mean clock arrival at the block's registers, which the SDC names through one register
near that mean. A chip that times the block from its Liberty view adds that arrival to its input delays and subtracts
it from its output delays.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow
     - Typical
     - Fast
     - Run
   * - base
     - 1.412 ns
     - 0.916 ns
     - 0.634 ns
     - 14
   * - ECO
     - 1.415 ns
     - 0.917 ns
     - 0.635 ns
     - 21

The chip applies its 5% derates to the view as to any cell. The view's clock-to-output arcs are nominal, and its
setup and hold arcs already hold the block's own derates.

The worst port slack of each interface in mode ``func``, setup at the slow corner and hold at the fast one, with
sign-off's parasitics (run 22):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - ``cur``, ``prv``, ``bgi`` inputs, ``bgo_ready``
     - 1.615 ns
     - 0.113 ns
     - 1.612 ns
     - 0.114 ns
   * - ``cur``, ``prv``, ``bgi`` readies, ``bgo`` outputs
     - 1.255 ns
     - 0.291 ns
     - 1.258 ns
     - 0.290 ns
   * - ``cmd_data``, ``cmd_valid``
     - 1.293 ns
     - 0.154 ns
     - 0.465 ns
     - 0.156 ns
   * - ``cmd_ready``
     - 2.907 ns
     - 0.274 ns
     - 2.888 ns
     - 0.278 ns
   * - ``dec_ready``
     - 1.212 ns
     - 0.124 ns
     - 0.153 ns
     - 0.136 ns
   * - ``dec_data``, ``dec_valid``
     - 2.704 ns
     - 0.203 ns
     - 2.618 ns
     - 0.205 ns
   * - ``rst_n``, recovery and removal
     - 4.288 ns
     - 0.274 ns
     - 4.286 ns
     - 0.274 ns
   * - ``scan_in``, ``scan_out``
     - 4.289 ns
     - 0.154 ns
     - 4.315 ns
     - 0.151 ns

Note that the ECO revision leaves ``dec_ready`` only 0.153 ns and ``cmd`` 0.465 ns at the slow corner, because its new
logic sits behind them: the split bit of the record, which the ``T_ECO`` compare now decides, behind ``dec_ready``, and
the write of ``T_ECO`` behind ``cmd``. The Liberty views give every port slack within 20 ps of these figures, except
``bgo_ready``. Its input net is 0.24 pF of wire and pins, which the view holds as one capacitance at the pin, so its
driving cell is slower there, and the view reads setup 55 ps lower and hold 50 ps higher at the slow corner (30 and 24
ps at the fast one).

Views
-----

``make views`` writes the views of both revisions into ``build/views/sultana_mdu/`` and
``build/views/sultana_mdu_eco/``, each from its own final database. Every file is named after the cell,
``sultana_mdu``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - layout
     - ``sultana_mdu.gds``
     - the final GDS with the standard cells and SRAMs merged in
   * - abstract
     - ``sultana_mdu.lef``
     - signal pins on Metal4 at the north and south edges, supply pins on TopMetal1, blockages on Metal1 to
       TopMetal1 over the die
   * - netlist
     - ``sultana_mdu.v``
     - the final netlist with the scan chains, without fill cells
   * - parasitics
     - ``sultana_mdu_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction, read at max RC (capacitance unit 1.12 pF), nominal and min RC (0.88 pF)
   * - timing
     - ``sultana_mdu_slow.lib``, ``_typ``, ``_fast``
     - one Liberty cell per corner, mode ``func``, each written in a session with only its own corner loaded
   * - timing, scan shift
     - ``sultana_mdu_shift_slow.lib``, ``_typ``, ``_fast``
     - the same for mode ``shift``
   * - constraints
     - ``sultana_mdu_func.sdc``, ``sultana_mdu_shift.sdc``
     - the block's constraints as the timer holds them after reading, with the reference register as a pin name

The SDC files need no helper. The block's own constraints source sign-off's ``sdc.tcl`` to find the reference
register, and the written files hold its result instead. Their driving cells name no library, so each corner takes
its own. Read with the netlist and the slow SPEF in a plain OpenSTA session, they give sign-off's worst slacks (run
17). The Liberty views are written with the clock port undriven. The chip times scan shift with the shift views and
``sultana_mdu_shift.sdc``, or flat with the netlist and the SPEF.

In shift the views carry the arcs of ``func`` and those of ``scan_en``. ``scan_in`` and ``scan_en`` have setup and
hold to ``clk``, and ``scan_out`` a clock to output arc. The release of ``rst_n`` is longer, since ``test_mode``
bypasses the synchronizer. Every shift setup slack at the slow corner is 16.3 ns or more, the least at ``rst_n``
(run 55).

``scan_en`` is timed in ``shift`` as a tester input at the shift clock, within the 10.0 ns budget of the table
above, into the scan enable of every scan flop and the test enable of every clock gate. These are 7,298 pins in the
base (7,282 flops and 16 clock gates), 7,322 in the ECO revision and 7,391 in the compact and its ECO revision, whose
93 spare flops are in the chains. The capture cycle's functional paths are timed at the shift clock too. The views give the chip
these checks at the pin, relative to the rising edge of ``clk`` there, at the tables' smallest slews:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` at the pin
     - Slow
     - Typical
     - Fast
   * - base and ECO revision, setup / hold
     - 2.19 / 0.61 ns
     - 1.31 / 0.43 ns
     - 0.79 / 0.34 ns
   * - compact, setup / hold
     - 2.92 / 0.81 ns
     - 1.83 / 0.51 ns
     - 1.15 / 0.36 ns
   * - compact ECO revision, setup / hold
     - 3.09 / 0.81 ns
     - 1.92 / 0.51 ns
     - 1.21 / 0.36 ns

The hold requirement is positive because the clock reaches the registers about 1.4 ns after the pin, later than
``scan_en`` does through its buffer tree. ``test_mode`` is held by case analysis in both modes and may change only
while ``rst_n`` is low (see Reset and test).

``make views-check`` checks the views of both revisions without rebuilding them, and fails on views older than their
database. It times each Liberty view of both modes in a wrapper against the routed block, with that mode's
constraints, at each corner, port by port, and fails a port whose slack differs by more than 60 ps. It then checks
the abstract's pins and blockages and that the SDC files need no helper.

ECO revision
------------

The ECO revision keeps the base's outline, pins, grid and clock tree. Firmware sees these differences:

- Register address 10, reserved and ignored in the base, holds ``T_ECO``. It is 7 bits wide with a reset value of
  127, and is one global register that a CTU header does not copy. The quadtree engine takes its value at the start
  of each tree walk. A 32x32 or 16x16 CU of background blocks whose count is at or above ``T_ECO`` is split.
- Record bit 39, zero in the base, is set on every record of a CTU in which 56 or more blocks are foreground before
  dilation.
- Firmware that leaves address 10 alone sees the base's records, apart from bit 39. At the reset value the new split
  applies only to a CU whose count has saturated at 127.

Fill and density
----------------

The block carries filler cells but no metal or active fill, and fill belongs to the chip. The kit's density rules
judge the whole die and windows of 800 um, which the chip's own wiring shares, and TopMetal2 over the block is the
chip's. As delivered, the block's global densities lie below every minimum of the kit (run 28):

.. list-table::
   :header-rows: 1

   * - Layer
     - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - global density
     - 32.3%
     - 25.1%
     - 14.3%
     - 17.3%
     - 18.1%
     - 13.4%
     - 5.8%
     - 0%
   * - minimum
     - 35%
     - 35%
     - 35%
     - 35%
     - 35%
     - 35%
     - 25%
     - 25%

The chip must fill the block's area with the rest of the die (Activ, GatPoly and Metal1 to TopMetal2) on the
flattened layout, run the density rules there, and time the block with the fill in its extraction. The block's
slacks do not include the fill's capacitance. The ECO revision's worst setup path keeps 0.153 ns at the slow corner,
which is all the margin that fill may use there.

Compact derivative
------------------

The compact derivative (``sultana_mdu_compact``) is the base RTL in a smaller outline for a die with less room. Its
cell is still called ``sultana_mdu``, and its function, ports, modes, budgets and test structures are the base's. It
carries 93 clusters of spare cells for a later change by metal alone (3,348 cells, 1.4% of the core). The chip
handles it as the base, with the outline, pins and figures below. Run 46 made its layout with the spares and its
sign-off run; the views and their boundary timing are of the same layout (run 52).

The die is 2326.08 by 1175.58 um (2,734,493 um2, 70% of the base's), still 2:1 with the long edges north and south.
Every signal pin is a Metal4 rectangle of 0.2 by 0.72 um on the die edge, in the base's order. The north pins stand
closer together than the base's, over the middle of the edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - x of the pin centres (um)
     - Pitch
   * - north
     - ``cur_data[0]`` to ``[127]``, ``cur_valid``, ``cur_ready``
     - 789.12 to 974.88
     - 1.44 um
   * - north
     - ``prv_data[0]`` to ``[127]``, ``prv_valid``, ``prv_ready``
     - 976.32 to 1162.08
     - 1.44 um
   * - north
     - ``bgi_data[0]`` to ``[127]``, ``bgi_valid``, ``bgi_ready``
     - 1163.52 to 1349.28
     - 1.44 um
   * - north
     - ``bgo_data[0]`` to ``[127]``, ``bgo_valid``, ``bgo_ready``
     - 1350.72 to 1536.48
     - 1.44 um
   * - south
     - as the base, from ``cmd_data[0]`` to ``scan_out[7]``
     - 707.04 to 1619.04
     - 9.6 um

The north pins take every third Metal4 track, so the fetch engine's wiring must come down on Metal4 (or change layer
outside the block) at that pitch. The supply pins are TopMetal1 straps the full height of the die, 2.2 um wide,
75.6 um apart per net: 30 ``VDD`` straps with west edges from 65.68 to 2258.08 um and 31 ``VSS`` straps from 27.88 to
2295.88 um. Metal5 straps and the layers are as the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Base
     - Run
   * - setup, slow corner, ``func``
     - +1.167 ns
     - +1.153 ns
     - 46
   * - hold, fast corner, both modes
     - +0.052 ns
     - +0.032 ns
     - 46
   * - power, CTUs back to back (one every 258 cycles)
     - 131.7 mW
     - 131.0 mW
     - 46
   * - power at the application's rate (one CTU every 588 cycles)
     - 66.5 mW
     - 65.6 mW
     - 52
   * - static drop, worst rail
     - 0.157% (1.88 mV)
     - 0.11%
     - 46
   * - clock arrival at the port registers, slow corner, sign-off's figure
     - 1.45 ns
     - 1.41 ns
     - 46
   * - signal wire
     - 3.02 m
     - 3.16 m
     - 46

The drop of 0.157% stays well inside the block's share of 0.5%, and the chip's analysis draws the block's current at
these pins as for the base. The Liberty views of both modes at three corners time every port within 20 ps of the routed block, the worst
being ``bgo_ready`` at 19 ps (run 52). With every input on its port buffer since run 45, the ``prv_data`` inputs
no longer stand out. What the
chip must do is the base's: fill the block's area and run the density rules, feed every
TopMetal1 strap from TopMetal2, and face the north edge to the fetch engine.

Compact ECO revision
--------------------

The compact ECO revision (``sultana_mdu_compact_eco``) carries ECO A and ECO B on the compact, made by metal and vias
alone on the routed compact: its cells, fill and filler stand as in the compact, at the same sizes, and only the
masks of Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ. Metal1, TopMetal1, TopMetal2 and every
layer under Metal1 are the compact's, which the project's XOR of the two GDS files shows (run 51). A die built with
the compact's base-layer masks therefore takes this revision with a new set of those eight masks.

Its cell is still called ``sultana_mdu``, and outline, pins, supply pins, clock tree and test structures are the
compact's. Its function is the ECO revision's (register address 10 and record bit 39, see the ECO note). It uses 413
of the compact's 2,604 spare gates, diodes, delay cells and flops: 345 for ECO A (14 flops) and 68 for ECO B
(10 flops). The new registers are spare flops that were already sinks of the clock tree and links of the scan chains,
so the chains, their lengths and the clock insertion are the compact's.

The revision is not signed off: setup misses by 4.90 ns at the slow corner on paths from the quadtree walk's position
register through ECO A's compare (run 51). It must not be used at 120 MHz as it stands. Hold, IR drop, DRC, LVS,
equivalence with the patched RTL and the frozen layout pass. Its hand-off views are written like the others
(run 52: every port within 20 ps of the routed block, as the compact), and its Liberty views carry the failing paths only where they reach a port, which they do not.

The spares that the revision leaves free are listed in ``doc/spare_map.tsv``, one line each: cell, function, place
and the unit of the 20 nearest registers. ``make spare-map`` writes it from the final layout. Of them, 468 are A22OI,
375 inverters, 299 NAND2, 226 NOR2 and 68 flops, most of them in the classifier's and the quadtree engine's rows.

Low-power revision
------------------

The low-power revision (``sultana_mdu_lp``) has the base's function, ports and their behaviour, outline, pins and pin
positions, supply pins, macro placement, grid and scan chains (eight, of 910 or 911 flops), so it takes the base's
place on the chip. Its cell is still called ``sultana_mdu``. It has 85 clock gates where the base has 16, and its own
clock tree, placement and routing. It carries neither ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Low-power revision
   * - power, one CTU every 588 cycles
     - 65.6 mW
     - 39.9 mW (run 65)
   * - power, CTUs back to back (258 cycles)
     - 131.0 mW
     - 111.1 mW (run 66)
   * - static drop at that power, with ideal supplies at the pins
     - 0.11% on VSS, 0.09% on VDD
     - 0.10% on VSS, 0.11% on VDD (run 66)
   * - current at 1.2 V, 258 cycles
     - about 110 mA
     - about 93 mA
   * - register clock insertion delay at the slow corner, mean
     - 1.297 ns
     - 1.722 ns (run 65, the flow's extraction)
   * - register clock insertion delay at the fast corner, mean
     - 0.577 ns
     - 0.757 ns

What differs at the boundary:

- The clock reaches the registers about 0.43 ns later at the slow corner and 0.18 ns later at the fast corner, since
  every gated branch has the gate and its subtree in it. The port budgets count from the mean clock arrival, so the
  budgets are the base's, but the revision's Liberty views differ from the base's in every arc: outputs change later
  after the clock edge at the pin, and inputs must be held longer after it.
  A chip that balances its own tree to the block's clock pin must take the revision's views, not the base's.
- The input registers of ``cur``, ``prv`` and ``bgi`` load only when their stream's ``valid`` and ``ready`` are both
  high. The ``valid`` pins therefore also drive the gates' enables, whose setup is checked at the gate, earlier than
  at the registers: the worst of them keeps +2.52 ns at the slow corner. ``cmd_valid`` and ``dec_ready`` drive gates
  too (+1.48 and +1.90 ns).
- Data on the input buses while ``valid`` is low is never loaded, so it may toggle or hold as the fetch engine likes.
  The base loaded it and discarded it.
- ``scan_en`` opens every gate in ``shift``. It is timed there into 7,367 pins, 85 of them the gates' test enables,
  with +18.96 ns of setup and +0.128 ns of hold at the worst pins (run 65).

The views of both modes at three corners are written from the revision's final layout, and every port of them is
within 20 ps of the block but ``bgo_ready`` and ``prv_data[1]`` in ``shift``, 38 ps at worst (run 67).

150 MHz speed grade
-------------------

The speed grade (``sultana_mdu_fast``) runs ``clk`` at 150 MHz (6.667 ns) in ``func``, with the base's RTL, ports and
their behaviour, outline, pins and pin positions, supply pins, macro placement, grid and scan chains (eight, of 910 or
911 flops). Its cell is still called ``sultana_mdu``. It has its own synthesis, clock tree, placement and routing, and
carries neither ECO. The port budgets are the base's in ns, so a port keeps as much of the chip's side of each path as
in the base. The reset and test ports keep 30% of the period, 2.001 ns. Mode ``shift`` is the base's, at 30 MHz.
The latency bound stays at 100 cycles, and the worst CTU takes 95, as in the base, which at 150 MHz is 633 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 120 MHz
     - Speed grade, 150 MHz
   * - worst setup slack, slow corner
     - +1.153 ns
     - +0.153 ns (run 82)
   * - worst hold slack, fast corner
     - +0.032 ns
     - +0.124 ns (run 82)
   * - power, CTUs back to back (258 cycles)
     - 131.0 mW
     - 164.9 mW (run 82)
   * - power at the application's CTU rate (588 cycles at 120 MHz, 735 at 150 MHz)
     - 65.6 mW
     - 72.2 mW (run 81)
   * - static drop at the back-to-back power, with ideal supplies at the pins
     - 0.11% on VSS, 0.09% on VDD
     - 0.11% on VSS, 0.12% on VDD (run 82)
   * - register clock insertion delay at the slow corner, mean
     - 1.297 ns
     - 1.607 ns (run 81, the flow's extraction)
   * - register clock insertion delay at the fast corner, mean
     - 0.577 ns
     - 0.700 ns
   * - port registers' farthest offset from the mean arrival, slow corner
     - 0.078 ns
     - 0.083 ns

Worst slack at each port group, setup at the slow corner and hold at the fast one, from sign-off's timing of each
final layout (run 82 for the grade):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base setup
     - Base hold
     - Grade setup
     - Grade hold
   * - ``cur``, ``prv``, ``bgi`` inputs and ``bgo_ready``
     - +1.615 ns
     - +0.113 ns
     - +0.496 ns
     - +0.138 ns
   * - ``bgo`` outputs and the input readies
     - +1.255 ns
     - +0.291 ns
     - +0.546 ns
     - +0.266 ns
   * - ``cmd_data``, ``cmd_valid``
     - +1.293 ns
     - +0.154 ns
     - +0.153 ns
     - +0.124 ns
   * - ``cmd_ready``
     - +2.907 ns
     - +0.274 ns
     - +1.199 ns
     - +0.301 ns
   * - ``dec_ready``
     - +1.212 ns
     - +0.124 ns
     - +0.272 ns
     - +0.156 ns
   * - ``dec_data``, ``dec_valid``
     - +2.704 ns
     - +0.203 ns
     - +0.733 ns
     - +0.195 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - +4.288 ns
     - +0.154 ns
     - +2.717 ns
     - +0.142 ns
   * - ``scan_out``
     - +4.289 ns
     - +0.212 ns
     - +3.297 ns
     - +0.200 ns

What differs at the boundary:

- The clock period, and with it the reset and test ports' budget of 2.001 ns against the base's 2.5 ns. The grade's
  functional constraints are ``constraints/fast_func.sdc``, and its views are written from them.
- The registers' clock arrives 0.31 ns later at the slow corner and 0.12 ns later at the fast corner than in the
  base, since the grade's tree is deeper, with 1,405 buffers against the base's 1,616. The port budgets count from the
  mean clock arrival, so the budgets are the base's, but every arc of the views comes later after the clock edge at
  the pin, and a chip that balances its own tree to the block's clock pin must take the grade's views. The port
  registers stand within 0.083 ns of the mean arrival in every group (``make fast-port-clock``).
- The thirteen SRAMs are clocked ahead of their read registers inside the block: the neighbor SRAM by 0.71 ns and the
  banks by 0.31 to 0.42 ns at the slow corner. Nothing of this reaches a port.
- Power at the same CTU rate rises by a tenth, because every register is clocked 735 times a CTU where the base's is
  clocked 588 times. The current at 1.2 V and CTUs back to back is about 137 mA, against the base's 110 mA.

The views of both modes at three corners are written from the grade's final layout, and every port of them is within
26 ps of the block, and within 20 ps but ``prv_data[45]`` (run 81, ``make views-fast views-check-fast``).

Memory derivative
-----------------

The memory derivative (``sultana_mdu_m512``) has the base's function, ports, formats, modes, clocks and port budgets,
with six 512x64 SRAMs for the pictures and eight difference-array lanes. Its cell is still called ``sultana_mdu``. It
has its own RTL units in ``rtl/m512/``, synthesis, floorplan, clock tree, placement and routing, and carries neither
ECO. The interface specification, section Memory derivative, gives its rates at the ports.

The die is 2568.00 by 1296.54 um (3,329,515 um2, 85% of the base's), 2:1 with the long edges north and south. Every
signal pin is a Metal4 rectangle of 0.2 by 0.72 um on the die edge, in the base's order, but the north pins close up
over the center column between the two macro fields:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Count
     - x of the pin centres (um)
     - Pitch
   * - north
     - ``cur_data[0]`` to ``[127]``, ``cur_valid``, ``cur_ready``
     - 130
     - 910.08 to 1095.84
     - 1.44 um
   * - north
     - ``prv_data[0]`` to ``[127]``, ``prv_valid``, ``prv_ready``
     - 130
     - 1097.28 to 1283.04
     - 1.44 um
   * - north
     - ``bgi_data[0]`` to ``[127]``, ``bgi_valid``, ``bgi_ready``
     - 130
     - 1284.48 to 1470.24
     - 1.44 um
   * - north
     - ``bgo_data[0]`` to ``[127]``, ``bgo_valid``, ``bgo_ready``
     - 130
     - 1471.68 to 1657.44
     - 1.44 um
   * - south
     - as the base
     - 96
     - 828.00 to 1740.00
     - 9.6 um, on the track grid

The north pins take every third Metal4 track, so the fetch engine's wiring must come down on Metal4 (or change layer
above the pins) at that pitch. The supply pins are TopMetal1 straps the full height of the die, 2.2 um wide and
75.6 um apart per net: 33 ``VDD`` straps with west edges from 65.68 to 2484.88 um and 34 ``VSS`` straps from 27.88 to
2522.68 um. Metal5 straps and the layers are as the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Memory derivative
   * - cycles per CTU, all streams valid, both output readies high
     - 258
     - 513, within the 514 that eight lanes allow (run 92)
   * - input beats a cycle on each stream in steady state
     - 1
     - 1/2; a stream's ``ready`` is low in the cycles in which its SRAMs are read
   * - last data beat to last record, worst CTU
     - 95 cycles
     - 97 cycles (run 92)
   * - worst setup slack, slow corner
     - +1.153 ns
     - +0.438 ns (run 92)
   * - worst hold slack, fast corner
     - +0.032 ns
     - +0.047 ns (run 92)
   * - power, CTUs back to back (258 and 513 cycles)
     - 131.0 mW
     - 90.2 mW (run 92)
   * - power at the application's rate (588 cycles)
     - 65.6 mW
     - 79.5 mW (run 91)
   * - SRAMs at 588 cycles, sign-off's estimate and from the pin states
     - 18.2 and 39.3 mW
     - 35.0 and 47.9 mW (run 91)
   * - static drop at the back-to-back power, with ideal supplies at the pins
     - 0.11% on VSS, 0.09% on VDD
     - 0.095% on VSS, 0.088% on VDD (run 92)
   * - register clock insertion delay, mean, slow and fast corner
     - 1.297 and 0.577 ns
     - 1.292 and 0.578 ns (run 92 layout, ``make m512-check-clock``)
   * - port registers' farthest offset from the mean arrival, slow corner
     - 0.078 ns
     - 0.110 ns (``make m512-port-clock``)
   * - scan chains
     - 8 of 910 or 911 flops
     - 8 of 871 or 872 flops

Worst slack at each port group in mode ``func``, setup at the slow corner and hold at the fast one, from sign-off's
timing of the final layout (run 92):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
   * - ``cur``, ``prv``, ``bgi`` inputs and ``bgo_ready``
     - +1.249 ns
     - +0.098 ns
   * - ``bgo`` outputs and the input readies
     - +1.289 ns
     - +0.216 ns
   * - ``cmd_data``, ``cmd_valid``
     - +1.366 ns
     - +0.124 ns
   * - ``cmd_ready``
     - +3.109 ns
     - +0.211 ns
   * - ``dec_ready``
     - +1.306 ns
     - +0.169 ns
   * - ``dec_data``, ``dec_valid``
     - +2.681 ns
     - +0.191 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - +4.377 ns
     - +0.142 ns
   * - ``scan_out``
     - +4.392 ns
     - +0.194 ns

What differs at the boundary:

- The streams' rates. A CTU takes 513 cycles, so the fetch engine sends each input stream's beats at about half the
  base's rate, and the ``bgo`` sink must take 258 beats in 513 cycles to keep the block going. The latency bound is
  the base's.
- The die, the north pin positions and the supply straps above.
- Power. With CTUs back to back the derivative draws less, since it takes a CTU every 513 cycles. At the
  application's rate it draws 79.5 mW against the base's 65.6 mW, since a 512x64 access costs more than a 256x64
  one. The current at 1.2 V and 588 cycles per CTU is about 66 mA, against the base's 55 mA.

The views of both modes at three corners are written from the derivative's final layout with its own SRAM views, and
every port of them is within 14.1 ps of the block (run 91, ``make views-m512 views-check-m512``).

Integration trial
-----------------

A top of the chip's kind, ``sultana_mdu_trial``, holds the released base as ``u_mdu`` from the hand-off views
above, between two-entry register stages of the fetch engine north of the block and of motion search 1,000 um south
of it (run 97, commit 83ccec8; the run record of the integration trial gives every figure). What the chip must do, as
the trial found it:

- **Clock arrival.** Clock the neighbors' boundary registers at the block's clock pin arrival plus the block's mean
  latency to its port registers, the 2,218 registers that a stream pin reaches or that reach one, each counted once
  for every stream that it serves: 1.328 ns at the
  slow corner and 0.594 ns at the fast one, counted from the block's pin with sign-off's extraction. By stream the port
  registers' latency spreads from 1.283 ns (``prv``) to 1.369 ns (``bgi``) at the slow corner. The trial held the
  neighbors' mean to +0.030 ns of that target at the slow corner and -0.010 ns at the fast one, each register within
  -0.028 to +0.079 ns. At the fast corner keep the neighbors no earlier than 0.05 ns before it: the north inputs have
  the least hold at the boundary, 0.28 ns by the view.
- **The tree.** The chip's tree builder counts the block's Liberty clock tree path into the branch that feeds the
  block's pin. In the trial that left the neighbors 0.080 ns early at the slow corner by the global route's
  estimates, and one buffer ahead of each neighbor strip's subtree brought them onto the target. Global-route
  estimates of a 2 to 3 mm clock route were within 0.04 ns of the routed figure only without scaling the
  capacitance per corner.
- **Grid.** TopMetal2 straps 6 um wide, east to west, in VDD and VSS pairs at a pitch of 90 um with the rails 45 um
  apart, meet each of the block's 73 TopMetal1 straps with a TopVia2 array at every crossing of the same net: 576
  VDD and 555 VSS via arrays over the block. Fed only at those points, the block's own drop is 0.095% on VDD and
  0.115% on VSS at the sustained workload, against 0.09% and 0.11% with ideal supplies at its straps. The block
  blocks Metal1 to TopMetal1 over its whole area, so nothing of the chip's but TopMetal2 crosses it.
- **Pins.** The router reached every one of the block's 616 signal pins and every one of the top's 620 ports with
  no marker, from stages placed straight over the north pins on the pins' own 4.80 um pitch. The block's abstract
  carries antenna areas for its pins, and the top's antenna repair added 16 diodes; the kit's antenna deck, with
  the allowance for drivers joined only by a higher metal taken out, found no marker on the merged GDS.
- **Budgets as used.** Counted from the block's mean arrival at all its registers, at the slow corner by the view, the
  trial's neighbors use 29 to 38% of every input budget and 51 to 65% of every output budget (run 103). The fetch
  stages meet theirs as follows, and a chip's fetch engine can do the same:

  - Each stage is a two-entry register slice. Its ready from the block steers the enables and skid muxes of 258
    flops spread over about 700 um of the strip above the block's pins.
  - The stage's layout is given the block's outputs as leaving their pins at R + T - B, the latest that the block's
    own budgets allow, where R is the block's mean register arrival, T the period and B the budget (3.3 ns for the
    fetch classes). Timed by the view alone, the block's ready leaves 2.5 ns after its clock pin, and repair then
    took the rest of the period: it strung each fanout as a chain of up to 15 buffers, 5.16 ns from the pin.
  - Each wide net behind the ready is built as a tree by location, eight loads a buffer, in one or two levels. The
    worst ready path then takes 2.156 ns of its 3.3 ns, through four gates and three tree levels.

  ``cmd_ready`` uses 2.33 of 4.2 ns, ``dec`` 2.30 of 4.5 ns and ``bgo`` 2.09 of 3.3 ns, and over 1,000 um of repeated
  wire ``cmd`` uses 1.57 ns of 4.2 ns. Flat timing with the block's netlist and extraction agrees with the view within
  0.048 ns in every class (``bgo_ready``, where the view lumps the block's 0.213 pF input wire at the pin).
- **DRC at the top.** The block is clean on the kit's whole deck, main and extra rules (run 105). The router meets the
  minimum metal area at some vias with a patch that reaches 0.144 um2 only together with the via's landings. A check
  of the top that keeps only part of the block's metal, as the sign-off command does for a black box (its metal within
  about 3 um of the top's shapes, no cut), can keep such a patch without its landings and mark M4.d. The trial saw
  two, on ``cur_data[75]`` at block (344.515, 1402.025) and (266.34, 1402.025). In the block's GDS the landings are
  in place and the block's own DRC has no marker. A DRC of the whole merged GDS, with the block not a black box, was
  not run.
- **Shift views.** Time mode ``shift`` with the ``sultana_mdu_shift_*.lib`` views. Sign-off's hardened-block support
  reads one Liberty per macro for every mode, so the trial's shift mode there was timed with the func views; the
  project's flat timing check times shift with the shift views.
- **Memory derivative.** The same top with the derivative's abstract, whose north pins stand 1.44 um apart over the
  centre column, routed with 236 tracks of global-route overflow at the north strip's centre and no detailed-route
  marker (run 99). The chip's stages for the derivative must spread out from the centre column as far as its 3.3 ns
  budgets allow.

Estimates and what was not checked
----------------------------------

- The SRAMs are taken from the kit's Liberty and abstract only. Every timing figure with an SRAM on its path, the
  power (about half of it in the SRAMs) and the drop that follows from it are estimates, and DRC and LVS take the
  SRAMs as black boxes.
- The views of both modes were timed against the block at all three corners (runs 29, 31 and 58). ``scan_en`` has
  been timed in ``shift`` since run 55.
- The integration trial's router read the base's abstract and the memory derivative's (runs 97 and 99). No
  simulation has run on the view netlist.
