Low-power revision
==================

``sultana_mdu_lp`` gates the clock of every register group that holds its value, with the base's function, outline,
pins, macros, grid, modes and budgets. The plan's section Power recovery gives the analysis and the gated groups. These
runs took it from the base's power at the application's rate to sign-off. Run 65 is the revision as released, at
commit a1936c2.

.. image:: sultana_mdu_lp_routed.png
   :width: 600
   :alt: routed layout of sultana_mdu_lp

Run 61: the base's power and its register loads
-----------------------------------------------

``make power-analysis`` on the base's final layout of release 1.3: sign-off's power check at 588 and at 258 cycles
per CTU, and both workloads simulated on the RTL with every signal dumped, from which ``scripts/register_activity.py``
counts the cycles in which each register group loads. It gave 65.602 mW and 131.031 mW, as recorded before, and the
tables that the plan quotes. The flops drew 30.6 mW at 588 cycles, and 3,755 of them, which hold behind a recirculating
enable, drew 17.4 mW at both rates while loading in under 6% of the cycles.

The same run shows that sign-off's SRAM power is an estimate that weights each macro state by the product of the pins'
duties. From the simulated pin states the twelve banks would draw about 35.9 mW at 588 cycles, against 18.25 mW. This
is the same in every revision.

Run 62: first RTL and first layout
----------------------------------

The first RTL gated the pending set too, with its gate closed in reset. Every run of the locked bench failed on the
first ``bgo`` beat:

.. code-block:: text

   ERROR cycle 19: bgo CTU 0 pixel beat 0 (row 0, columns 0 to 15): expected 9188797c63655553494544534252564b
   got 9288797c63655453494543544153564b, pixels p2 82/83 p3 66/65 p4 83/84 p5 68/67 p9 85/84 p15 145/146

The bench starts from a random state. When the synchronized reset starts low, the simulation sees no falling edge, so
only a clock edge in reset sets a register, and a closed gate gives none: the first CTUs read ``t_pix`` as 0, not 20.
Opening that gate in reset passed the bench, and the review then put the pending set back on the free clock (case 68).

With 86 gates the first layout drew 38.50 mW at 588 cycles, against the plan's expected 40 mW.

Run 63: 85 gates, the flow's first settings
-------------------------------------------

The revision's flow lays ``flow/lp.tcl`` over the base's settings and holds the core at the base's 366 rows. The
outline check compares the power grid stage's DEF with the base's: die, 420 rows, tracks, 618 pins, 13 macros,
blockages and 64,411 supply wires are equal. Three causes needed a fix before sign-off passed:

* The global placer put the gates where their enable logic is, up to 753 um from their flops (median 281 um), and the
  tree builder moved them again to suit its upper levels. The clock tree stage now moves each gate to its flops'
  centroid, legalizes it and holds it while the tree is built. All 85 end within 8.8 um of that place (mean 2.7 um).
  The output record's flops stand round the neighbor SRAM, so its gate stands at the nearest point outside the
  macro's halo.
* The tree reached the banks 0.10 to 0.18 ns before their read registers, which stand behind gates now, where the
  clock check allows 0.15 ns. A buffer ahead of each SRAM clock pin brings every offset within 0.08 ns.
* A hold register's path into a bank met hold in the flow by 19 ps and missed it at sign-off by 9.5 ps, on a net that
  the routed repair had buffered. The detailed route stage now extracts the routed wires again, repairs hold on them
  and routes the changed nets again.

Sign-off then passed every check but its record, with 39.93 mW, setup +0.879 ns and hold +0.057 ns. The layout had
2,872 hold buffers against the base's 967.

Run 64: hold buffers
--------------------

The hold buffers were traced on the clock tree stage's database before its hold repair. Their ends:

.. list-table::
   :header-rows: 1

   * - Hold buffers feeding
     - Run 63
     - Base
   * - scan data of a flop
     - 1,780
     - 628
   * - data of a flop
     - 688
     - 20
   * - SRAM data and address
     - 177
     - 123
   * - logic to SRAM pins or ports
     - 204
     - 153

