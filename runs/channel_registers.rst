Select and read registers in their routing channels
===================================================

Runs 2 to 5 in the table. Each picture buffer half now has its own pair select register, so every routing channel
has one select register and the 64 read register bits of its pixel half. These must sit between the two banks whose
``A_DOUT`` pins they serve, since a bank output may drive only 64 fF.

Run 2: placement without guidance
---------------------------------

Timing-driven placement left 87 of the 390 registers outside their channels, most of them in the channel of ``prv``
pixels 0 to 7, which lies farthest from the centre column:

.. list-table::
   :header-rows: 1

   * - Channel
     - In the channel
   * - ``cur`` 0-7, 8-15
     - 44, 50 of 65
   * - ``prv`` 0-7, 8-15
     - 24, 63 of 65
   * - ``bgi`` 0-7, 8-15
     - 59, 63 of 65

Run 3: regions through legalization
-----------------------------------

The placement script found each channel's registers by query (the bank's instance path, ``read_data`` bits of the
half and ``read_pair_q``) and put them in an inclusive region over the channel. Global placement kept them there, but
the detailed placer treated the regions as fences for every other cell as well:

.. code-block:: text

   average displacement       22.2 u
   max displacement          492.2 u
   delta HPWL                   29 %
   -5.079   slack (VIOLATED)   u_ingest.u_cur_buffer.read_pair_q[1] -> read_data[76]

The pair select gates were pushed out of the channels, and ``A_DOUT`` nets of 0.17 pF followed.

Runs 4 and 5: regions for global placement only
-----------------------------------------------

The regions are now removed once the second global placement is done, so legalization moves cells only locally.
Registers that global placement had put at a channel's open end were still pushed out of it, up to 33 um (run 4).
Stopping the region 40 um short of each channel end brought all 390 in (run 5). The routed run 7 then still had two
registers, a select register among them, at a channel mouth after repair and legalization, so the final setting is
80 um (run 8).

.. list-table::
   :header-rows: 1

   * - Run
     - Registers in their channels
     - Setup WNS at detailed placement
   * - 2 (no regions)
     - 303 of 390
     - +1.00 ns
   * - 3 (regions kept)
     - 390
     - -5.08 ns
   * - 4 (regions removed after placement)
     - 365
     - +0.55 ns
   * - 5 (40 um short of the ends)
     - 390
     - +0.45 ns
   * - 8 (80 um short of the ends, routed)
     - 390
     - +0.72 ns placed, +1.10 ns routed

The floorplan check now counts the registers of each channel, so a placement that loses one fails.
