150 MHz speed grade
===================

``sultana_mdu_fast`` is the base's RTL laid out for 6.667 ns, in the base's outline, pins, macro placement and grid.
The plan's section Speed grade gives the analysis and the fixes. These runs took it from the base's layout, timed at
the faster clock, to sign-off. Run 82 is the grade as released, at commit cf3b1a5.

.. image:: sultana_mdu_fast_routed.png
   :width: 600
   :alt: routed layout of sultana_mdu_fast

Run 70: the base at 6.667 ns
----------------------------

``make speed-analysis`` times the base's final layout by sign-off, through a copy of the grade's configuration that
names the base's files, and the base's placed and final databases with the project's endpoint table. At 6.667 ns the
final layout misses setup at 581 register ends and 103 outputs, -0.513 ns at worst, and keeps hold at +0.032 ns. In
``shift`` nothing changes, since the mode keeps 33.333 ns. The class table is in the plan.

Runs 71 to 77: the grade's layouts
----------------------------------

Each run changed one thing, and each was judged by sign-off's slack check on its final layout. Worst setup slack by
class at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Base (70)
     - 71
     - 72
     - 73
     - 74
     - 75
     - 76
     - 77
     - 81
   * - difference array
     - -0.513
     - +0.158
     - +0.097
     - +0.340
     - +0.301
     - +0.213
     - +0.213
     - +0.203
     - +0.376
   * - background update
     - -0.505
     - +0.199
     - +0.183
     - +0.710
     - +0.473
     - +0.360
     - +0.360
     - +0.610
     - +0.642
   * - neighbor SRAM read
     - -0.498
     - -0.429
     - +0.457
     - +0.478
     - +0.458
     - +0.462
     - +0.462
     - +0.455
     - +0.204
   * - ``dec_ready`` into the records
     - -0.454
     - +0.017
     - +0.258
     - +0.354
     - +0.421
     - +0.439
     - +0.439
     - +0.394
     - +0.272
   * - north outputs
     - -0.411
     - -0.029
     - -0.071
     - +0.266
     - -0.201
     - +0.123
     - +0.309
     - +0.302
     - +0.546
   * - command port
     - -0.373
     - +0.106
     - +0.222
     - +0.241
     - +0.370
     - +0.390
     - +0.390
     - +0.314
     - +0.153
   * - quadtree walk
     - -0.275
     - +0.369
     - +0.020
     - +0.617
     - +0.236
     - -0.021
     - +0.155
     - +0.163
     - +0.719
   * - bank reads
     - -0.265
     - -0.041
     - +0.189
     - +0.361
     - +0.282
     - +0.244
     - +0.244
     - +0.172
     - +0.325
   * - classifier
     - -0.145
     - +0.466
     - +0.430
     - +0.703
     - +0.617
     - +0.637
     - +0.637
     - +0.457
     - +0.676
   * - north inputs
     - -0.051
     - +0.113
     - +0.326
     - +0.543
     - +0.539
     - +0.417
     - +0.417
     - +0.607
     - +0.496
   * - reset recovery
     - +0.349
     - +0.952
     - +0.691
     - +1.206
     - +0.808
     - +0.871
     - +0.871
     - +0.626
     - +0.385

- Run 71 synthesized the base's RTL at 6.667 ns and ran the base's stages with the grade's constraints. Synthesis
  gave 74 cells more than the base's, so the gain came from repair at the faster clock. Every logic class met, and
  only the SRAM reads and one output missed: -0.429 ns over 16 ends.
- Run 72 moved each macro's clock pin up the tree, to the first net above its leaf whose arrival lay the planned
  advance ahead (0.70 ns for the neighbor SRAM, 0.30 ns for the banks) with 0.15 ns left for its buffer. The SRAM
  reads met (+0.457 and +0.189 ns), and ``bgo_data[81]`` was left at -0.071 ns. Its path runs from the updater's
  send state through the output multiplexer and 1.3 mm of wire, an ``or2_1`` driving 128 fF in 0.69 ns.
