ECO closure
===========

Runs 18 to 21 in the table, with run 17, the base's whole sign-off run with the outline goal in its limits. Run 16
left the ECO revision with setup -0.726 ns at the slow corner, 100 unlisted placement changes and no record. These
runs took it to a layout on which every sign-off check passes, the record aside, while the base stays at SIGNOFF PASS.

The changed cells
-----------------

.. image:: sultana_mdu_eco_changes.png

The picture of run 21 keeps only the macros and the cells that the ECO added, moved or resized, with their wires
(``make eco-image``). They stand in one cluster above the neighbor SRAM at the south edge.

Flow against sign-off
---------------------

The flow read -0.22 ns on the recurrence where sign-off read -0.726 ns. Both extract with the kit's rules, but
sign-off reads the slow corner at maximum RC and the fast corner at minimum RC: its SPEFs carry ``*C_UNIT 1.12 PF``
and ``0.88 PF``, and the flow's one SPEF carries ``1 PF`` at both corners. We read run 16's own SPEF with the unit
changed to 1.12 on sign-off's layout and SDC, and got -0.735 ns on the same path, 9 ps from sign-off. No net was
left on placement estimates, and both sessions held the same derates.

The ECO script now writes a copy of its extraction for each corner with sign-off's unit and reads those, in the
repair rounds and in the final report. The base's detailed route stage, which the frozen flow keeps as it is, still
reads 1 PF at both corners. Its worst path is a port path, where the wire share is small, so the base's flow and
sign-off agree within 0.02 ns there.

.. list-table::
   :header-rows: 1

   * - Slack at the ECO's worst endpoint
     - Flow
     - Sign-off
   * - run 16, setup, slow
     - -0.22 ns
     - -0.726 ns
   * - run 21, setup, slow
     - +0.15 ns
     - +0.153 ns
   * - run 21, hold, fast
     - +0.05 ns
     - +0.046 ns

The recurrence
--------------

Run 16's path ran from ``u_quadtree.position[2]`` through the record's count multiplexer, whose ``o21ai_1`` drove
65 fF to a ``nand4_1`` 310 um away, then the 7-bit compare, the stop decision and the next-node select to
``output_record[13]``. The compare read the record's count, which includes the 8x8 select that the base keeps away
from the stop decision.

Run 18 formed a flag for each 32x32 and 16x16 node as the nodes load, as the base does for ``T_STATIC``, so that the
walk read one bit. The node counts reach the quadtree engine through the classifier's adder tree, and the 20
comparators came on top of it:

.. code-block:: text

   Endpoint: u_quadtree.depth0_static$_DFFE_PP0P_
     ... eco_cell_87/Y (sg13g2_nand3_1)  eco_cell_75/Y (sg13g2_nand4_1)  eco_cell_73/Y (sg13g2_nor4_2)
   -0.941   slack (VIOLATED)
   ECO A: 547 added, 30 moved, 40 resized in place, 68 removed

We rejected it on both counts. Runs 19 to 21 compare the count of the depth 0 to 2 multiplexer, which the copy builds
as a second multiplexer of 7 bits (about 70 ``a22oi`` gates) next to the base's node registers.

Matching the netlists
---------------------

The script finds, for each net of the patched netlist, a base net of equal function on random patterns. Run 19
showed two faults of that method, both in rare conditions.

- A net that is nearly constant on random patterns matched an unrelated base net with the same few odd patterns: a
  term of the new multiplexer, zero on one pattern of 512, was joined to a classifier gate, ``_26656_``. The path
  from ``u_diff_array.pair_q[301]`` through it missed by 4.06 ns, and the logic was wrong. A net that takes one of
  its values on fewer than 16 of the unbiased patterns is now always copied.
