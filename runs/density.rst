Density rules
=============

Run 28 in the table. The sign-off configuration leaves the kit's density rules out, and the block carries no metal or
active fill, only filler cells. We ran the kit's density rules once on the base GDS of runs 17 and 23 to see what the
chip receives. ``make density`` runs the kit's deck with ``--density_only`` and measures each drawing layer's global
density with KLayout (``scripts/layer_density.py``), as the merged area of the layer over the die area. It took
11 minutes, with the files of commit 03b7692.

.. code-block:: text

   Violated rules are : {'M3.j', 'AFil.g', 'M4Fil.h', 'TM1.c', 'M5Fil.h', 'M1Fil.h', 'M4.j', 'M3Fil.h', 'M1.j',
   'M2.j', 'TM2.c', 'M5.j', 'M2Fil.h'}
   Total DRC Run time: 528.71 seconds

Every broken rule is a minimum density. No maximum density rule and no slit rule is broken. The global densities
are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Rule and minimum
     - 800 um windows below 25%
   * - Activ
     - 32.3%
     - AFil.g, 35%
     - 
   * - Metal1
     - 25.1%
     - M1.j, 35%
     - 7 (M1Fil.h)
   * - Metal2
     - 14.3%
     - M2.j, 35%
     - 14 (M2Fil.h)
   * - Metal3
     - 17.3%
     - M3.j, 35%
     - 14 (M3Fil.h)
   * - Metal4
     - 18.1%
     - M4.j, 35%
     - 14 (M4Fil.h)
   * - Metal5
     - 13.4%
     - M5.j, 35%
     - 18 (M5Fil.h)
   * - TopMetal1
     - 5.8%
     - TM1.c, 25%
     - 
   * - TopMetal2
     - 0%
     - TM2.c, 25%
     - 

Fill belongs to the chip. The density rules judge the whole die and windows of 800 um, which the chip's own wiring
and its neighbors' fill also change, and TopMetal2 over the block is the chip's. The chip must run the kit's fill
for Activ, GatPoly and Metal1 to TopMetal2 over the flattened layout, the block's area included, run the kit's
density rules there, and time the block with the fill in its extraction. The block's slacks do not include the fill's
capacitance. The ECO revision's worst setup path keeps 0.153 ns at the slow corner, which is the margin that the
fill may use there.

The ECO revision's GDS was not run. Its layers differ from the base's only by the ECO's cells and wires, so its
densities are the base's to within the changed area.
