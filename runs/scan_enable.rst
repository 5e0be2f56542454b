Scan enable timed in shift, and the compact's open checks
=========================================================

A stuck-at scan test lowers ``scan_en`` for each capture cycle and raises it again for the next shift, so it toggles
on every pattern. Up to release 1.2 both modes held it by case analysis, ``func`` at 0 and ``shift`` at 1, so no
mode timed its transitions into the scan enables of the scan flops and the test enables of the clock gates, and the
integration notes left them to the chip's flat timing. The crossing entry also called ``scan_en`` static.

We changed the constraints of mode ``shift`` only. ``scan_en`` is no longer held, and its input delay is the tester
budget that ``shift`` gives every port: 10.0 ns from the mean clock arrival at the registers, 0 at least. ``test_mode``
stays held at 1, and ``func`` still holds both pins at 0. The static crossing entry names ``test_mode`` alone. No
layout stage reads the ``shift`` constraints, so the layouts of release 1.2 were timed as they stand.

Run 55: both modes on the released layouts
------------------------------------------

``signoff run --only timing,crossings --record`` on each configuration, with the layouts of release 1.2. Every group
passed on all four, and the compact ECO revision's only failing item is its listed setup row in ``func``. The
recorded figures moved only in ``exceptions`` (4 to 3, the case analysis on ``scan_en``) and ``timed_endpoints``
(base 45,942 to 53,240). Slacks and the other figures did not change, since the worst paths of both modes are
unchanged.

Sign-off's per-endpoint list (``timing/shift/CORNER/sta.tsv``) names ``scan_en`` as the start of every timed scan
enable and test enable pin. The worst of them:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Pins timed (flops, clock gates)
     - Setup, slow
     - Hold, fast
   * - base
     - 7,298 (7,282, 16)
     - +19.422 ns, clock gate ``u_ingest.g_hold[1]``
     - +0.191 ns, ``u_classifier.block_sad[310]``
   * - ECO revision
     - 7,322 (7,306, 16)
     - +19.419 ns, the same gate
     - +0.192 ns, the same flop
   * - compact
     - 7,391 (7,375, 16)
     - +18.647 ns, ``u_classifier.cu16_count[111]``
     - +0.178 ns, ``u_classifier.neighbor_store.memory.read_data[4]``
   * - compact ECO revision
     - 7,391 (7,375, 16)
     - +18.475 ns, ``u_classifier.cu16_count[97]``
     - +0.179 ns, the same flop

The base's worst setup path, from ``timing/shift/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ingest.g_hold[1].u_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                                10.0000   11.4825 ^ input external delay
        1   37.0001    0.0800    0.0509   11.5334 ^ scan_en (in)
        3   36.8889    0.1308    0.2123   11.7457 ^ input9559/X (sg13g2_buf_2)
        ...
        1   78.3773    0.2568    0.3991   14.0892 ^ fanout14257/X (sg13g2_buf_2)
                       0.2586    0.0182   14.1074 ^ u_ingest.g_hold[1].u_gate.u_cell/SCE (sg13g2_slgcp_1)
                                          33.5292   data required time
                                          19.4218   slack (MET)

The worst hold paths do not reach ``hold.rpt``, whose ten paths are the SRAM write data (+0.032 ns) and the reset
bypass. Their lines in ``timing/shift/fast_1p32V_m40C/sta.tsv``:

.. code-block:: text

   slack  min  hold  0  0.191310  u_classifier.block_sad[310]$_DFFE_PP0P_/SCE  scan_en              (base)
   slack  min  hold  0  0.735365  u_diff_array.u_pair_gate.u_cell/SCE         scan_en              (base)
   slack  min  hold  0  0.178418  u_classifier.neighbor_store.memory.read_data[4]$_DFF_PP0_/SCE  scan_en  (compact)

The flow has always left ``scan_en`` free and timed it with ``func``'s 2.5 ns budget, so its buffer tree was built
and repaired by the flow's timing repair, and no path needed a fix. On the worst setup path the tree is ten repair
buffers and inverters deep (``input9559``, ``rebuffer*``, ``fanout*``) and takes 2.6 ns at the slow corner.

Crossings passed on all four, with ``reset/rst_n`` in ``func``, ``other/rst_n`` in ``shift`` and ``static/test_mode``
in both, and no unlisted crossing.

Run 56: the kit's extra DRC rules on the compact and its ECO revision
---------------------------------------------------------------------

From copies of both configurations with ``extra_rules = true``, the copies that ``make drc-extra`` writes, run by
hand with ``--only drc`` on the layouts of release 1.2:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1148 s     (compact)
   PASS  drc          3 of 3 items passed, 1175 s     (compact ECO revision)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

Each ran 862 rules and found no marker, as run 43 did on release 1.1's compact. The density rules were not run.

Run 57: the compact's static drop
---------------------------------

