Power at the application's rate
===============================

Run 27 in the table. Sign-off takes power from the testbench's sustained workload (``test=workload``), whose sources
deliver CTUs back to back, so the block starts one every 258 cycles. The application gives the block 588 cycles per
CTU, so that workload runs at 2.3 times the application's rate, and the sign-off figures of 131.0 mW (base) and
131.2 mW (ECO revision) are for that rate.

The testbench now takes ``+ctu_interval=N``, which holds the first beat of each CTU on ``cur``, ``prv`` and ``bgi``
until N cycles after the previous CTU's first beat on the same stream. With 588 the run reports::

   INFO CTU interval 588.00 cycles with sources paced at 588, latency 95 cycles, 16 lanes
   BENCH PASS

and checks every record and background beat as the unpaced run does. ``make power-paced`` runs the sign-off
command's power check on each revision's final layout with that workload, from a configuration in
``build/power_paced/`` that includes the revision's own and sets only the workload's plusargs. It took 4 minutes for
both, on the layouts of runs 17 and 21, with the bench of commit a66a0d9 and the target as commit dd6d681
holds it.

.. code-block:: text

   PASS  power        3 of 3 items passed, 116 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=65.602

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 258 cycles (run 23)
     - Base, 588 cycles
     - ECO, 258 cycles (run 23)
     - ECO, 588 cycles
   * - total power
     - 131.03 mW
     - 65.60 mW
     - 131.23 mW
     - 65.79 mW
   * - SRAMs
     - 69.28 mW
     - 18.25 mW
     - 69.28 mW
     - 18.25 mW
   * - clock network
     - 12.08 mW
     - 11.58 mW
     - 12.15 mW
     - 11.65 mW
   * - registers
     - 38.32 mW
     - 30.63 mW
     - 38.44 mW
     - 30.74 mW
   * - combinational logic
     - 11.34 mW
     - 5.15 mW
     - 11.36 mW
     - 5.15 mW
   * - simulated time
     - 44.6 us
     - 96.9 us
     - 44.6 us
     - 96.9 us

Both runs average over the whole simulation, from reset to the last record, at the typical corner. The clock network
changes little with the rate, the registers by a fifth, and the SRAMs and the logic follow the rate. The SRAM power comes from their
Liberty alone, so both figures are estimates. IR drop was not measured at the lower power. The sign-off figure stays
the one at 258 cycles, which is the higher.
