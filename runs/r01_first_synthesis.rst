Run 1: first synthesis and placement at full size
=================================================

The first synthesis took the whole RTL, all 13 macros included, with ``LANES`` at 16. It gave 29,830 cells, 7,285 of
them registers, and 562,214 um2 of standard cells. The planned size is about 32,000 cells, so the difference array keeps
16 lanes. Eight lanes would save about a third of the array's 4,600 cells but would take 514 cycles per CTU, and only 16
lanes keep the 258 cycles and the 100-cycle bound that the latency budget assumes. No other lane count came nearer the
planned size while keeping those figures.

The floorplan script sized the core from the synthesized cell area and the macro area at 45% utilization on a 2:1
outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - After the pair select split
   * - cells
     - 29,830
     - 29,987
   * - registers
     - 7,285
     - 7,282
   * - core (um)
     - 2774.4 x 1387.3
     - 2767.2 x 1383.5
   * - utilization at floorplan
     - 45.0%
     - 45.1%
   * - utilization after placement
     - 49.1%
     - 50.0%
   * - WNS after detailed placement, slow corner, ideal clock
     - +0.88 ns
     - +1.00 ns

Timing was judged at the slow corner with scan flops, clock gates, 5% derate and 250 ps of setup uncertainty. The
worst paths after the first placement were the ``bgo_data`` outputs (+0.88 ns), the quadtree recurrence from the node
position register to the record register (about +0.93 ns) and the command decoder's context slots (+0.97 ns). The bank
read paths had about 1.7 ns to spare and the neighbor SRAM's read about 1.2 ns.

The pair select register of each picture drove all 128 selects of that picture. For ``prv``, whose two halves lie in
different macro fields, this kept the select and read registers out of their routing channels: with fences on the
channels the worst slack fell to between -2.1 and -2.9 ns. Each half of a picture buffer now has its own select
register, so that each channel holds its own select and 64 read registers. The second column is from the flow run on
that RTL.

Not checked in this run: clock tree, routing, the fast corner and hold.
