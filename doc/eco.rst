Sultana-MDU functional ECOs
===========================

The ECO revision of Sultana-MDU carries two functional changes on top of the frozen base. ECO A lets a new global
threshold split 32x32 and 16x16 CUs of background blocks that have many pixels past ``T_PIX``. ECO B flags every
record of a CTU that is mostly foreground, so that rate control can see lighting changes and tampering. Everything
else that the interface note specifies holds unchanged. The base RTL, testbench and scripts stay as they are, and the
ECO's RTL and test changes are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-src`` applies
to a copy of the sources in ``build/eco/src/``.

ECO A: early-termination threshold
----------------------------------

Register address 10, which the base keeps reserved, becomes ``T_ECO``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Width
     - Reset value
     - Use
   * - 10
     - ``T_ECO``
     - 7
     - 127
     - ``count`` at or above which a 32x32 or 16x16 CU of background blocks is split

``T_ECO`` is one global register and not part of the CTU context, so a header does not copy it. The quadtree engine
takes its value when it starts the tree walk of a CTU, and the whole walk uses that value. A write accepted after the
first record of CTU ``n-1`` has moved on ``dec``, and no later than the edge that accepts the last data beat of CTU
``n``, reaches CTU ``n`` and every later CTU, and not CTU ``n-1``. For the first CTU after a reset, a write accepted no
later than the edge that accepts its last data beat reaches it. In any other window the CTU that a write first reaches
depends on the timing of the streams, and the order is free. Note that a write following the header of CTU ``n`` on the
command stream can still reach CTU ``n``, because its walk starts long after its header.

The quadtree table gains one row, evaluated right after "crosses the bottom of the picture":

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
   * - ``d`` is 1 or 2, all background, and ``count >= T_ECO``
     - split
     - none
     - none
   * - all background
     - stop
     - skip, merge
     - long-term background

The base rows follow in their order. All background refers to the effective classes after dilation, and ``count`` is
the CU's saturated count, as in the base. A CU of depth 0 or 3 and a CU with uncovered blocks are never split by this
row. At the reset value of 127 the row splits only a CU whose count has saturated at 127.

ECO B: mostly foreground CTUs
-----------------------------

Record bit 39, spare in the base, becomes the mostly foreground flag. It is set on every record of a CTU in which 56
or more blocks are foreground by rule 2, before dilation. Only blocks in the picture are counted, whatever the
incoming state of the blocks below it, and uncovered blocks do not count. The count starts again with each CTU.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39
     - mostly foreground: 56 or more foreground blocks before dilation

The base revision accepts a write to address 10 and ignores it, and its bit 39 is always zero.

Implementation
--------------

The compare with ``T_ECO`` sits on the quadtree recurrence, ahead of the stop decision. It reads the count from the
multiplexer of the depth 0 to 2 nodes, which the base keeps apart from the 8x8 select so that the stop decision never
waits for the 64-way select. Two other forms were laid out first and rejected on their path reports:

- The compare read the record's count select, which equals the upper node's at depths 1 and 2 and was already placed.
  That put the 8x8 select and a 310 um wire ahead of the compare, and setup missed by 0.73 ns at the slow corner.
- A flag for each 32x32 and 16x16 node was formed as the nodes load, as the base does for ``T_STATIC``, so that the
  walk read one bit. The node counts reach the quadtree engine through the classifier's adder tree, so the 20
  comparators lengthened the load path until it missed by 0.94 ns, and ECO A added 547 cells, over its limit.

The classifier registers the two raw foreground bits of each pair of blocks with the pair's sums, and adds them to
the count one cycle later. Counted straight from the classification, the adder missed setup by 0.31 ns at the slow
corner. The last pair is counted in the same cycle in which the node array becomes ready, so the count is complete
when the quadtree engine takes the flag with the nodes.

.. list-table::
   :header-rows: 1

   * - Module
     - Register
     - Bits
     - Job
   * - ``mdu_command``
     - ``t_eco``
     - 7
     - the global register
   * - ``mdu_quadtree``
     - ``walk_t_eco``
     - 7
     - the value taken at the start of a tree walk
   * - ``mdu_classifier``
     - ``sum_foreground``
     - 2
     - raw foreground bits of the last pair of blocks
   * - ``mdu_classifier``
     - ``foreground_count``
     - 7
     - foreground blocks of the CTU being classified
   * - ``mdu_quadtree``
     - ``walk_mostly_foreground``
     - 1
     - the flag of the CTU in the tree walk

ECO A needs 14 flops against the estimate of 7, because the written value and the value of the running walk must
both be held to take effect at the next walk start. ECO B needs 10 against the estimate of 8, for the registered
pair bits.

In the layout, ECO A adds 300 cells and moves 16 base cells, and ECO B adds 65 and moves one, against the limit of
400 each (run 21, and the same in run 23). The requirements estimate about 50 and 80 gates. The largest part of
ECO A, 67 ``a22oi`` gates with the ``and4`` and ``nand4`` gates that join them, builds the second count multiplexer of
7 bits, which the base's synthesis did not keep as separate nets. The rest are the compare, copies of the stop
decision and the next-node select, inverters on complemented base nets and the 14 flops.

Verification
------------

The reference model and the case generator carry both changes. A new scene, ``eco``, is run with random gaps on every
stream. Its CTUs are quiet pictures built block by block, with raised pixels for the counts and small textured
objects for the foreground, and the static row is kept from stopping by ``T_STATIC`` of 0. It holds:

