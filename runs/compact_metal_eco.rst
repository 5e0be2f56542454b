Compact ECO revision by metal alone (runs 47 to 51)
===================================================

``sultana_mdu_compact_eco`` takes both ECOs onto the routed compact of run 46 by rewiring its spare cells
(``make compact-eco-layout``, script ``eco/compact_metal.tcl``). The patched RTL is synthesized onto the spare
functions, its nets are matched to the compact's by random-pattern signatures, and only what has no match is built
from spares. Every attempt below kept every cell of the compact in its place at its size: the script stops on any
added, removed, moved or resized cell, and sign-off's frozen check passed on runs 50 and 51 with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. What failed is setup on the quadtree
walk's recurrence, and three attempts, each at a different cause, did not close it.

.. list-table::
   :header-rows: 1

   * - Run
     - Attempt
     - Cells of the change
     - Setup, slow corner (flow)
   * - 47
     - the plan's method: the changed endpoints' cones copied up to matching nets, spares nearest to each cell's place
     - 400
     - -25.01 ns
   * - 48
     - splice point: only the loads of the base net that the change alters move to the patched function
     - 347
     - -19.33 ns
   * - 49
     - synthesis without the NAND3 and MUX2 of every second cluster; spares for the longest chains of new cells first
     - 409
     - -5.76 ns
   * - 50
     - as 49, with three passes that move each cell to a spare nearer its neighbours' spares
     - 409
     - -5.53 ns (sign-off -5.58 ns)
   * - 51
     - as 50, with input port nets never matched (case 56)
     - 409
     - -4.90 ns

Run 47: cones copied to the registers
-------------------------------------

ECO A changes the stop decision of the walk, and every register behind it, ``position``, ``depth``, ``walking`` and
the record fields, then has a new function. Matching stopped only at registers, so the whole next-node logic was
rebuilt from spares, and 46 of the 47 NAND3 spares were taken, the median one 471 um and the farthest 1,594 um from
its place. The worst path ran 25 new gates in series from ``depth[0]`` to ``position[5]``, with wires of 0.2 to 0.27 pF
on drive-1 gates, about 3 ns a stage:

::

    0.268    3.424    2.682    9.318 ^ spare_c009_a21oi_1_1/Y (sg13g2_a21oi_1)
    0.249    3.658    4.430   13.748 v spare_c022_nand3_1_1/Y (sg13g2_nand3_1)
                                  -25.010   slack (VIOLATED)

Three base nets also went over the fanout limit, which the script now splits with a spare buffer that takes the
nearest loads (three ``buf_2`` in every later run).

Run 48: splice point
--------------------

For each unmatched net of the patched netlist the script tries the three base nets nearest to it in signature, puts
the patched function on the base net, and keeps the pair if every register and port behind it then gets its patched
function, the changed ones and the unchanged alike. One splice mends 17 of the 19 changed endpoints:

::

    ECO splice search: 328 unmatched patched nets, 471 base nets behind the changed endpoints
    ECO splice: _08420_ takes the patched net _11077_, 17 endpoints mended

Its first try closed a loop (``combinational loop opened between spare_c049_o21ai_1_2/B1 and .../Y``), since the
patched cone reused base nets behind the splice point. Those nets are now never matched in it. The base's next-node
logic then stays as it is, but the new part of the path, the depth 1 and 2 count multiplexer and the compare with
``T_ECO``, was still 20 gates long, with five far NAND3 spares on it: -19.33 ns.

Run 49: functions and order
---------------------------

NAND3 and MUX2 stand in every second cluster only, so the change is now synthesized without them, and spares are
taken first for the cells on the longest chains of new cells. ECO A then needs more two-input gates (409 cells in
both ECOs), and the worst path lost 13.6 ns:

::

    0.117    1.512    1.326    6.621 ^ spare_c026_a21oi_1_1/Y (sg13g2_a21oi_1)
    0.077    1.032    1.103    8.624 ^ spare_c063_a21oi_1_1/Y (sg13g2_a21oi_1)
                                   -5.764   slack (VIOLATED)

Fifteen new gates stand in series, from the base's depth decode to the splice, and sign-off adds the base's own
next-node logic behind them.

Runs 50 and 51: refinement, sign-off
------------------------------------

A cell's first spare is chosen before its neighbours have theirs, so three passes now move each cell to a free spare
that shortens its wires to fixed pins and to its neighbours' spares (322 moves). Run 50's sign-off gave
``setup/func/slow_1p08V_125C: -5.5806 ns``, 36 of 15,624 endpoints, and one electrical miss, ``cmd_data[6]`` meeting
logic with no port buffer: the script had matched a new load to the pin's own net. Input port nets are no longer
matches (run 51).

Run 51: the revision
--------------------

``make compact-eco-gds`` and the sign-off command with ``--record`` on commit 6239847 and the files of this record:

::

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -4.9008 ns (at least 0), u_quadtree.position[2]$_DFFE_PP0P_/Q to
            u_quadtree.skid_record[18]$_DFFE_PP0P_/D; 33 of 15624 endpoints miss, by 108.7 ns in all
    SIGNOFF OPEN sultana_mdu_compact_eco (not signed off): 30 passed; open: slack

