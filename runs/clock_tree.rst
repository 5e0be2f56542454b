Clock tree with spare leaf inputs
=================================

The tree must leave spare inputs on the leaves that clock the quadtree engine, the classifier and the command decoder
(3,779 sinks, the neighbor SRAM among them), while the kit's fanout limit of 8 binds every other leaf. The tree builder
takes one leaf size for a whole call, so three ways were tried on the placed design of run 5:

.. list-table::
   :header-rows: 1

   * - Way
     - Leaves of those units
     - Skew (builder)
     - Result
   * - one call, leaves of 6 everywhere
     - 4 to 6 sinks
     - 575 ps
     - about 300 more leaf buffers than needed elsewhere
   * - subtree under its own buffer, then trees on ``clk`` and the gated clocks by name
     - 6 sinks
     - 1,269 ps
     - gated trees built apart and not balanced (up to 3.1 ns latency)
   * - subtree under its own buffer, held, then one call for the whole clock
     - 6 sinks (628 of 631 leaves)
     - 180 ps with ``-max_skew``
     - kept

The flow therefore inserts a buffer ahead of those units' clock pins, builds its subtree with leaves of six, marks
the subtree's cells dont_touch, and builds the whole tree around it with leaves of up to eight and a skew bound of
150 ps. The subtree then counts as one branch and is balanced with the rest, clock gates included.

The project's clock check (``make check-clock``) reads the routed layout at both corners:

.. code-block:: text

   FIGURE clock_latency_slow_ns 1.210 to 1.372, mean 1.292, over 7282 registers
   FIGURE clock_skew_slow_ns 0.162
   FIGURE clock_skew_fast_ns 0.071
   MACRO slow u_ingest.u_cur_buffer.g_pair[0].g_bank[0].u_bank.u_macro: clock 1.171 ns, its 64 read registers 1.292 ns, offset -0.122 ns
   FIGURE macro_clock_offset_slow_ns -0.122
   FIGURE spare_clock_leaves 631
   FIGURE spare_clock_leaf_inputs 1269
   CLOCK CHECK PASS

Every bank and the neighbor SRAM are clocked within 0.15 ns of the registers that take their read data, and at most
0.122 ns early, which costs their read paths nothing that the setup slack of 1.1 ns cannot carry. The 631 leaves of
the changing units keep 1,269 spare inputs.