- 32x32 CUs with counts of 99, 100 and 101 at ``T_ECO`` of 100, and 16x16 CUs with 39, 40 and 41 at 40;
- a saturated CU split at the reset value, and one with a count of 110 that is not;
- a CU without foreground but with uncovered blocks and a count above ``T_ECO``, which stops;
- ``T_ECO`` of 0, where a quiet CTU still stops at 64x64 and a CTU with one object gives all 85 records;
- CTUs with 55, 56 and 64 foreground blocks, 55 of them dilating to the whole CTU, two CTUs of 30 one after the
  other, 50 foreground with 14 uncovered, and bottom-row CTUs with 55 and 56 foreground blocks in the picture above
  a padding row whose incoming state is foreground.

Each ``T_ECO`` write follows the header of the CTU that it must first reach. The testbench holds it until the first
record of the CTU before has moved, and holds the CTU's data until the CTUs before it have finished, so the write lands
in the previous CTU's walk and reaches the next walk exactly.

Three more ``T_ECO`` writes test the end of the window. One is accepted on the edge after the last record of the CTU
before has moved, and one on the edge after the only record of a one-record CTU, which is the first edge of the
window. The third is accepted on the edge that takes the last data beat of its own CTU. The testbench fails a run in
which any of these writes misses its edge. Two CTUs with 56 and 55 foreground blocks (blocks 8 to 63 and 8 to 62)
let the last pair of blocks decide the flag in both directions, and a 400-cycle stall on ``dec`` before the second
makes its count hold for about 200 cycles until its tree walk starts.

The register scene no longer writes address 10, and the other scenes are the base scenes with the records that the
model now gives. The sign-off configuration for this revision is ``signoff/sultana_mdu_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - testbench, 11 runs (10 base runs on the ECO's case files and ``eco``)
     - pass, 258 cycles per CTU, latency 95 cycles; the check takes about 20 s, most of it compilation
   * - coverage
     - 100% of lines and branches
   * - mutants, default draw
     - 29 of 30 caught over all modules, 20 of 20 in control logic
   * - mutants, draws 2 and 3
     - pass; the three mutants drawn in the ECO logic were all caught by ``eco``
   * - gate-level simulation of the ECO's synthesized netlist
     - all 11 runs pass from three random starts and from all ones

We also ran ``eco`` on seven altered copies of the patched RTL. Each run failed:

- the compare reading ``T_ECO`` in place of the walk's copy;
- the foreground count not restarted with each CTU;
- blocks below the picture counted;
- ``>`` in place of ``>=``;
- the foreground count enabled only when the pair is not the last, so blocks 62 and 63 are never counted;
- the walk's threshold taken from a copy of ``T_ECO`` staged when the previous tree walk ends, instead of ``T_ECO`` at
  the tree start;
- the last pair of blocks added to the foreground count a second time in the cycle after it.

The surviving mutant of the default draw inverts the clock of one picture buffer bank, as in the base. These runs
cover the function and the synthesized netlist only. The routed netlist, equivalence, layout and frozen checks belong
to the ECO's whole sign-off run.

Base testbench on the ECO RTL
-----------------------------

We ran the base testbench and its case files unchanged against the patched RTL, with ``T_ECO`` at its reset value.
Seven of its ten runs fail, all on bit 39 alone. We compared the base's expected records with those that the ECO
model gives for the same scenes. No other field differs, so ECO A at 127 splits no CU of the base scenes, and the
register scene's write of 85 to address 10 reaches no CU of background blocks with that count.

.. list-table::
   :header-rows: 1

   * - Runs
     - Scene
     - Outcome
   * - ``workload``, ``late_headers``, ``bgo_stalls``, ``bgi_ahead``, ``dec_stalls``
     - traffic
     - fail: 4 foliage CTUs with 56 or more foreground blocks (2 of them bottom-row CTUs with 56), 324 of 676
       records with bit 39 set
   * - ``bottom_row``
     - bottom
     - fail: 6 foliage CTUs (2 of them bottom-row CTUs with 56), 494 of 668 records
   * - ``scenes``
     - scenes
     - fail: the 3 CTUs with malformed headers and the 2 of the covered lens, 425 of 827 records
   * - ``registers``, ``reset``, ``clock_stop``
     - registers, reset, restart
     - pass: no CTU reaches 56 foreground blocks

Compact ECO revision
--------------------

``sultana_mdu_compact_eco`` carries both changes on the compact derivative, whose base-layer masks are made before
the changes are decided. Its function is that of the ECO revision above, from the same patched RTL, and its outline,
pins, modes, port budgets, grid and other targets are the compact's. The change is made on the routed compact by
metal and vias alone:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - function
     - ECO A and ECO B as specified above, ``eco/rtl.patch`` with no change of its own
   * - outline and targets
     - the compact's: die at most 2,743,600 um2, core aspect 1.98 to 2.02, 120 MHz, scan shift at 30 MHz on 8 chains,
       port budgets, IR drop within 3% per rail, signals on Metal1 to Metal5
   * - cells of the routed compact
     - none added, removed, moved or resized, fill and filler included
   * - masks
     - only metal and via masks change; no TopMetal1 shape and no Metal5 strap moves
   * - new logic
     - on spare gates of the compact, with no tie cell added
   * - new flops
     - spare flops, already clock sinks and in the scan chains of the compact
   * - size
     - at most 400 cells changed by each ECO

The spare cells and the method are in the plan's section on spare cells. The sign-off configuration is
``signoff/sultana_mdu_compact_eco.toml``. Its frozen start is the routed compact, and it keeps the ports, pins, pin
order, outline, clock tree, placement and base layers, and every TopMetal1 shape.
