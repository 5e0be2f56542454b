Memory derivative
=================

``sultana_mdu_m512`` holds the three pictures in six 512x64 SRAMs and runs eight difference-array lanes, in an
outline derived from its own netlist. The plan's section Memory derivative gives the organization, the budgets and
the floorplan. These runs judged its floorplans at placement and global route and took the chosen one to sign-off.

.. image:: sultana_mdu_m512_routed.png
   :width: 600
   :alt: routed layout of sultana_mdu_m512

Run 85 to 90: floorplans
------------------------

The first synthesis of the RTL at commit 44febba gave 26,422 cells and seven macros, 517,255 um2 of cells, and the
floorplan script a core of 2547.84 x 1273.86 um (337 rows) at 45.1%, in a die of 2568.00 x 1296.54 um (3,329,515 um2, aspect 2.000). Every
floorplan below has that outline. Each was judged at placement by the project's endpoint table, at the slow corner with
scan flops, clock gates, 5% OCV and the uncertainty in, and then at global route with its congestion map. The
settings of runs 85 to 87, 89 and 90 were trials and were not committed. Run 88 is the floorplan of commit 4368d67.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Setup at placement
     - Setup and hold at global route
     - Gcell edges over the adjusted capacity
     - Tightest edge
     - Wire
   * - 85
     - the plan's first floorplan: ``cur`` and ``prv`` channels in the west field, ``bgi`` in the east, channels 69.48 um,
       north pins spread at 4.80 um, the base's global placement
     - +0.475 ns
     - +0.50, +0.06 ns
     - 1,407
     - 130%, at the west die edge
     - 3.33 m
   * - 86
     - 85 with each channel fenced for its own registers, clock gates and half select
     - 
     - +0.20, +0.12 ns
     - 0.7% of the die over 100%
     - 131%, at the east die edge
     - 3.40 m
   * - 87
     - 86 with the north pins closed up at 1.44 um over the center column and no cell in the strip over the fields
     - 
     - +1.03, +0.15 ns
     - 751, all with free tracks
     - 102%, at the ``cur`` channel's mouth
     - 3.23 m
   * - 88
     - 87 with each channel's registers stitched into the scan chains in their order along it
     - +0.069 ns
     - +0.99, +0.11 ns
     - 121, all with free tracks
     - 92%
     - 3.11 m
   * - 89
     - 88 with ``cur`` alone in the west field and ``prv`` under ``bgi`` in the east
     - -0.317 ns, two ends
     - +0.91, +0.15 ns
     - 416, all with free tracks
     - 99%, at the ``prv`` mouth
     - 3.21 m
   * - 90
     - 88 with the base's pin rule, 520 pins spread at 4.80 um
     - 
     - +0.98, +0.13 ns
     - 377
     - 100%, at the ``cur`` mouth
     - 3.27 m

Run 85 placed lane cells and ``prv`` input registers inside the channels, so each mouth carried more than the picture's
traffic, and the ``cur`` data bound for the lanes near the ``prv`` channel ran down the west die edge. Fencing the
channels (run 86) cleared them but left 99 ``bgo`` output buffers over or below the east field, where the base's pin
spread puts the ``bgo`` pins. Closing the pins up over the center column and keeping cells out of the strip over the
fields (run 87) brought every port cell over the center. The last hot spots were scan hops: the base's stitching
by slabs ran 30.8 mm of scan wire through the ``cur`` channel, and 12.9 mm from its read registers to the half select.
Stitching each channel's registers along it (run 88) cut these to 3.7 and 3.0 mm. Run 88 is kept.

Moving the ``prv`` pair to the east field (run 89) left ``cur`` alone on the west side of the array while both east
mouths fed its east side. The array missed setup at placement by 0.317 ns, on 0.62 ns of wire from the ``cur``
select register to lane 3. Spreading the pins again (run 90) stranded 67 port cells (44 of ``bgo``, 18 of ``cur``, 5 of
``prv``) below or over a field. Both are worse than run 88 on every figure.

The congestion maps show gcell edges over the adjusted capacity, yellow at 100% and red at 160%. In run 88 only the
three channel mouths show, each below 100% of the real tracks:

.. list-table::
   :header-rows: 1

   * - Run 85
     - Run 88
     - Run 89
   * - .. image:: m512_run85_congestion.png
          :width: 280
     - .. image:: m512_run88_congestion.png
          :width: 280
     - .. image:: m512_run89_congestion.png
          :width: 280

The maps of runs 86, 87 and 90 are ``m512_run86_congestion.png``, ``m512_run87_congestion.png`` and
``m512_run90_congestion.png`` beside this record.

Run 91: the final layout
------------------------

Floorplan 88 went through the tree, global and detailed routing at commit 4368d67 without a routed repair stage.
A rebuild from the synthesized netlist and a fresh synthesis gave the same netlist, DEF and GDS digests
(``make m512-layout-digest``: DEF 4ece9067412f, netlist f30ccb386a58, GDS 9e6b70890758).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow or markers
     - Note
   * - placed, endpoint table, ideal clocks
     - +0.069 ns
     - -0.174 ns
     - 
     - array, before the tree
   * - clock tree
     - +0.42 ns
     - +0.15 ns
     - 
     - flow's estimate
   * - global route
     - +0.99 ns
     - +0.11 ns
     - none over the real tracks
     - flow's estimate
   * - final, flow's extraction
     - +0.76 ns
     - +0.043 ns
     - 0 router markers, 0 antennas
     - hold at ``prv`` ``A_DIN``
   * - sign-off
     - +0.438 ns
     - +0.047 ns
     - 0 DRC
     - ``bgi`` select register to lane 3; ``prv`` ``A_DIN[17]`` from its input register at the fast corner