- Run 73 repaired setup to 0.20 ns instead of 0.05 ns. Its global route first stopped on one net over the antenna
  ratio, which the timing repair had made after the antenna repair. The stage now repairs antennas again when the
  check finds a net, which the earlier layouts never do, so they rebuild to their digests. Setup +0.241 ns, hold
  +0.053 ns, and every check of a whole sign-off run passed but the record.
- Run 74 took, for each macro, the tree net that brings its pin nearest the advance rather than the first net early
  enough, and the clock check was given a window of advance for each macro. The tree moved with the buffers, and the
  north outputs lost 0.47 ns: -0.201 ns over 9 ends. This is the change that did not gain. It was kept, because run
  73's banks had up to 0.59 ns of advance, over the window's 0.50 ns, and the next two runs restored the margin.
- Run 75 repaired the north outputs, once the tree was built, against 0.30 ns more output delay than the constraints
  give. They met at +0.123 ns, and a quadtree path missed by 0.021 ns: a ``nand4_1`` driving 61 fF with a 1.13 ns
  slew, which the estimates before routing had read as fast enough.
- Run 76 added a repair stage on the routed wires, extracted and scaled by 1.12 and 0.88 as sign-off scales them,
  which resized 32 cells and added 49 hold buffers: setup +0.155 ns, hold +0.084 ns.
- Run 77 held the channels' select and read registers in place through repair and legalization, since the repair
  after the tree had moved one read register off a sagging rail and out of its channel (``make fast-check-layout``
  failed on it), raised the neighbor SRAM's window floor to 0.65 ns and repaired the SRAMs' inputs to 0.15 ns of hold
  on the routed wires (127 hold buffers): setup +0.163 ns, hold +0.088 ns. Its own checks, paced power, views and
  view check ran on this layout.

A run with the whole tree built without regard to the data paths gave 1,411 clock buffers against 2,298, but missed
by 0.14 ns after the routed repair and was not taken.

Run 78 recorded sign-off on run 77's layout: SIGNOFF PASS, 30 checks, setup +0.163 ns, hold +0.088 ns, 175.48 mW.

Run 80: the clock tree's buffers
--------------------------------

Run 77's tree had 2,298 buffers against the base's 1,616, and drew 25.2 mW of clock power at 735 cycles against the
base's 11.6 mW at 588. The tree builder had split the spare subtree's leaves into clusters of two to four sinks (1,175
buffers where the base has 816), and the main tree, balanced to it, took 1,123. The subtree is built first, while the
rest of the clock is still ideal, so its clusters follow paths that the main tree changes again. Each variant ran to
the final layout and sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Setup
     - Hold
     - Clock check
   * - both timing-driven (run 77)
     - 2,298
     - +0.163 ns
     - +0.088 ns
     - pass, spread 0.277 ns
   * - subtree without timing
     - 1,437
     - +0.238 ns
     - +0.113 ns
     - fail: spread 0.356 ns, a bank 0.558 ns ahead
   * - main tree without timing
     - 2,272
     - +0.224 ns
     - +0.106 ns
     - not run
   * - subtree with no useful skew
     - 2,298
     - +0.163 ns
     - +0.088 ns
     - as run 77, the option changed nothing
   * - subtree without timing, main tree bounded at 0.10 ns
     - 1,405
     - +0.153 ns
     - +0.124 ns
     - pass, spread 0.298 ns
   * - subtree without timing, main tree bounded at 0.07 or 0.05 ns
     - 1,751
     - +0.104 ns
     - +0.095 ns
     - fail: spread 0.407 ns, the neighbor SRAM 0.646 ns ahead

With the subtree built without timing, one channel's read registers came last, 0.36 ns after the earliest registers,
and the bound of 0.10 ns on the main tree brought them within the clock check's 0.30 ns. That variant was taken. At
735 cycles it draws 72.2 mW against run 77's 83.3 mW, with clock power at 14.2 mW. The registers' clock arrives
0.28 ns later than in run 77, at 1.607 ns on average at the slow corner.

