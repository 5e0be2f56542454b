ECO on the routed base
======================

Run 16 in the table, which runs 18 to 21 took to closure (see the run record "ECO closure"). The ECO revision is
made by ``make eco-gds``: the patched RTL is synthesized with the base settings, and ``eco/eco.tcl`` copies the changed cones into the routed base database (``build/flow/6_1_final.odb``),
repairs them, routes them and writes ``build/eco/flow/6_1_final.{odb,def,v,spef,gds}``. The whole run takes about
two minutes.

Nets of the two netlists are matched by function. Every net gets its values on 512 random patterns of the registers,
ports and SRAM outputs, and a register keeps its name in both. Nineteen register inputs differ from the base, all in
the quadtree engine (``depth``, ``position``, ``walking``, and bits 12, 13, 14, 19, 38 and 39 of ``output_record`` and
``skid_record``). Their cones are copied down to base nets of equal function or their complement, which brings in
the 22 new registers. The equivalence check then proves the final netlist equal to the patched RTL.

With the first patch, which compared ``upper_node.count``, the copy held 342 cells, 71 of them ``a22oi`` gates of a
second count multiplexer. The patch now compares ``current_node.count``, which equals it at depths 1 and 2 and is
already in the base, so the copy fell to 180 cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 14)
     - ECO (run 16)
   * - cells added, of them registers
     - 
     - 189 (180 copied, 9 repair buffers), 22
   * - base cells removed, resized, moved
     - 
     - 44, 154, 56
   * - scan chain lengths
     - 910 to 911
     - 912 to 914
   * - setup WNS, the flow's extraction
     - +1.17 ns
     - -0.22 ns (TNS -0.61 ns)
   * - hold WNS, the flow's extraction
     - +0.07 ns
     - +0.07 ns
   * - setup WNS, sign-off, slow corner
     - +1.153 ns
     - -0.726 ns, 19 endpoints, TNS -7.475 ns
   * - router markers, antenna faults
     - 0, 0
     - 0, 0
   * - hold WNS, sign-off
     - +0.032 ns
     - +0.032 ns
   * - cell area, sign-off
     - 765,626 um2
     - 768,770 um2

The new registers hang on leaves of the clock subtree that was built with spare inputs, and each joins the scan chain
of the nearest register, on a chain at most one register longer than the shortest. The scan shift simulation passes
on the ECO netlist with every chain intact.

Repair
------

The copied cells come at the synthesized sizes, so the ECO repairs limits, setup and hold on the extraction in three
rounds, as the base does after its detailed route. The repair may not move base cells, rebuild logic or touch the
clock tree, and only new and resized cells may move in legalization. Two settings were taken back:

- The base's hold margin of 0.15 ns added about 1,600 hold buffers on untouched endpoints, whose routed minimum is
  0.07 ns. The ECO repairs hold to 0.05 ns, on missing endpoints only.
- Rebuffering in the second round added 361 to 664 buffers for four endpoints and met setup with +0.68 to +0.82 ns,
  far over the budget of 400 cells. The later rounds only size now (``-few_cells``).

Timing miss
-----------

Sign-off reads the recurrence 0.5 ns worse than the flow:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 98 s
     fail setup/func/slow_1p08V_125C: -0.72615 ns (at least 0), u_quadtree.position[2]$_DFFE_PP0P_/Q to
       u_quadtree.output_record[13]$_DFFE_PP0P_/D; 19 of 15551 endpoints miss, by 7.475 ns in all

The path runs through the base's count multiplexer and then the new compare. Two base cells of the multiplexer
take 2 ns between them. ``_31929_`` (``o21ai_1``) drives 65 fF to ``_31933_`` (``nand4_1``), which stands 310 um
away. Neither cell has a larger size in the kit. The compare is a ripple of five ``a221oi`` gates (1.1 ns), and the
stop decision and next-node select follow it. Two fixes are left to try: a buffer on the multiplexer's output net
for the compare, with the compare placed next to ``_31933_``, and a compare that takes the count's upper bits first.

Sign-off
--------

The whole run (``signoff run signoff/sultana_mdu_eco.toml``) ends ``SIGNOFF FAIL``: 28 checks pass, among them equiv,
rtl, gatesim, bench, electrical, antenna, drc, lvs and ir. It fails slack and frozen, and record, since the run was
not recorded. The three misses stand in the pending list.

Frozen check
------------

Ports, pins, pin order, outline and clock tree pass, with the 22 new registers excepted from the clock tree.
Placement counts 100 changes: the 44 removed dead gates and the 56 resized base cells that legalization moved. None
is listed yet. The names are written to ``build/eco/flow/frozen_changes.txt``.