Sign-off of this layout (``build/m512/signoff_full``, 7.5 minutes) passed 29 checks and failed only the record check,
since ``runs/signoff.csv`` had no row for the derivative yet::

    PASS  slack        42 of 42 items passed, 90 s
    PASS  ir           2 of 2 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 366 s
    PASS  lvs          11 of 11 items passed, 411 s
    PASS  drc          3 of 3 items passed, 448 s
    figures: bench_ctu_cycles=513 bench_lanes=8 bench_latency_cycles=97 synth_cells=26422 die_area_um2=3.3295e+06
    ... power_mw=90.23 ... setup_slack_ns=0.43783 hold_slack_ns=0.046631 ... ctu_cycles_over_plan=1 core_aspect=2.0001

It reads 8 chains, a static drop of 0.095% on VSS and 0.088% on VDD, a mean clock latency of 1.398 ns, and 96.7% of
the mutants killed. Its power is 90.23 mW with CTUs back to back (one every 513 cycles), 69% of the base's 131.0 mW
at 258 cycles. At the application's 588 cycles per CTU it is 79.54 mW, against the base's 65.6 mW, with the SRAMs
at 34.9 mW by sign-off's estimate and 47.9 mW from the simulated pin states (``make sram-power``), against the base's
18.2 and 39.3 mW. The 512x64 costs more per access than the 256x64, so the derivative draws more at the application's
rate, as the plan expects.

The hand-off views (``make views-m512 views-check-m512``) give port timing within 14.1 ps of the block's own at every
corner and mode.

Three mutants survive: 8 (a read register of ``cur`` left unreset), 104 (``bank_valid_q`` left unreset) and 108 (a
write condition of the base's command decoder inverted). The read register is always loaded before its data are used,
so mutant 8 can't be seen at the ports. ``bank_valid_q`` reloads from a reset register at every edge, so mutant 104
shows only if a reset with the clock stopped catches a read in flight and the block then leaves reset in test mode,
which the locked cases do not show. The bench is locked in this job apart from its throughput bound, so no test was
added.

Run 92: own checks and the recorded sign-off
--------------------------------------------

The picture buffer's assertion that no write meets a read was first written as a plain condition, which failed at the
two edges before reset in the four-state reset check. As an implication it holds while its inputs are unknown
(commit b04d08a). The netlist and the layout came out the same (DEF 4ece9067, netlist f30ccb38, GDS 9e6b7089).
``make m512-own-checks`` then passed on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, placed and final
     - core 2547.84 x 1273.86 um, 2:1, 45.1% at the floorplan; three channels R0 over MX, 69.48 um, 130 registers
       inside each; north pins 909.98 to 1657.34 um inside the center column; no cell over the fields; 8 chains of
       871 or 872 flops
   * - outline
     - 26,422 cells and seven macros at 45% give 337 rows and 5,308 sites, as laid out; die and aspect within limits
   * - Metal5 grid
     - 42 ``VDD`` and 43 ``VSS`` straps, 1.40 um at 30.24 um; every one of the 1,256 macro supply pin shapes has a via
   * - clock
     - skew 0.199 ns slow, 0.079 ns fast; banks 0.140 to 0.208 ns ahead of their read registers at the slow corner,
       0.073 to 0.096 ns at the fast one, neighbor SRAM 0.120 and 0.051 ns
   * - port clocks
     - farthest port register 0.110 ns from the mean at the slow corner, 30 clock gates
   * - reset, scan, SRAM read
     - pass on the RTL and the synthesized netlist; 256 bits through each chain of the final netlist; 7 macros read,
       none off a rising edge

Each check has a planted fault in the sign-off configuration, and sign-off saw all seven fail. The recorded sign-off
(``signoff run signoff/sultana_mdu_m512.toml --record``) gave::

    PASS  faults       7 of 7 items passed, 14 s
    figures: bench_ctu_cycles=513 bench_lanes=8 bench_latency_cycles=97 synth_cells=26422 die_area_um2=3.3295e+06
    ... power_mw=90.23 ... setup_slack_ns=0.43783 hold_slack_ns=0.046631 ... ctu_cycles_over_plan=1 core_aspect=2.0001
    SIGNOFF PASS sultana_mdu_m512: 30 passed; not applicable: frozen, rebuilt, levels, record

Mutants: 29 of 30 caught, control 18 of 20. Sign-off's RTL comparison rests 28 of 22,895 compare points, in the
array's half-beat sums, on 20,000 random cycles rather than a proof; ``make m512-equivalence`` proves the placed
netlist equal to the RTL.

Runs 93 and 94: the whole sign-off from clean clones
----------------------------------------------------

``make signoff`` in a clean clone of commit b2ee267 rebuilt all seven configurations from the RTL to the GDS in 69
minutes. It gave SIGNOFF PASS on the base, the ECO revision, the compact, the low-power revision, the speed grade and
the memory derivative, and SIGNOFF OPEN on the compact ECO revision with its one pending row; every own check passed.
The final DEF, netlist and GDS of the six earlier configurations equal release 1.5's (``make layout-digest``, ``make
lp-layout-digest``, ``make fast-layout-digest``), and the memory derivative's equal run 92's. ``make release`` in a
second clean clone of the same commit passed the release bars on the six that pass, 31 checks each, in 56 minutes.
The testbench differs from release 1.5's in one line, its throughput bound, now ``4096.0 / LANES + 2.0``, which is
258 at the earlier configurations' 16 lanes (``git diff a9c98de -- tb/sultana_mdu_tb.sv``).