Of the flop-to-flop paths under 1 ns of hold slack, 8,635 ran between two gates' subtrees, against 1,503 in the base,
since the scan chains are stitched by place and 96% of the flops are gated now. The subtrees are balanced (nominal skew
0), but each path has 0.2 to 0.33 ns of clock that its two flops don't share, and the 5% derate on it takes about
0.04 ns. That put 2,295 such ends under the flow's hold margin of 0.15 ns, though only 88 of them missed. The margin
is there for the banks' inputs, which need about 1 ns of hold.

The flops are now repaired to 0.10 ns, and the SRAM clock pins get 0.05 ns of hold uncertainty over the constraints'
once the tree is built, so the banks keep 0.15 ns. The routed repair keeps 0.08 ns at the banks. That gave 904 hold
buffers (425 after the tree). Ordering the chains by subtree would have saved about 1,700 scan hold buffers in a trial
copy, but it needs the revision's own chain stitching, and the new placement cost more buffers at the banks; it was
not taken. The hold buffers draw 0.23 mW at 588 cycles, the base's 0.14 mW.

Sign-off's electrical check then failed on one repair buffer, ``rebuffer8228/X`` at 316.1 fF against 300 fF at the
slow corner. The base's routed repair had read that net before its second route. The revision's routed hold repair
now repairs the limits on the same extraction too.

Run 65: sign-off
----------------

``signoff run signoff/sultana_mdu_lp.toml --record`` on the layout of commit a1936c2, and ``make lp-own-checks``.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 15 s
   PASS  mutants      2 of 2 items passed, 376 s
           note: survivor 20 (all): rtl/lp/mdu_command.sv:121: u_command.g_slot[1].slot_q is never reset
           note: survivor 28 (all): rtl/lp/mdu_quadtree.sv:90: u_quadtree.depth2_nodes[83] stuck at 0
   PASS  slack        42 of 42 items passed, 79 s
   PASS  power        3 of 3 items passed, 191 s
   PASS  ir           2 of 2 items passed, 279 s
   figures: ... synth_cells=22616 ... power_mw=39.913 period_ns=8.333 setup_slack_ns=1.01 hold_slack_ns=0.077282
   SIGNOFF PASS sultana_mdu_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 59)
     - Low-power revision
   * - synthesized cells
     - 29,974
     - 22,616
   * - placed cells without fill
     - 41,198
     - 33,496
   * - clock gates
     - 16
     - 85
   * - clock tree buffers
     - 1,617
     - 1,407, 13 of them at the SRAM clock pins
   * - hold buffers
     - 967
     - 904
   * - cell area
     - 765,626 um2
     - 713,631 um2
   * - signal wire
     - 3.156 m
     - 3.066 m
   * - setup, slow corner
     - +1.153 ns
     - +1.010 ns, ``bgo_data[60]`` from ``sending_state_q``
   * - hold, fast corner
     - +0.032 ns
     - +0.077 ns, ``prv_data[25]`` into its input register
   * - power at 588 cycles per CTU
     - 65.602 mW
     - 39.913 mW (goal at most 49.0 mW)
   * - static drop at that power
     - not measured
     - 0.70 mV, 0.059%
   * - mutants caught
     - 28 of 30
     - 26 of 30, 20 of 20 in control logic

The enables read from ports keep their slack at the slow corner: ``cmd_valid`` into the context slots' gates +1.48 ns,
``dec_ready`` into the skid and output record gates +1.90 and +2.05 ns, ``prv_valid`` into its input register's gate
+2.52 ns. In ``shift`` ``scan_en`` is timed into 7,367 pins (7,282 flops and 85 gates), worst setup +18.96 ns at a
gate and worst hold +0.128 ns at a flop, +0.494 ns at a gate.

