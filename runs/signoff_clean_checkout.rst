Sign-off from a clean checkout
==============================

Run 14 is ``make signoff`` in a fresh clone of main at commit 623af0c, with nothing built beforehand. It rebuilt the
block from the RTL to the GDS, ran the sign-off command on it and then the project's own checks. The final DEF was
the same as that of run 13, and the command read the same figures as the recorded run.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 325 s
   PASS  ir           2 of 2 items passed, 356 s
   PASS  drc          3 of 3 items passed, 495 s
   PASS  lvs          11 of 11 items passed, 510 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
   * - setup slack, worst mode and corner
     - +1.153 ns
   * - hold slack, worst mode and corner
     - +0.032 ns
   * - clock latency, skew
     - 1.412 ns, 0.180 ns
   * - static IR drop
     - 0.11%
   * - power at the workload
     - 131.0 mW
   * - cells synthesized, logic cells
     - 29,974, 28,240
   * - cell area, utilization
     - 765,626 um2, 50.4%
   * - mutants caught
     - 28 of 30, and 20 of 20 in control logic

Two mutants survive. The bank clock inverted at its ``A_CLK`` pin shows only with delays. The neighbor store's
above-left flag inverted when the left word returns is overwritten by the above-left word in the next cycle, before
dilation reads it. No test at zero delay can catch either, and the command counts both as survivors.

Not run: the kit's extra DRC rules and density rules (``extra_rules = false``). DRC and LVS take the SRAMs as black
boxes.
