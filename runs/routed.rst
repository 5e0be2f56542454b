Routed block
============

Runs 8 and 9 in the table. Run 9, the layout that ``make gds`` builds from the current scripts, differs from run 8
only by a margin of 15% on the slew and capacitance limits in the repairs after the tree and at global route, since
the whole sign-off run on run 7 found one buffer driving 303 fF into a 300 fF limit at the slow corner, where
sign-off's extraction reads about 11% more capacitance than the flow's. The figures below are run 8's; run 9 ends
at +1.16 ns setup and +0.05 ns hold with no router marker. The flow goes from the netlist to
the GDS in about a minute on 8 threads.

.. image:: sultana_mdu_routed.png

Made by ``make images`` (``build/flow/routed.png``): the banks stand in the west and east fields with their routing
channels between them, the logic fills the centre column, and the neighbor SRAM sits at the south of it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Notes
   * - detailed placement, ideal clocks
     - +0.72 ns
     -
     - 390 of 390 select and read registers in their channels
   * - clock tree, repaired
     - +1.16 ns
     - +0.10 ns
     - 101 hold buffers, skew 150 ps by the builder
   * - global route, repaired
     - +1.13 ns
     - +0.10 ns
     - 92 antenna diodes, 41 hold buffers; no gcell edge short of tracks
   * - detailed route, fill, extracted
     - +1.10 ns
     - +0.04 ns
     - 0 router markers, 0 antenna violations, 144,718 fill cells

Global routing ends with 98 gcell edges over the capacity that the layer adjustments leave (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15), all with free tracks, so no edge is short of real tracks:

.. code-block:: text

   [INFO GRT-9010] 98 gcell edges exceed the adjusted capacity by 286 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (0.0, 1195.2) (28.8, 1224.0) um: 124% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3958514 um

The worst setup path of the routed block is the reset's recovery into the quadtree engine, and the worst data path
has more than a nanosecond in hand:

.. code-block:: text

   Startpoint: u_reset_sync.stage_q[1]$_DFF_PN0_
   Endpoint: u_quadtree.depth2_nodes[10]$_DFFE_PP0P_ (recovery check against rising-edge clock clk)
   Corner: slow
                                     1.10   slack (MET)

The hold margin of 0.10 ns, which the banks' ``A_DIN`` and ``A_BM`` need, holds through the tree and global route;
after extraction the worst hold slack at the fast corner is +0.04 ns. The flow's figures rest on the kit's extraction
rules with one set of parasitics for both corners; sign-off extracts its own at each corner.
