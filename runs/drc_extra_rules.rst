DRC with the extra rules
========================

Since 2f98e49 every sign-off configuration runs the kit's whole deck, the main and the extra rules
(``extra_rules = true`` in the seven block configurations; the trial, under 10,000 cells, always ran both). Before
that, the blocks ran the main rules only, which the command allows above 10,000 cells, and the extra rules ran once
on the base (run 15), the ECO revision (run 25) and the compact pair (run 56), as recorded at the end of this file.
The command's ``--release`` still leaves the extra rules out above 10,000 cells, so the release bars rest on the full
run of the same layout by make signoff.

Each configuration alone (run 102)
----------------------------------

Run 102 ran the command's DRC with the extra rules on each released layout of release 1.7, in a clean clone of
bce76f8 (the layouts of run 100), each from a copy of its configuration with ``extra_rules = true``::

   signoff run COPY --only drc -j N --out xr/out/NAME

.. list-table::
   :header-rows: 1

   * - Configuration
     - Markers
     - Time
   * - base
     - 0
     - 2,476 s at ``-j 4``
   * - ECO revision
     - 0
     - 2,782 s at ``-j 3``

.. code-block:: text

   signoff 1.6d: sultana_mdu (block, ihp-sg13g2); logs in xr/out/sultana_mdu
   PASS  drc          3 of 3 items passed, 2476 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)

The runs went side by side on one machine. The compact, the low-power revision, the speed grade and the memory
derivative ended with ``klayout exited with -9`` after 66 to 74 minutes, when the machine ran out of memory (each
part of the deck holds 2 to 5 GB); that is why make signoff now starts at most ``SIGNOFF_JOBS`` runs at once. A second
start of the compact pair and the derivative was stopped to make room for the clean-clone runs, so the DRC with the
extra rules of those five is that of make signoff (run 105).

The two M4.d markers of the trial
---------------------------------

The trial's sign-off (run 98, and run 100 again) marked two Metal4 shapes of 0.142 um2 against M4.d's 0.144 um2,
inside the black-boxed block, at block coordinates (344.515, 1402.025) and (266.34, 1402.025)::

   <category>'M4.d'</category> <cell>sultana_mdu_trial</cell>
   <value>polygon: (404.515,2520.905;404.515,2521.615;404.715,2521.615;404.715,2520.905)</value>
   <category>'M4.d'</category> <cell>sultana_mdu_trial</cell>
   <value>polygon: (326.34,2520.905;326.34,2521.615;326.54,2521.615;326.54,2520.905)</value>

The released block does not break M4.d. The markers come from the copy of the trial's GDS that the command checks:

- Both shapes are on net ``cur_data[75]``, 4.1 um below the block's north edge. The router drew them in detailed
  routing (they first appear in ``5_2_detail_route.def``) as minimum-area patches, ``Metal4 ( 344615 1402380 ) RECT
  ( -100 -355 100 355 )``, at a Via3_XY and Via4_YX stack that takes a Metal3 wire up to Metal5.
- The patch alone is 0.2 x 0.71 um, 0.142 um2. In the block's GDS the via cells' Metal4 landings (0.20 x 0.29 um and
  0.21 x 0.29 um) lie on it, and the merged shape is 0.1449 um2, which meets the rule.
- The block alone, released GDS, with the extra rules: no marker (run 102 above). So the base is clean, and run 15's
  clean result on the layout of run 13 agrees. Whether run 13's GDS equals release 1.7's can't be shown by digest,
  since the layout digests start at release 1.2 (run 59); the cell area is the same, 765,626 um2. The die is over
  1 mm2, so part of the deck runs in tiles, but a tile line can only count a marker twice, and every part of run
  102 has none.
- The command checks the trial's block as a black box that passed its own run. Its copy of the merged GDS
  (``drc/checked.gds``) keeps the block's metal only within about 3 um of the top's own shapes on the same layer,
  without any cut layer. For these two patches the copy kept the patch (2.905 and 3.009 um from the top's nearest
  Metal4) but not its landings, 0.2 um deeper in (3.115 and 3.211 um). The patch then stands alone at 0.142 um2. Eight
  other patches of the same kind in the kept band (``cur_valid``, ``cur_data[95]``) kept their landings and merge to
  0.1449 um2. The 3 um reach was read off ``checked.gds`` (kept shapes up to 3.009 um, dropped from 3.115 um), not
  from the command.
- The trial's own merged GDS (``build/trial/flow/6_1_final.gds``) holds the block's cell whole, via cells included,
  with 272 of its cells equal to the kit's.

