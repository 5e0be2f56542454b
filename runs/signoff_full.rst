First whole sign-off run
========================

``signoff run signoff/sultana_mdu.toml --out build/signoff_full`` on the layout of run 7 (the first routed block),
with ``[decks] extra_rules = false``. These checks had reported when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (28,240 cells of the 64,000 planned)
   * - equiv, rtl, gatesim
     - pass; rtl rests on random cycles for 56 of 25,496 compare points
   * - structure
     - the ``[[allow]]`` entry for ``dec_data[39]`` matched no finding in the routed netlist, so it was taken out
   * - placement, macros, routing, ir, power
     - pass; the drop is fed over the 108 VDD and 111 VSS pin shapes on TopMetal1
   * - sdc, constrained, exceptions, clocks
     - pass in both modes
   * - timing reports
     - setup +2.04 ns (func, slow), hold +0.098 ns (fast) in both modes; one max capacitance miss at the slow
       corner, ``rebuffer1248/X`` at 303 fF of 300 fF
   * - drc, lvs
     - pass on the kit's main rules (extra rules and density not run, SRAMs as black boxes)
   * - antenna, grid, corners, parasitics, crossings, goals
     - pass; static drop 0.13% (1.6 mV), power 131.5 mW, 258 cycles a CTU, latency 95 cycles
   * - slack
     - setup +0.99 ns; hold -0.042 ns at the fast corner (10 endpoints, a bank's ``A_DIN`` from
       ``u_ingest.g_hold[0].data_q[25]``), -0.003 ns at the typical one
   * - electrical
     - ``rebuffer1248/X`` at 303 fF of 300 fF at the slow corner, both modes
   * - faults
     - ``make check-floorplan`` failed on the clean copy, because that placement had two channel registers at a
       channel mouth; the current placement passes it
   * - record
     - no ``runs/signoff.csv`` yet (the run had no ``--record``)

The verdict was SIGNOFF FAIL. Apart from the misses above, every failing line came only from a pending row that no
longer covered a miss, and those rows are gone.

Fixes and targeted runs
-----------------------

The hold margin of the flow went from 0.10 to 0.15 ns (run 10), since sign-off's fast corner takes the capacitance
at 0.88 of nominal where the flow takes it nominal. ``signoff run ... --only slack,electrical,clocks --out
build/signoff_slack`` on run 10 then passed slack in both modes at all three corners. Electrical still fails on one
pin, ``rebuffer9869/Y`` at 311 fF of 300 fF, a buffer that timing repair added after the margin of repair_design.
