Compact floorplan
=================

Runs 32 to 37 in the table. Each floorplan of the compact derivative was judged at global routing: the overflow,
its map by region and layer, the layout picture and the worst paths. All runs place the base's synthesized netlist in
the 305-row outline (core 2305.92 x 1152.90 um, 65.0% at the floorplan), with 8 threads, and read sign-off's
extraction corners (capacitance 1.12 at slow, 0.88 at fast). The pictures are ``make compact-images`` of the placed
layout, scaled to half with ImageMagick.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Setup at global route
     - Wire
   * - 32
     - the plan as reviewed: base strip (80 um), channels 70.22 um, pins spread at 4.32 um, density 0.60
     - 35 gcell edges short of tracks, 2.7% of the die above 100%, 6 antenna violations
     - +0.47 ns
     - 4.43 m
   * - 33
     - fields moved to the south under a 188 um strip, channels 77.78 um, pins at 1.92 um about the middle
     - global placement stops: target 0.60 below the minimum of 0.6051
     -
     -
   * - 34
     - as 33, density 0.72
     - 1 edge short of tracks, 6,072 above the adjusted capacity, 8 antenna violations
     - +0.04 ns
     - 4.62 m
   * - 35
     - fields back at the north under a 40 um strip
     - 13 edges short of tracks, 0.5% of the die above 100%, 8 antenna violations
     - +0.73 ns
     - 3.93 m
   * - 36
     - placement blockage over the strip above each field
     - 22 edges above the adjusted capacity, all with free tracks; 5 antenna violations
     - +1.04 ns
     - 3.85 m
   * - 37
     - pins at 1.44 um, over the center column only
     - 12 edges above the adjusted capacity, all with free tracks; no antenna violation
     - +0.86 ns
     - 3.78 m

The base routes 3.96 m of signal wire at global route.

Run 32: the plan as reviewed
----------------------------

.. image:: compact_run32.png

The logic fills every free row evenly, the strips over and below the fields too. The congestion report put the
overflow in two places, the north strip over both fields and the 10 um between each field's outer end and the die
edge:

.. code-block:: text

   [WARNING GRT-9014] 35 gcell edges have more wires than free tracks. Detailed routing has to find their way.
   [INFO GRT-9011] Tightest area (2289.6, 964.8) (2318.4, 993.6) um: 133% of what detailed routing can fill; 2.7% of the die is above 100%.
   violation type: Horizontal congestion
     srcs: net:bgi_data[72] net:bgi_data[83] ... net:bgo_data[101] net:bgo_data[13] ...
     comment: capacity:27 usage:42 congestion:15
     bbox = (1569.6000, 1166.4000) - (1576.8000, 1175.5800) on Layer -

The nets over the east field are the ``bgi`` and ``bgo`` port nets, whose pins stand over the field and whose
registers stand in the center. Along the west edge they are read data of the ``prv`` channel, hold register data and
classifier and quadtree nets: the placer had spread the difference array into the strip over the west field and the
quadtree engine into the rows below it, so their nets climb the die's edge. The cause of the spread is the density:
the cells after scan fill 59% of the free rows, and a target of 0.60 leaves the placer no choice but to use them all
alike (global placement's own figure, ``Minimum Feasible Density 0.5916``).

Runs 33 and 34: fields to the south
-----------------------------------

.. image:: compact_run34.png

Three changes, each for a cause of run 32: pins closed up about the middle at 1.92 um, so that 67 rather than 175
pins stand over each field; channels 7.56 um wider; and the fields moved south, so that the free rows above them lie
next to the pins and connect to the center with every layer. Run 33 stopped in global placement, since the
blockages of the new strip left 0.6051 of the rows needed against a target of 0.60. Run 34 placed at 0.72. The
overflow dropped to one edge, but the placer put the difference array into the 188 um strip over the west field,
above its own channels, and 6,072 edges went over the adjusted capacity, mostly with ``prv_distance``, ``pair_q``
and read data nets. Setup fell to +0.04 ns. A strip that large draws the logic away from the channel mouths.

Run 35: fields at the north under a 40 um strip
-----------------------------------------------

.. image:: compact_run35.png

With the fields back at the north the logic stays in the center and the rows below the fields, and the wire falls to
3.93 m. Both outer edges still overflowed (the tightest area at x 2289 um). The nets there are write data, from repair
buffers in the 40 um strip over the east field to buffers at the far ends of the channels:

.. code-block:: text

   net1705: rebuffer1705/X (sg13g2_buf_1 at 2039, 1130) load_slew13889/A (sg13g2_buf_8 at 2284, 669)
   net1548: rebuffer1548/X (sg13g2_dlygate4sd3_1 at 2283, 1138) rebuffer1549/A (sg13g2_buf_1 at 2307, 348)

Repair puts a buffer halfway between the hold register in the center and the bank pins at a channel's far end. That
point lies over a bank, and legalization moves the buffer to the nearest free row, in the strip, from which the
wire can reach the channel only down the die's edge.

Run 36: no cell over the fields
-------------------------------

.. image:: compact_run36.png

A placement blockage over the strip above each field took the trap away: 22 gcell edges above the adjusted capacity,
all with free tracks, none at the edges, and setup +1.04 ns. Five nets still broke the antenna rule after repair, all
of them port nets of ``cur`` whose pins stand over the west field and whose hold registers stand in a channel:

.. code-block:: text

   Net: cur_data[26]
     Pin:   input9143/A (sg13g2_dlygate4sd3_1)
     Layer: Metal5  Cumulative area ratio:  274.37  Required ratio:  200.00

``cur_data[26]`` leaves its pin at x 714 um and reaches its input buffer at (745, 994) in the ``cur`` channel only
round the top bank.

Run 37: pins over the center column
-----------------------------------

.. image:: compact_run37.png

At 1.44 um, three Metal4 tracks, the 520 north pins span x 789.12 to 1536.48 um, the center column. No antenna
violation is left after repair, and global routing ends with 12 gcell edges above the adjusted capacity by 14
tracks, all with free tracks:

.. code-block:: text

   [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (907.2, 835.2) (936.0, 864.0) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3779799 um

This is the floorplan that the compact keeps. It routes with 0 router markers and 0 antenna violations; the routed
figures and the sign-off runs are in the compact's closing record.
