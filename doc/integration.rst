Sultana-MDU integration notes
=============================

Sultana-MDU is delivered as a hard block for flat placement in the encoder's top level. These notes cover what the chip
needs to place it, feed it and time it. The ports and their behaviour are given in the interface note.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``sultana_mdu.gds``
   * - abstract
     - ``sultana_mdu.lef``
   * - timing, one file per corner
     - ``sultana_mdu_slow.lib``, ``sultana_mdu_fast.lib``
   * - netlist
     - ``sultana_mdu.v``
   * - parasitics
     - ``sultana_mdu.spef``, from the flow's extraction at nominal RC
   * - constraints
     - ``sultana_mdu.sdc``, the functional mode as applied to the routed block; scan shift is in ``constraints/shift.sdc``

Each timing view is written in a session with only its own corner loaded, from constraints without a driving cell on the
clock port, so the fast view carries the fast clock-to-output.

Placement
---------

- The block is a 2:1 rectangle whose long edges face north and south. Its north edge must face the fetch engine, whose port
  order it follows from west to east: ``cur``, ``prv``, ``bgi``, ``bgo``, each bus with bit 0 at its west end and its valid
  and ready pins at its east end.
- The south edge faces motion search and carries ``cmd``, ``dec``, the clock, the reset and the test pins.
- The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid. TopMetal2 is the chip's, and may cross the block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps running north to south across the block. The chip feeds them from
TopMetal2 with vias on every strap. The block's own static drop budget is 3% per rail, measured from its TopMetal1 pins.
The chip's grid down to those pins has its own share, because the drops of the two levels add.

Clock and reset
---------------

- ``clk`` is the only clock, 120 MHz in function and 30 MHz in scan shift.
- ``rst_n`` may be asserted at any time and released at any time. The block synchronizes the release itself. It must be
  low for at least 3 cycles of ``clk``.
- After a reset the fetch engine, the command source and motion search restart at a CTU boundary with the block.
- ``test_mode`` is high only on the tester, where it hands the reset directly to ``rst_n``. ``scan_en`` selects the
  scan chains. Both are low in function.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Note
   * - ``cur``, ``prv``, ``bgi``, ``bgo``
     - 3.3 ns in and out
     - the fetch engine is adjacent
   * - ``cmd``
     - 4.2 ns
     - motion search is far away
   * - ``dec``
     - 4.5 ns
     - motion search is far away
   * - clock, reset and test pins
     - 30% of the period
     - in both modes

Budgets count from the mean clock arrival at the block's registers. The chip balances its own port registers to that
arrival, which the timing views give.