The compact's drop rose from 0.115% (release 1.1, run 41) to 0.157% (with spares, run 46). We read both runs'
sign-off outputs: the voltage and current files of both rails, the per-instance power and the final DEFs, with
scripts kept outside the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - VSS, run 41
     - VSS, run 46
     - VDD, run 41
     - VDD, run 46
   * - worst drop
     - 1.379 mV
     - 1.882 mV
     - 1.316 mV
     - 1.470 mV
   * - worst place (um)
     - 800.64, 1092.42
     - 800.64, 1039.50
     - 1315.66, 1148.70
     - 1303.16, 1134.45
   * - 99.9th percentile
     - 1.164 mV
     - 1.330 mV
     - 1.034 mV
     - 1.221 mV
   * - pins over 1.2 mV
     - 73
     - 239
     - 48
     - 113
   * - spare cells within 20 um
     - 
     - 0
     - 
     - 0

- The grid is the same in both layouts: every supply shape, via and row, and a via stack at each of the 2,442 VDD and
  2,443 VSS crossings of a rail and a strap. Each Metal1 rail is fed only by those stacks (about 18 ohm each) up to
  the TopMetal1 straps, which sign-off feeds along their whole length.
- The worst VSS spot is on the west end of a centre-column rail. The TopMetal1 VSS strap at x 784.98 um lies west
  of these rails, which start at 799.68 um, so their west ends are fed from one side over 60.9 um (the VDD ends over
  23.1 um). This was so in release 1.1 too. The spot moved 53 um south, to a rail end whose load more than doubled
  (33.9 to 77.4 uW): a ``buf_8`` clock leaf, a hold register and a ``buf_4`` clock leaf that the new placement put
  there.
- The worst VDD spot is a stack over the ``bgi`` hold registers whose current rose from 56.1 to 80.7 uA, with more
  registers and the gated clock tree's new ``buf_8`` cells on its two rail sections.
- The spares draw 0.495 mW in all, nearly all in their 93 flops, and none sits on a rail that feeds either worst
  spot. The whole compact was placed again for release 1.2 (port buffering changed, 432 port buffers against 413),
  and its clock trees were rebuilt with 429 ``buf_8`` against 57. The clock power rose from 11.28 to 12.88 mW,
  mostly in the trees' own cells.

The rise is more current at the two weakest places of an unchanged grid, after a new placement and clock tree. It is
neither a fault of the grid nor of the spares' placement, so nothing was changed. The one-sided rail ends are listed
as a weakness in the review table. We did not run the current flow without spares, so the share of each cause is
inferred from the placements, not measured.

Run 58: views and their boundary timing
---------------------------------------

``make views`` and ``make views-check`` on all four configurations. The ``shift`` views now carry setup and hold
arcs on ``scan_en``, and the boundary check times 432 inputs in ``shift`` against 431 in ``func``. ``scan_en``'s hold
at the fast corner is 0.191 ns in the block and 0.188 ns in the base's view. Every port of every configuration is
within 20 ps but the base's and the ECO revision's ``bgo_ready``, as before.

The views' age check hashed only the final database, so the views of run 52, written with ``scan_en`` held, still
passed as current. The hash now covers both modes' constraints, and ``make views-check`` stopped on the first
configuration when one line was added to the ``shift`` constraints after the views were written.

Run 59: clean clone, ``make signoff``
-------------------------------------

``make signoff`` in a clean clone of commit 9cf42de, which holds the new constraints, configurations and recorded
figures, rebuilt all four configurations from the RTL to the GDS in 49 minutes:

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sultana_mdu_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN sultana_mdu_compact_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, record

Every own check of the four passed, and the figures that the run wrote equal the recorded ones, so
``runs/signoff.csv`` was left as it was. ``scan_en``'s worst slacks and pin counts equal run 55's on all four.

The layouts are those of release 1.2. ``make layout-digest`` in this clone and the same script on the clone of
run 53 gave the same twelve digests, the GDS files without their dates:

.. code-block:: text

   10d918f18bbb1aeb7911  build/flow/6_1_final.def
   0cdb0134ef4fcd802212  build/flow/6_1_final.gds
   af0f1e90f30264b3a6a8  build/eco/flow/6_1_final.def
   1bdbf0a8052ec18981c5  build/eco/flow/6_1_final.gds
   7c062369172f35551bc3  build/compact/flow/6_1_final.def
   ec7abfa6748757024210  build/compact/flow/6_1_final.gds
   6c6aeed75010c9f75b3f  build/compact_eco/flow/6_1_final.def
   2bfe0d931dd52b5743af  build/compact_eco/flow/6_1_final.gds

The script stops with ``LAYOUT DIGEST FAIL`` on a GDS cut short or a missing file.

Run 60: ``make release`` in the same clone
------------------------------------------

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sultana_mdu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sultana_mdu_compact: 31 passed; not applicable: frozen, rebuilt, levels
   sultana_mdu_compact_eco: open item in signoff/pending, no release run

The release bars compare every figure with ``runs/signoff.csv``, the new ``exceptions`` and ``timed_endpoints``
among them, and passed on the three. Every own check passed, those of the compact ECO revision too, in 32 minutes.
Sign-off notes that the kit's extra rules are not part of a release run of this size, which is why run 56 ran them.
