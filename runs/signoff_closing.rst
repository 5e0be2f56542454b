Closing sign-off run
====================

Runs 11 to 13 in the table. After run 10 the whole sign-off run missed only ``electrical``, on one pin, and
``record``, since no run had been recorded yet:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 60 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer9869/Y 311.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer9869/Y 311.2 fF (at most 300)

Cause
-----

``rebuffer9869`` is an ``sg13g2_inv_1`` of the setup repair after the clock tree, on the write data of the ``cur``
banks (``u_ingest.g_hold[0].data_q[17]`` to ``A_DIN[17]``). It stands in the north strip just above the first bank of
the west field, and its load, a buffer of the same path, stands in the routing channel below that bank, 260 um away.
The banks block Metal1 to Metal4 and Metal5 runs east to west only, so the router takes the net east along the strip
past the end of the field (x = 880 um), down beside it and back west over the lower bank: about 2 mm of wire.
The repairs before routing keep a 15% margin on the limits, but each stage read this net far lighter than sign-off
does:

.. list-table::
   :header-rows: 1

   * - Where read
     - Capacitance of the net
   * - placement estimate (clock tree stage)
     - 74 fF
   * - global route estimate (last repair before routing)
     - 200 fF
   * - the flow's extraction of the routed block
     - 277 fF
   * - sign-off, slow corner
     - 311 fF

The placement estimate takes the straight distance, and the global route estimate, with the platform's wire values,
came out 28% short of the extraction. A 15%
margin can't cover that, but it does cover the last step, since sign-off's slow corner takes the extraction's
capacitance times 1.12.

Fix
---

We tried three ways on the same netlist, each through detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 11
     - estimates from the kit's extraction rules at every stage, and the limits repaired again after the last timing
       repair at global route
     - another net, ``rebuffer1158/X``, read 251 fF at global route and 295 fF extracted (0.29 of 0.30 pF in the
       flow itself); setup fell from +1.17 to +1.00 ns; rejected
   * - 12
     - the limits repaired again after the last timing repair at global route, with the repair of run 13
     - the second repair at global route resized 33 cells and added 7 buffers, none on the failing net, and setup
       fell to +1.02 ns; that part was dropped
   * - 13
     - the limits repaired again on the extracted wires after detailed routing, with the margin, and the changed
       nets routed again
     - kept

The layout tool's own command for repairs on extracted wires was tried as well. It judges the limits without a
margin, so it left this pin alone, and its hold repair on extracted wires added 1,643 buffers.

The detailed route stage now extracts the routed block with the kit's rules, reads the result over the placement
estimates (``repair_design`` needs estimates in place, and takes the extraction over them), and repairs slew and
capacitance with the flow's 15% margin. It found one pin and sized its driver up:

.. code-block:: text

   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.

``rebuffer9869`` is now an ``sg13g2_inv_2`` (600 fF limit). The incremental global route and the second detailed
route closed with no marker and no antenna violation, and the flow still goes from the netlist to the GDS in about a
minute.

Figures
-------

``signoff run signoff/sultana_mdu.toml --only slack,electrical,clocks`` before (run 10) and after (run 13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 13
   * - electrical
     - fail: ``rebuffer9869/Y`` 311.2 of 300 fF, both modes, slow corner
     - pass; worst capacitance ``A_DOUT[20]`` of a ``bgi`` bank, 45.2 of 64 fF
   * - setup slack
     - +1.153 ns
     - +1.153 ns
   * - hold slack
     - +0.032 ns
     - +0.032 ns
   * - clocks
     - pass
     - pass
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Whole runs
----------

``make signoff`` in a copy of the working tree, with its own empty ``build/``, rebuilt the block from the RTL to the
GDS in about a minute, then ran the sign-off command and the project's own checks in about nine more. With the
pending list still holding ``record``, the command gave SIGNOFF OPEN with 30 checks passed and only ``record`` open,
and every own check passed:

.. code-block:: text

   FLOORPLAN CHECK PASS          (placed and final layouts)
   FIGURE clock_skew_slow_ns 0.156
   FIGURE macro_clock_offset_slow_ns -0.121
   FIGURE spare_clock_leaf_inputs 1269
   CLOCK CHECK PASS
   RESET XCHECK PASS             (RTL and synthesized netlist)
   SCAN SIM PASS                 (final netlist, 8 chains of 910 or 911 flops)

In the project itself, with the pending list empty, ``signoff run signoff/sultana_mdu.toml --record --out
build/signoff_full2`` on the same layout wrote ``runs/signoff.csv`` and passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 119 s
   PASS  slack        42 of 42 items passed, 122 s
   PASS  drc          3 of 3 items passed, 500 s
   PASS  faults       3 of 3 items passed, 17 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record

A second ``make signoff`` in a fresh copy, now with ``runs/signoff.csv``, built the same final DEF bit for bit and
ended in 558 s with ``SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels`` (``record``
18 of 18 within its bounds) and all six own checks passing.

The main figures of these runs: setup slack +1.153 ns (``func``, slow corner), hold slack +0.032 ns (fast corner,
both modes, on a ``prv`` bank's ``A_DIN``), static drop 0.11% on VSS and 0.09% on VDD, 131.0 mW, 258 cycles per CTU,
95 cycles of latency, 765,626 um2 of cells and 3.16 m of signal wire.

Not run here: the kit's extra DRC rules and the density check (``[decks] extra_rules = false``), and the inside of
the SRAMs, which DRC and LVS take as black boxes.