The frozen check passed every item (ports, pins, pin order, outline, clock tree, placement, base layers, TopMetal1),
with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and 893 nets rerouted.
Equivalence with the patched RTL's netlist proved all 7,306 registers and 174 outputs, the bench passed on the
patched sources, and 29 of 30 mutants and 20 of 20 in control logic were caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - ECO B
   * - spares used (flops among them)
     - 345 (14)
     - 68 (10)
   * - dead gates left in place with their inputs tied
     - 2
     - 2
   * - cells changed, against 400
     - 347
     - 70
   * - nets rerouted (the script's count)
     - 737
     - 141

Of the 24 spare flops, the 14 of ECO A are ``t_eco`` and its walk copy and the 10 of ECO B the foreground bits, the
count and the walk's flag. They were sinks of the compact's tree and links of its chains already. Three base nets at
the fanout limit took a spare buffer each. The own checks all passed: the changed cells, the floorplan check on the
final layout (413 of 2,604 spares in use), the clock (skew 0.148 ns slow, 0.067 ns fast, as the compact), the Metal5
grid against the compact (23,613 supply items alike), four-state reset and scan shift on the routed netlist, and the
SRAM read check with the patched bench. The GDS XOR against the compact:

::

    GDS XOR: PASS, 10 base layers compared, 0 differ (none), changed masks: Metal2.drawing 10/0, Via1.drawing 19/0,
    Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0,
    Metal5.drawing 67/0

So eight masks change, Via1 to Metal5, and Metal1, TopMetal1 and every layer under Metal1 stay as they are. The XOR
check fails on a copy of the ECO GDS with one cell moved a site east (sign-off's fault run and
``make compact-eco-xor-fault``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Compact (run 46)
     - Compact ECO (run 51)
   * - signal wire
     - 3.023 m
     - 3.151 m
   * - wire capacitance, slow corner
     - 540.1 pF
     - 574.3 pF
   * - power at 258 cycles per CTU: total, switching, clock
     - 131.67, 19.50, 12.97 mW
     - 131.74, 19.58, 13.01 mW
   * - hold, fast corner
     - +0.052 ns
     - +0.050 ns
   * - static drop, worst rail
     - 0.157%
     - 0.157%

The change adds 128 mm of wire: 74 mm on its own new nets, 4 mm on the spares' nets and about 50 mm where the router
moved other nets round the rerouted ones. The spares it uses were placed and powered already, so power rises only by
the switching of the new logic and the loads that it adds, 0.07 mW at 258 cycles per CTU.

Run 52: paced power and views
-----------------------------

On the layouts of runs 46 and 51 at commit 517d809, sign-off's power check with the workload paced to 588 cycles per
CTU gave 66.46 mW for the compact and 66.50 mW for the compact ECO revision, against 64.53 mW for the compact of
release 1.1 (run 40). The spare flops' clock accounts for most of the 1.9 mW, as at 258 cycles per CTU. ``make views``
wrote the views of both, and ``make views-check`` passed on all four configurations. Every port of the compact and of
its ECO revision comes within 20 ps of the routed block, the worst ``bgo_ready`` at 19.1 ps. The view writer's own
check of the SPEF now takes a driver without a wire (the open outputs of 1,936 spares and 46 gates that the change
left driving nothing) as covered, and still fails on any other driver that the SPEF misses; it failed on the compact
ECO revision before it counted the second kind.

Runs 53 and 54: clean clone
---------------------------

``make signoff`` in a clean clone of commit 517d809 rebuilt all four configurations from the RTL to the GDS in
49 minutes and gave the same figures as runs 23, 46 and 51:

::

    SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sultana_mdu_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN sultana_mdu_compact_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, record

Every own check of the four passed. ``make release`` in the same clone then took 32 minutes:

::

    SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sultana_mdu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sultana_mdu_compact: 31 passed; not applicable: frozen, rebuilt, levels
    sultana_mdu_compact_eco: open item in signoff/pending, no release run

and every own check passed again, the compact ECO revision's among them. The recorded figures in
``runs/signoff.csv`` were left unchanged by run 53, as they equal those of runs 23, 46 and 51.

What limits it
--------------

The compare reads the depth 1 and 2 count multiplexer, which the base's synthesis did not keep, so ECO A must build
that multiplexer and the 7-bit compare behind the walk's position register, and put them ahead of the stop decision.
On the spare functions, which have no wide gates and only drive 1 for the AND-OR gates, that is about 15 gates in
series. At the slow corner such a gate takes 0.25 to 0.35 ns with a short wire, so the new gates alone need about
4 to 5 ns, and the loop has 7.6 ns after uncertainty, of which the base's depth decode and next-node logic already use
about 4 ns. No choice of spares can close that; sizing could not either, as no cell may change. A change that reads
a per-node flag formed off the loop (run 18 of the ECO revision) would take the compare off the recurrence, but it
needs 20 comparators, over 400 cells on the spare functions, and ECO A's note puts the compare on the recurrence.

The other limits are met: the cells per ECO, the frozen layout, the masks, equivalence, the bench on the patched
sources, hold, IR drop, DRC and LVS. The setup miss stays in ``signoff/pending``, and the revision is signed off as
SIGNOFF OPEN with that row alone.
