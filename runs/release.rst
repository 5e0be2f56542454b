Release 1.0
===========

Runs 23 and 24 in the table. Both ran in a fresh clone of commit 79e0acb under ``/var/cache``, with an empty build
folder and 8 threads.

Run 23
------

``make signoff`` built both revisions from the RTL: the base through every stage of the flow to its GDS, then the
patched ECO sources, their synthesis, the ECO script on the routed base and its GDS. It then ran the sign-off command
on both configurations with ``--record``, and every own check of each revision. It took 17 minutes 46 seconds.

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   FLOORPLAN CHECK PASS (placed and final), CLOCK CHECK PASS, RESET XCHECK PASS (RTL and netlist),
   SCAN SIM PASS, SRAM READ CHECK PASS
   SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO A: 316 cells added or moved, within the limit of 400 (300 added, 16 moved, 10 resized in place, 40 removed)
   ECO B: 66 cells added or moved, within the limit of 400 (65 added, 1 moved, 3 resized in place, 1 removed)
   frozen except: 57 removed and moved cells, as listed
   FLOORPLAN CHECK PASS, CLOCK CHECK PASS, RESET XCHECK PASS (patched RTL and netlist), SCAN SIM PASS
   GRID CHECK PASS: 37014 distinct Metal5 supply items of VDD and VSS as in the base

The base's figures equal those recorded before, and the ECO revision's rows were added to ``runs/signoff.csv``. The
layouts came out as in runs 17 and 21: the same setup and hold slacks to the picosecond, the same cell area and the
same changed cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup slack, slow corner
     - +1.1528 ns
     - +0.1531 ns
   * - hold slack, fast corner
     - +0.0321 ns
     - +0.0458 ns
   * - cell area
     - 765,626 um2
     - 770,108 um2
   * - power
     - 131.03 mW
     - 131.23 mW
   * - wire length
     - 3,155,690 um
     - 3,229,190 um
   * - clock latency, slow corner, own check
     - 1.219 to 1.375 ns, skew 0.156 ns
     - 1.219 to 1.375 ns, skew 0.156 ns
   * - spare clock leaf inputs
     - 1,269
     - 1,245
   * - scan chains
     - 910, 910, 910, 911, 910, 910, 910, 911
     - 913, 914, 914, 914, 913, 913, 913, 912
   * - mutants caught
     - 28 of 30, control 20 of 20
     - 29 of 30, control 20 of 20

Run 24
------

``make release`` in the same clone ran the sign-off command on both configurations with ``--release``, against the
figures that run 23 had recorded, and the own checks again. It took 17 minutes 26 seconds.

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sultana_mdu_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure lay within the 2% of the record, and nothing was pending.

The release commit
------------------

Release 1.0 is commit 5ddb8bc on main. It holds the design, the flow, the constraints and the sign-off
configurations of commit 79e0acb unchanged, and adds the figures that run 23 recorded, these records, the tool notes
and the README. The figures above come from runs 23 and 24 on commit 79e0acb. A ``make release`` in a fresh clone of
5ddb8bc also gave SIGNOFF PASS under the release bars on both configurations, with every own check passing, in
19 minutes. That run is not numbered in the table.

Run 30
------

After the release the testbench gained busy bottom-row CTUs of every height and the ``+ctu_interval`` pacing, and
the views gained Liberty for scan shift. ``make signoff`` ran in a fresh clone of commit 8d744a0, which holds those
changes, with an empty build folder and 8 threads. It took 18 minutes 25 seconds.

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   FLOORPLAN CHECK PASS (placed and final), CLOCK CHECK PASS, RESET XCHECK PASS (RTL and netlist),
   SCAN SIM PASS, SRAM READ CHECK PASS
   SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO A: 316 cells added or moved, within the limit of 400 (300 added, 16 moved, 10 resized in place, 40 removed)
   ECO B: 66 cells added or moved, within the limit of 400 (65 added, 1 moved, 3 resized in place, 1 removed)
   FLOORPLAN CHECK PASS, CLOCK CHECK PASS, RESET XCHECK PASS (patched RTL and netlist), SCAN SIM PASS
   GRID CHECK PASS: 37014 distinct Metal5 supply items of VDD and VSS as in the base

Every figure came out as in run 23: setup +1.1528 and +0.1531 ns, hold +0.0321 and +0.0458 ns, cell area 765,626
and 770,108 um2, power 131.03 and 131.23 mW, 29,974 and 29,999 synthesized cells with 28,240 and 28,252 counted by
the size check, 28 and 29 of 30 mutants with 20 of 20 in control logic. The run rewrote ``runs/signoff.csv`` with
the same figures, so it changed nothing there. Mutant 13 was proved equivalent in both revisions, and mutant 4 was
set aside, as in runs 23 and 26.

Not checked
-----------

- DRC ran on the kit's main rules only, and the density rules were not run in these runs (run 28 ran them once, for
  information). The SRAMs are black boxes in DRC and LVS.
- The views were not rebuilt in these runs. Runs 22 and 29 wrote them from the same two layouts.