Of the four surviving mutants two are the base's (the neighbor store's above-left flag and a bank's clock pin). Mutant
20 leaves a context slot unreset, which no input can show, since a slot is read only after a header writes it.
Mutant 28 holds node 4's no-foreground flag at 0, which the locked bench's scenes never reach. ``make quadtree-walk``, a
unit bench of the engine against a walk written from the specification, fails on it
(``tests/faults/quadtree_no_foreground_stuck.patch``). ``make lp-gate-check`` binds a checker into the design under six
runs of the locked bench and fails a gate that pulses while its unit is idle, which no bench run sees
(``tests/faults/lp_gate_left_open.patch``). Every own check of the revision passed.

Clock at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clock`` and ``make lp-port-clock``, with the flow's extraction at the slow corner (insertion least, mean and
most, and skew):

.. list-table::
   :header-rows: 1

   * - Port group
     - Base
     - Low-power revision
   * - ``cur``
     - 1.256 / 1.328 / 1.360 ns, 0.104 ns
     - 1.730 / 1.770 / 1.792 ns, 0.062 ns
   * - ``prv``
     - 1.222 / 1.279 / 1.312 ns, 0.091 ns
     - 1.693 / 1.739 / 1.778 ns, 0.085 ns
   * - ``bgi``
     - 1.271 / 1.342 / 1.353 ns, 0.082 ns
     - 1.706 / 1.720 / 1.780 ns, 0.074 ns
   * - ``bgo``
     - 1.219 / 1.310 / 1.362 ns, 0.143 ns
     - 1.657 / 1.705 / 1.786 ns, 0.129 ns
   * - ``cmd``
     - 1.240 / 1.280 / 1.300 ns, 0.060 ns
     - 1.654 / 1.702 / 1.743 ns, 0.088 ns
   * - ``dec``
     - 1.255 / 1.274 / 1.291 ns, 0.036 ns
     - 1.681 / 1.710 / 1.733 ns, 0.052 ns
   * - all registers, mean
     - 1.297 ns
     - 1.722 ns

The gates put a level into every gated branch, so the insertion delay at the ports rises by 0.40 to 0.46 ns, and the
skew within each group stays under 0.13 ns. The port budgets count from the mean clock arrival, so the chip sees the
rise only as a later clock at the pins, which the views carry. The report finds a port's registers by their fanout
from the port, which stops at a gate, so it counts 151 ``cmd`` and 43 ``dec`` registers against the base's 406 and 83.

Run 66: power at both rates
---------------------------

``make lp-power-paced``, ``make power-full-rate`` and ``make power-compare``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Base, 588 cycles
     - Revision, 588 cycles
     - Base, 258 cycles
     - Revision, 258 cycles
   * - SRAMs
     - 18.25 mW
     - 18.25 mW
     - 69.28 mW
     - 69.29 mW
   * - clock buffers
     - 11.53 mW
     - 4.55 mW
     - 12.03 mW
     - 6.93 mW
   * - clock gates
     - 0.05 mW
     - 0.20 mW
     - 0.06 mW
     - 0.26 mW
   * - flops
     - 30.63 mW
     - 11.45 mW
     - 38.32 mW
     - 22.63 mW
   * - hold buffers
     - 0.14 mW
     - 0.23 mW
     - 0.31 mW
     - 0.51 mW
   * - other logic
     - 5.01 mW
     - 5.23 mW
     - 11.04 mW
     - 11.53 mW
   * - total
     - 65.60 mW
     - 39.91 mW
     - 131.03 mW
     - 111.14 mW

By unit at 588 cycles, the quadtree engine fell from 7.18 to 0.12 mW, the classifier from 7.97 to 0.51 mW and the
command decoder from 2.07 to 0.49 mW. The static drop at 111.14 mW is 1.31 mV on VDD (0.11%) and 1.15 mV on VSS
(0.10%), with the block's supply pins ideal.

