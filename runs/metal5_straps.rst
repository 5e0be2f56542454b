Metal5 straps against the rails' via stacks
===========================================

Runs 6 and 7 in the table. The first detailed route of the block closed its signal wiring in four rounds
(406, 58, 46, 30, 24 markers, then 2), but the final check left 2,201 markers, all on the supply grid:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS
           bbox = (28.0150, 11.6500) - (29.9450, 11.8300) on Layer Metal5
   [WARNING DRT-9910] 2201 violations are left after 4 rounds; this layout does not close.

Every marker sat where a TopMetal1 strap crosses a Metal1 rail. The stack from the rail to TopMetal1 has a Metal5 pad,
and the Metal5 strap of the same net lay 0.18 um above it, under the 0.21 um spacing. The strap offset of 1.19 um is
the strap's centre measured from the row edge, so the 1.4 um strap began only 0.49 um from the rail, not in the
middle of the row as intended.

With the offset at 1.89 um (half a row) the strap is centred in its row and clear of both rails' stacks. The grid
still crosses every bank supply band, and the route closed with no marker:

.. list-table::
   :header-rows: 1

   * - Run
     - Strap centre from row edge
     - Router markers
     - Antenna violations
   * - 6
     - 1.19 um
     - 2,201 (Metal5 spacing, VSS)
     - 0
   * - 7
     - 1.89 um
     - 0
     - 0

Detailed routing of the whole block takes about five seconds, so the flow from netlist to GDS takes about a minute.