.. list-table::
   :header-rows: 1

   * - The block's GDS at the patch
     - The trial's DRC copy at the same place
   * - .. image:: m4d_patch_block.png
     - .. image:: m4d_patch_trial_copy.png

Metal3 blue, Metal4 red, Metal5 green, cuts black (``scripts/gds_window_image.py``, 3 x 2.4 um around the patch at
block (344.515, 1402.025)).

The layout stays as released, and no configuration's digest changes (the layout digests of run 105 equal release
1.7's). The markers are not counted in the trial's verdict, since they lie inside the black box. The copy is the
command's and can't be changed here. ``signoff/pending`` lists it as a ``tool:`` row under a key of the project's own,
``trial_black_box_drc:drc``, beside the shift views' row ``trial_shift_views:timing``. A key that names no
configuration is the project's own to the command: the trial's full sign-off run with both rows present passed
(run 104).

Where else the shape arises
---------------------------

A review read the trace and counted, in each DEF, the router's patches that reach the minimum area only with a via
landing, near each block edge, and at the trial's 616 pin landings:

- Base, north pins (5.28 um apart): 62 such patches on Metal3 and 31 on Metal4 within 10 um of the edge. Ten Metal4
  ones lie in the trial copy's band, and exactly the two above lose their landings there.
- Compact and memory derivative, north pins 1.44 um apart: 4 and 2, and 2 and 11 (Metal3, Metal4). None lies 2 to 4 um
  from a pin, so a copy with a 3 um reach would keep each with its landings.
- South pins: Metal3 only, 4 in the base and 6 in each of the others, none in the copy.
- Compact spares and the compact ECO revision: the ECO changed 847 nets and drew 757 new patches, none within 10 um of
  an edge, and none standing on its own.
- The trial's pins: at each of the 616 the top's wire and the block's pin merge to more than 0.144 um2, with no part
  under 0.20 um wide and no notch under 0.21 um, in the merged GDS and in the copy.
- The speed grade has one patch (``bgo_data[98]``, 0.104 um2) whose gap to a pin, 2.915 um, with its landing at
  3.335 um, would put it in the same window under a trial built on that block. No trial uses that block.

By this count no DEF has a patch that stays under the minimum with its landings, so no configuration's own DRC can mark
one. That is arithmetic on the DEFs; the DRC verdicts are runs 102 and 105.

Every sign-off with the whole deck (run 105)
--------------------------------------------

``make signoff`` in a clean clone of commit 6d3f046, with ``SIGNOFF_JOBS=4 SIGNOFF_THREADS=2
TRIAL_SIGNOFF_THREADS=2``, ran every configuration's sign-off with the main and extra rules:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - DRC
   * - base
     - SIGNOFF PASS, 31 checks
     - 5,944 s
   * - ECO revision
     - SIGNOFF PASS, 31 checks
     - 5,858 s
   * - compact
     - SIGNOFF PASS, 31 checks
     - 4,369 s
   * - compact ECO revision
     - SIGNOFF OPEN, its setup row alone
     - 4,539 s
   * - low-power revision
     - SIGNOFF PASS, 31 checks
     - 4,472 s
   * - speed grade
     - SIGNOFF PASS, 31 checks
     - 5,134 s
   * - memory derivative
     - SIGNOFF PASS, 31 checks
     - 3,435 s
   * - ``sultana_mdu_trial``
     - SIGNOFF PASS, 31 checks
     - 5,172 s

Every DRC passed with no counted marker. At two threads a run's extra rules go to one part on one core, so each DRC
took 57 to 99 minutes; at three threads and more they split into six parts, and the base's took 41 minutes at four
(run 102) and the trial's 50 minutes at three (run 104). Four runs side by side with their checks filled 44 of the
machine's 47 GB, and a release run beside them (started in a second clone) was stopped to leave the room.
The release run was then made alone in the clone of run 105 (run 106 of the run record *Integration trial*). Its
``--release`` left the extra rules out on the six blocks that pass, whose DRC then took 744 to 1,354 s, and ran them
on the trial in 3,314 s at three threads.

Earlier runs of the extra rules
-------------------------------

Run 15 ran the extra rules on the layout of run 13, from a copy
of the configuration with ``extra_rules = true``::

   signoff run COPY --only drc --out build/signoff_drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1663 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

The main and extra rules find no marker. The density rules were not run, and the SRAMs are black boxes, as in every
DRC run of the project.

ECO revision
------------

Run 25 ran the extra rules the same way on the ECO layout of runs 21 and 23, from a copy of the ECO configuration
with ``extra_rules = true``::

   signoff run COPY --only drc --out build/eco/drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1763 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

The ECO layout is clean on the main and extra rules too. The density rules were not run.