- Three changed endpoints, ``output_record[38]``, ``skid_record[38]`` and ``walking``, looked unchanged, since they
  differ only when the T_ECO row splits the last CU of a walk, about one pattern in fifty. The equivalence check
  refuted ``dec_data[38]``, and sign-off's gate simulation of ``test=eco`` failed on record 12 (expected
  ``001fc01c10``, got ``401fc01c10``). The patterns grew from 512 to 1,856, of which 1,536 are unbiased and 320 come
  from words that hold each source at one with a probability of 1/16 to 1/65,536 or 15/16 to 255/256, so that a CU of
  all background blocks occurs.

With 1,856 patterns, run 20 found all 19 changed endpoints, and run 21's final netlist was proved equivalent to the
patched RTL in 13 s.

The repair
----------

The repair's first round in run 19 buffered 454 nets to take the slow corner from -0.28 to +0.83 ns, and 543 with
the earlier setting ``-area_per_period 20``. Its other steps size cells or add a few buffers each, timed one by one,
and those alone reached the target. The repair now runs only those steps (``-few_cells``) in every round, with the
base cells locked around each legalization.

ECO B
-----

Run 20's worst path ran from the pair sums through the classification into the new foreground count's adder:

.. code-block:: text

   Startpoint: u_diff_array.pair_q[301]$_DFF_PP0_
   Endpoint: u_classifier.foreground_count[6]$_DFFE_PP0P_
     ... _26400_/Y (sg13g2_nor2b_2)  eco_cell_578/X (sg13g2_xor2_1) ... eco_cell_529/Y (sg13g2_nor2_2)
   -0.305   slack (VIOLATED)

Run 21 registers the two raw foreground bits of each pair with the pair sums and adds them a cycle later. The last
pair is counted at the edge at which ``load_pending`` rises, so the node array never leaves before its count is
complete. ECO B gains two flops.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (flow)
     - Hold, fast (flow)
     - ECO A added / moved
     - ECO B added / moved
     - Result
   * - 16
     - compare after the record's count select
     - -0.22 ns (sign-off -0.726)
     - +0.07 ns
     - 
     - 
     - setup misses
   * - 18
     - flag for each node at load
     - -0.94 ns
     - +0.05 ns
     - 547 / 30
     - 58 / 10
     - rejected
   * - 19
     - compare on the depth 0 to 2 count, 512 patterns
     - +0.07 ns
     - +0.05 ns
     - 301 / 17
     - 63 / 5
     - not equivalent
   * - 20
     - 1,856 patterns
     - -0.31 ns
     - +0.05 ns
     - 304 / 18
     - 58 / 3
     - ECO B misses
   * - 21
     - foreground bits registered with the pair sums
     - +0.15 ns (sign-off +0.153)
     - +0.05 ns (sign-off +0.046)
     - 300 / 16
     - 65 / 1
     - every check passes but the record

Run 21 in sign-off: 360 cells added (24 registers), 41 removed, 26 resized, 16 moved, 823 nets rerouted; cell area
770,108 um2 against the base's 765,626; power 131.23 mW against 131.03; scan chains of 912 to 914 flops. A cell on a
path that both ECOs end on counts for both, so the two counts overlap by eight cells. ECO A also resized 10 cells in
place and removed 40, ECO B 3 and 1. Sign-off's frozen check finds no change of ports, pins, pin order, outline,
clock tree or TopMetal1, and every placement change stands in the except list that ``eco/frozen_except.py`` writes
from the run's change list.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.15314 hold_slack_ns=0.045808 cell_area_um2=7.7011e+05 power_mw=131.23

Sign-off's worst setup path is now ``dec_ready`` to ``output_record[12]``, through a base ``a22oi_1`` that drives
66 fF to the ECO's ``o21ai_1``, with 0.153 ns to spare.

Not checked here
----------------

- Run 21 was not recorded: the recording run is the whole ``make signoff`` of both revisions.
- The ECO tests that a review of this plan asked for (a CTU whose flag depends on the last pair, and ``T_ECO``
  writes late in their window) came after run 21. They change the testbench only, not the layout.
- Runs 18 to 20 were judged on the flow's figures; sign-off ran on run 21 alone.
