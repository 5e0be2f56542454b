Compact with spare cells (runs 44 to 46)
========================================

The compact gets spare cells for a metal-only change, placed by a stage after global placement (``3_1_spares``, see
the plan, section Spare cells). Runs 44 to 46 built it. Run 46 is the layout that the compact ECO revision starts from
and that sign-off passed.

Run 44: spares in, global route stops on an antenna
---------------------------------------------------

The spare stage placed 93 clusters, 78 of them in the rows of the quadtree engine, the classifier and the command
decoder, 3,348 cells and 36,359 um2 in all. Detailed placement legalized them with an average displacement of 2.6 um
(2.5 um before) and a largest of 129.9 um, as before, and setup at detailed placement stayed at +0.77 ns (+0.78 ns).
The global route stage then ended on its antenna check:

::

    Net: prv_data[107]
      Pin:   rebuffer8297/A (sg13g2_dlygate4sd1_1)
          Cumulative area ratio:  219.17
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``prv_data[107]`` drives a repair buffer directly, not a port buffer. That is the cause of review case 41 in another
form, so it was found before going on.

Run 45: port buffering fixed at its cause
-----------------------------------------

The first, timing-driven global placement repairs long nets as it goes. In the compact it put its own buffers
(``rebuffer*``) as the only load on 19 ``prv_data`` inputs, those whose hold registers stand farthest from their pins
(1,674 to 1,982 um), and port buffering skips an input whose loads are all buffers:

::

    [INFO RSZ-0213] Skipping input port prv_data[106] buffering.      (19 such lines)
    [INFO RSZ-0027] Inserted 413 sg13g2_buf_1 input buffers.          (base: 432)

The incremental placement that follows removed one of these repair buffers again (``prv_data[106]``), which left the
pin on its register, as run 38 found. Placements with other seeds left up to 7 inputs bare, ``rst_n`` among them, so
this was no accident of one placement. The compact's settings now wrap port buffering: every buffer that is the only
load of an input is removed first, chains of two included, and then the ports are buffered. The log of run 45 reads
``PORTS 19 repair buffers removed from inputs`` and ``Inserted 432 sg13g2_buf_1 input buffers``, as in the base. The
post-route ECO stage ``5_3_eco`` stays as a guard and now adds nothing (``ECO port buffers added: 0``), and its
output equals its input.

The global route stage then ended on another antenna, ``cur_data[79]`` into a port buffer that hold repair had sized
into a delay cell after the stage's antenna repair, with a ratio of 219 against 200.

Run 46: antennas repaired after repair, sign-off
------------------------------------------------

The base's global route stage repairs antennas before its timing repair, and the incremental route after the repair
can break the rule again. The compact's settings now repair antennas once more at the end of that stage. The layout
then routed with no marker, and sign-off passed (``make compact-gds`` and the sign-off command with ``--record`` on
commit 681b122 plus the files of this record):

::

    SIGNOFF PASS sultana_mdu_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check of the compact passed (``make compact-own-checks``). The floorplan check counts the spares apart:

::

    NOTE placed utilization 72.6%, cell area 766684 um2, spare cells apart
    PASS 3348 spare cells in 93 clusters, 36361 um2 (1.4% of the core), 0 in use
    PASS 631 clock leaves of the changed units, 1269 spare inputs

The spare item failed once on this layout before it passed: repair had sized one spare flop to ``sdfrbpq_2`` and the
item asked for the exact master. It now takes any size of the spare flop's function.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (run 41)
     - With spares (run 46)
   * - setup, slow corner
     - +1.175 ns
     - +1.167 ns
   * - hold, fast corner
     - +0.108 ns
     - +0.052 ns
   * - cell area, placed cells
     - 763,186 um2, 40,785
     - 803,044 um2, 44,182
   * - utilization after routing, spares counted apart
     - 72.5%
     - 72.6% (74.0% with them)
   * - signal wire
     - 2.965 m
     - 3.023 m
   * - power at 258 cycles per CTU: total, switching, clock
     - 129.45, 19.37, 11.38 mW
     - 131.67, 19.50, 12.97 mW
   * - clock arrival, skew, slow corner
     - 1.30 ns, 0.149 ns
     - 1.45 ns, 0.127 ns
   * - static drop, worst rail
     - 0.115%
     - 0.157%

The spares cost 2.2 mW. Most of it is the clock: the 93 spare flops are sinks like any register, the tree's arrival
rose by 0.15 ns, and the clock power by 1.59 mW. The spare gates and ties do not switch. Of the 58 mm more wire,
30 mm are the spares' own nets (744 tie nets, the spare flops' outputs in the chains, their reset and scan enable
joins), measured on the routed DEFs; we did not split the other 28 mm between the legalization around the clusters
and the 19 more port buffers. The hold slack moved from the bank's ``A_DIN`` registers at 0.108 ns to 0.052 ns; run 45 without the
spares already gave 0.063 ns, so the port buffer change, not the spares, moved it. The drop rose to 0.157%, the
figure that the plan had estimated for the compact; we did not trace the rise further, and it stays far under 3%.
Power at 588 cycles per CTU is in the record of the compact ECO revision.
