Frozen grid check on the ECO layout
===================================

The ECO revision must leave the power grid as the base built it. The ECO's signals also route on Metal5, so the
sign-off command's frozen check can hold only TopMetal1 as a whole layer, and ``make eco-check-grid`` covers Metal5
with a script of our own (``scripts/check_grid.tcl``). It reads the SPECIALNETS of the base and the ECO DEF and
compares, for VDD and VSS, every Metal5 wire, rectangle and polygon and every via with a Metal5 layer. These vias are
the Via4 arrays on the bank supply pins, the Via4 cuts of the rails' stacks and the TopVia1 cuts to the TopMetal1
straps. A via is compared by its definition, so a renamed copy counts as the same via. An item that is gone from one
place and found at another with the same size is reported as moved, the others as removed or added. The check fails
on any difference, on a DEF that it can't read or parse, and on a supply net without a Metal5 strap.

Real pair
---------

We ran it on the base DEF and the ECO layout of run 21 (7,306 scan flops in chains of 912 to 914). It passes in about 12 s,
most of which goes into reading the two 58 MB files:

.. code-block:: text

   INFO base VDD: 4506 Metal5 shapes, 46 of them straps, 13832 vias to Metal5
   INFO base VSS: 4554 Metal5 shapes, 46 of them straps, 14122 vias to Metal5
   INFO eco VDD: 4506 Metal5 shapes, 46 of them straps, 13832 vias to Metal5
   INFO eco VSS: 4554 Metal5 shapes, 46 of them straps, 14122 vias to Metal5
   GRID CHECK PASS: 37014 distinct Metal5 supply items of VDD and VSS as in the base

The Metal5 shapes other than the straps are the pads of the rails' via stacks. The DEF written after the power grid
stage also passes against the final base DEF, so routing and fill left the grid as it was built.

Moved strap
-----------

``make build/grid_check/moved_strap.def`` copies the ECO DEF with its first Metal5 strap moved one row (3.78 um)
north. No DEF is kept in the repository. The check then fails on exactly that strap:

.. code-block:: text

   $ make eco-check-grid ECO_GRID_DEF=build/grid_check/moved_strap.def ECO_GRID_LOG=build/grid_check/check_grid.log
   MOVED VDD Metal5 stripe wire 1.400 um wide, (65.680, 1389.150) to (2713.880, 1389.150) -> VDD Metal5 stripe
     wire 1.400 um wide, (65.680, 1392.930) to (2713.880, 1392.930)
   GRID CHECK FAIL: 1 moved, 0 removed, 0 added on Metal5

We also fed it other bad inputs by hand, each a copy of the ECO DEF in ``build/grid_check`` that was deleted after
the run:

.. list-table::
   :header-rows: 1

   * - ECO input
     - Result
   * - the real ECO DEF
     - pass
   * - first Metal5 strap moved one row north
     - fail, 1 moved
   * - one Via4 array on a bank supply pin removed
     - fail, 1 removed, ``REMOVED VDD via via4_5_2810_1400_3_6_480_480 (Metal4-Metal5) at (1506.495, 209.790)``
   * - a Metal5 rectangle and two net-level vias added to VDD
     - fail, 3 added
   * - every Metal5 strap removed
     - fail, ``the eco DEF ... has no Metal5 strap on VDD``
   * - an unknown keyword in VDD's wiring
     - fail, ``unknown keyword + BOGUS in VDD``
   * - the floorplan DEF, which has no SPECIALNETS
     - fail, ``no SPECIALNETS section``
   * - a file that does not exist
     - fail, ``no such file or directory``
   * - one via definition renamed throughout
     - pass

Not checked
-----------

- TopMetal1 is left to the sign-off command's frozen check. The Metal1 rails and the Via1 to Via3 cuts of their
  stacks are not compared.
- The check reads the DEF, not the GDS.
- A via that the DEF uses without defining it in its VIAS section stops the check, since its layers are unknown.
  Neither layout has one.