Run 81: the grade as released
-----------------------------

The layout of commit cf3b1a5 equals the last variant above by its DEF. Every own check passes, the clock check with
the neighbor SRAM 0.712 ns and the banks 0.306 to 0.424 ns ahead of their read registers, and the spread 0.298 ns.
Paced power is 72.24 mW at 735 cycles, and every port of the views is within 26 ps of the block, within 20 ps but
``prv_data[45]``.

Each layout was judged first at placement and at global route by the flow's own timing, and by class with ``make
fast-classes``, which times the placed database under ideal clocks and the later ones with the built tree, on the
flow's estimates and extraction. For run 81, worst setup slack in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Global route
     - Final
   * - bank reads
     - -0.831
     - +0.307
     - +0.383
   * - neighbor SRAM read
     - -0.494
     - +0.175
     - +0.155
   * - command port
     - -0.050
     - +0.137
     - +0.204
   * - ``dec_ready`` into the records
     - +0.159
     - +0.280
     - +0.317
   * - north outputs
     - +0.084
     - +0.329
     - +0.567
   * - quadtree walk
     - +0.139
     - +0.379
     - +0.846
   * - every other class
     - +0.111 or more
     - +0.227 or more
     - +0.387 or more

At placement only the SRAM reads, which the clock stage fixes, and the command port, within 1% of the period, miss.
The global route had an overflow of 68 tracks over 155 gcell edges before its incremental pass, all with free tracks,
and the detailed route ended with no violation.

Run 82: sign-off
----------------

``signoff run signoff/sultana_mdu_fast.toml --record`` on run 81's layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       5 of 5 items passed
   figures: ... cell_area_um2=7.8412e+05 power_mw=164.91 period_ns=6.667 setup_slack_ns=0.15325 hold_slack_ns=0.12412
   SIGNOFF PASS sultana_mdu_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Grade
   * - setup, slow corner
     - +1.153 ns at 8.333 ns
     - +0.153 ns at 6.667 ns
   * - hold, fast corner
     - +0.032 ns
     - +0.124 ns
   * - synthesized cells
     - 29,974
     - 30,048
   * - cell area
     - 765,626 um2
     - 784,120 um2
   * - clock buffers
     - 1,616
     - 1,405
   * - register clock insertion, slow corner, mean
     - 1.297 ns
     - 1.607 ns (run 81)
   * - power, CTUs back to back
     - 131.0 mW
     - 164.9 mW
   * - power at the application's rate
     - 65.6 mW (588 cycles)
     - 72.2 mW (735 cycles, run 81)
   * - static drop, back to back
     - 0.11%
     - 0.12%
   * - latency, worst CTU
     - 95 cycles
     - 95 cycles
   * - mutants caught
     - 28 of 30
     - 28 of 30

The two surviving mutants are the base's (the bank clock inverted at its pin, which ``make fast-sram-read-check``
catches, and the neighbor store's above-left flag while words 0 to 2 of a read return, which no input can show).

Not checked: the SRAMs' cycle time, which neither their Liberty nor their datasheet gives, and the read data's hold
past the next clock edge at an advanced macro beyond the Liberty's arc. Paced power and views come from run 81, on
the same layout. The clock check's spread of 0.298 ns lies 2 ps inside its limit.

Runs 83 and 84: clean clones
----------------------------

``make signoff`` in a clean clone of commit d073d61 rebuilt all six configurations from the RTL to the GDS in 77
minutes, while ``make release`` ran in a second clone. The DEF, netlist and GDS of the five earlier configurations
equal release 1.4's (``make layout-digest``, ``make lp-layout-digest``), and the speed grade's equal run 81's.

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sultana_mdu_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN sultana_mdu_compact_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check passed, and the recorded figures came out as committed. ``make release`` (run 84, 59 minutes) gave
SIGNOFF PASS with 31 checks on the base, the ECO revision, the compact, the low-power revision and the speed grade,
and every own check passed.