What each change saved, from the flops of each group in sign-off's per-instance power:

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - 588 cycles, before and after
     - 258 cycles, before and after
   * - quadtree node copy
     - 1,468
     - 6.730 to 0.021 mW
     - 6.714 to 0.045 mW
   * - classifier block storage
     - 1,216
     - 5.664 to 0.252 mW
     - 5.638 to 0.542 mW
   * - classifier CU sums
     - 495
     - 2.134 to 0.130 mW
     - 2.133 to 0.280 mW
   * - context slots
     - 315
     - 1.601 to 0.008 mW
     - 1.605 to 0.016 mW
   * - record registers
     - 80
     - 0.390 to 0.018 mW
     - 0.394 to 0.039 mW
   * - classifier pair sums
     - 29
     - 0.133 to 0.023 mW
     - 0.136 to 0.049 mW
   * - lane registers
     - 416
     - 2.358 to 1.407 mW
     - 3.066 to 2.995 mW
   * - input registers on ``valid`` and ``ready``
     - 384
     - 2.649 to 1.887 mW
     - 3.976 to 3.974 mW
   * - read registers
     - 384
     - 2.766 to 2.048 mW
     - 4.225 to 4.332 mW
   * - background and block state
     - 136
     - 0.795 to 0.508 mW
     - 1.084 to 1.060 mW
   * - beat sums, lane beat and slot
     - 95
     - 0.528 to 0.308 mW
     - 0.675 to 0.658 mW
   * - clock buffers
     -
     - 11.534 to 4.547 mW
     - 12.027 to 6.930 mW

Two things were tried and did not save. Removing the enable multiplexers of the held groups was expected to save
about 1 mW of logic, but the logic other than hold buffers rose from 5.01 to 5.23 mW, with the gates' enable logic and
port buffers. At the full rate the beat-gated groups load in 96% of the cycles and save nothing; the read registers
draw 0.11 mW more there, behind their gates. The pending set, gated in run 62, would have saved 0.43 mW; it stays on
the free clock for its reset (review case 68).

Run 67: views
-------------

``make views-lp`` and ``make views-check-lp`` wrote the revision's GDS, abstract, netlist, SPEF, Liberty of both modes
at three corners and SDC, and timed every port of the views against the block:

.. code-block:: text

   PORTS sultana_mdu_lp shift slow input hold: 432 ports, worst +38.4 ps at bgo_ready (block 0.765 ns, view 0.803 ns),
   2 over 20 ps bgo_ready prv_data[1]
   PORTS sultana_mdu_lp shift fast output hold: 182 ports, worst +3.4 ps at bgo_data[112] (block 0.368 ns, view
   0.371 ns), 0 over 20 ps
   VIEWS CHECK PASS sultana_mdu_lp

Runs 68 and 69: whole sign-off from a clean clone
-------------------------------------------------

``make signoff`` in a clean clone of commit 831eeb4 (run 68, 59 minutes) and ``make release`` in a second clean
clone of the same commit at the same time (run 69, 44 minutes). Both rebuilt all five configurations from the RTL to
the GDS at 8 threads.

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sultana_mdu_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN sultana_mdu_compact_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run gave SIGNOFF PASS under the release bars on the base, the ECO revision, the compact and the low-power
revision, 31 checks each, and made no command run for the compact ECO revision, which has its pending row. Every own
check of both runs passed, and the recorded figures were rewritten unchanged. ``make layout-digest`` in the clone gave
the twelve digests of release 1.3 for the four earlier configurations, and ``make lp-layout-digest`` the same three
as the layout of run 65:

.. code-block:: text

   b17bf4dc0d40364bb6d3ffa00030078dcdd0c0586498f5784bf75f3a8fd08c9e  build/lp/flow/6_1_final.def
   d643ce07224bdb0265cf236b03b97ac6236da9d6a98999147a746f9f66a2ab1b  build/lp/flow/6_1_final.v
   a0dc2646dd75ea2366e4fa4657777c6eeb53a899cd231ada7c0f16f1a645e67b  build/lp/flow/6_1_final.gds

Not checked
-----------

* The gate checker runs on the RTL at zero delay, so it sees logical glitches only, and it never raises ``scan_en``.
  The scan shift simulation on the routed netlist covers the gates in shift.
* The savings of each change come from one layout with all changes in; no layout was built with one change alone.
* The SRAM power is sign-off's estimate, as in every revision. The power is that of the testbench's workload alone.
* The port clock report counts fewer ``cmd`` and ``dec`` registers than the base's (see above).
