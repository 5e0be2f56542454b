Integration trial
=================

The top ``sultana_mdu_trial`` holds the released base as ``u_mdu`` between two-entry register stages of its
neighbors, as the plan's section Integration trial lays out. This record holds its runs: the bench (95), the flow to
global placement (96), the layout to the GDS with the project's checks (97), its sign-off (98), the probe with the
memory derivative's abstract (99), the clean-clone runs of make signoff and make release (100, 101), the fetch
readies brought within their budgets (103) with their sign-off (104), and the clean-clone sign-off run of that
work (105).

Run 95: the top's bench
-----------------------

The bench is generated from the locked bench by ``scripts/trial_bench.py`` at commit f42ad77. A first generation
with only the bench's name, the design's type and the scan widths changed failed one run, ``test=bgi_ahead``::

    ERROR cur beat 2 of CTU 14 taken while prv has not finished CTU 12

Each fetch stage holds up to two beats in front of the block's input register, so the top takes two more beats of a
stream that runs a whole CTU ahead than the block does. The fourth substitution raises the bench's bound on beats
taken ahead from 2 to 4. No other check of the locked bench differs at the top: ``cmd_ready`` rises at the third edge
after reset and the first word moves at the fourth, as at the block, because each stage's ready is a register that
leaves reset one edge after the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst latency (cycles)
     - CTUs
   * - ``test=workload``
     - 97
     - 20
   * - ``test=late_headers``
     - 97
     - 20
   * - ``test=bgo_stalls``
     - 97
     - 20
   * - ``test=bgi_ahead``
     - 97
     - 20
   * - ``test=bottom_row``
     - 97
     - 56

All ten runs pass in the simulator and in sign-off's bench check (Verilator), with 258 cycles per CTU and 97 cycles
of latency at the top's ports, against 258 and 95 for the block alone. The runs with stalls or paced sources do not
judge latency, as in the block's bench.

Sign-off's mutant check on the top drew 30 mutants from all of the top's RTL: 27 caught (90%), and 18 of 20 control
mutants. The base's own draw was also replayed at the top: 46 of the 48 mutants that the block's bench catches are
caught there too. The two that are not:

- the block's reset synchronizer releasing one edge early, which no top port can show, because each port is a stage
  register behind the stage's own synchronizer;
- the ``prv`` context slot's last-beat compare with a bit stuck at 0, which can deadlock the last CTU depending on
  timing. It is caught on 6 of 40 seeds of the ``registers`` and ``scenes`` runs at either level, on different seeds.

A stage that drops a beat when stalled (``tests/faults/trial_stage_drops_stalled_beat.patch``) fails all ten runs.

Run 96: the top to global placement
-----------------------------------

The flow of commit e7e549b, run to global placement in a clean clone by the test command. Synthesis of the top's own
RTL, with the block as a cell of its Liberty view, gives 4,638 cells, 1,190 of them registers, within the limit of
6,000 and above the estimate of about 3,000, since every stage register is reset and each data bit has its muxes.

::

    FLOORPLAN die 2907.36 x 2646.00 um, block at (60.00, 1118.88), north strip 120.96 um, gap and south strip 1118.88 um
    FLOORPLAN 520 north ports over the block's pins
    STRIP fetch: 4044 cells
    STRIP search: 590 cells
    SCAN chain 8 (fetch strip): 1038 flops
    SCAN chain 9 (search strip): 152 flops
    worst slack max -6.87

The die is 7.69 mm2. The fences hold all but three cells in their strips. The chains are still stitched by strip, so
chain 8 has 1,038 flops, longer than the block's 911; the split by stream that review case 114 asks for is not in
this flow yet. Setup misses by 6.87 ns after global placement, with the neighbors' registers on an ideal clock and the
block timed by its Liberty view. The clock target is applied at the clock tree stage, which was not run at this
commit, and the failing paths were not read, so the cause is not yet traced.

How the flow came to run 97
---------------------------

The flow between runs 96 and 97 was developed on one floorplan, the plan's, judged at placement and at global route
after each change. These development runs were made on a working tree that was not committed, so their figures name
no commit; each change below is in the flow of run 97.

- Fences by instance name caught only the registers, since synthesis names gates by number: the reset
  synchronizer's mux landed in the gap and setup read -8.40 ns at placement. Gates now join the strip of the
  registers that they are wired to, round by round.
- The port buffers, which joined no strip, were pushed into the 60 um side margins, and 568 nets crossed the north
  strip's edge through them (global route stopped on GRT-1285). They now join the strips after ``buffer_ports``:
  6 nets cross, and the cells in the gap and margins fell from 453 to 202.
- Repair then strung the reset net up and down the east margin five times, 70 buffers and 9.3 ns. The reset, test
  and scan enable nets now reach the fetch strip through buffers fixed at its ends.
- A stem buffer chosen at the clock tree stage on placement estimates put the neighbors 0.17 ns (slow) and 0.10 ns
  (fast) early against the target once routed. The stems are now chosen at global route.
- A sign-off run with the top's layout found ``rst_n`` reaching the block's reset pin, which is no flip-flop; the
  configuration names that crossing with its reason.

Run 97: the layout to the GDS, and the project's checks
-------------------------------------------------------

The flow of commit 83ccec8 (final DEF b654a425), from synthesis to the merged GDS in about 30 s of layout at 8
threads, then the project's checks on it. The flow of commit 641cbec gave the same DEF; 83ccec8 only sets the feed
buffers' orientation, which the base's feed row already had.

::

    FLOORPLAN die 2907.36 x 2646.00 um, block at (60.00, 1118.88), north strip 120.96 um, gap and south strip 1118.88 um
    SCAN chain 8: 520 flops (cur_prv 520)
    SCAN chain 9: 670 flops (search 152, bgi_bgo 518)
    CLOCK tree slow: target 1.999 ns, registers' mean -0.080, each -0.106 to -0.053, margin to the windows +0.020
    CLOCK tree fast: target 0.945 ns, registers' mean -0.010, each -0.020 to +0.004, margin to the windows +0.040
    CLOCK stem: add fetch sg13g2_buf_8, margin to the windows +0.053
    CLOCK stem: add search sg13g2_buf_16, margin to the windows +0.057
    CLOCK global_route slow: target 2.009 ns, registers' mean +0.012, each -0.015 to +0.039, margin to the windows +0.088
    CLOCK global_route fast: target 0.955 ns, registers' mean +0.023, each +0.012 to +0.036, margin to the windows +0.057
    GDS MERGE: build/trial/flow/6_1_final.gds, top sultana_mdu_trial, 282 cells, 272 of the block's cells equal to
    the top's of the same name, 0 different, supply labels ['VDD', 'VSS']

.. image:: sultana_mdu_trial_routed.png
   :width: 600
   :alt: routed layout of sultana_mdu_trial

The floorplan was judged at placement and at global route by its pictures, congestion maps and boundary slacks. The
congestion maps come from a global route of the picture script's own session with the flow's layers and
adjustments. The north strip is the only busy area; nothing overflows.

.. image:: trial_run97_placed_congestion.png
   :width: 450
   :alt: congestion of the placed top

.. image:: trial_run97_global_route_congestion.png
   :width: 450
   :alt: congestion of the top at global route

.. list-table::
   :header-rows: 1

   * - Item
     - Run 97
   * - cells
     - 4,638 synthesized (1,190 registers); 6,261 at the final stage without 242,132 fillers: 460 delay cells, 1,268
       buffers, 16 antenna diodes
   * - global route
     - no overflow
   * - detailed route
     - 0 violations, 0 antenna violations
   * - flow timing at the final stage
     - setup +1.39 ns, hold +0.15 ns, TNS 0

Setup after placement reads -8.52 ns, on the reset into the fetch synchronizer through a chain of about 50 slew and
length buffers that placement's design repair lays round the block, timed on an ideal clock (review case 121). Repair
after the tree rebuilds it: the same path keeps 3.644 ns at the final stage.

**Clock stems.** With the platform's estimates at global route the stems came within 0.04 ns of the routed layout by
sign-off's extraction (+0.012 against +0.030 at the slow corner, +0.023 against -0.010 at the fast one). A run that
scaled the estimates' capacitance 1.12 and 0.88 by corner, as sign-off reads its extraction, chose a buffer ahead of
the block's pin and one ahead of motion search's subtree instead, and the routed layout then missed both windows:
the neighbors' mean came 0.121 ns early at the slow corner and 0.073 ns early at the fast one (review case 117).

**Flat timing** (``make trial-flat-timing``): the top's final netlist with the top's extraction as sign-off
extracts it, by the block's Liberty view and flat with the block's hand-off netlist and parasitics under ``u_mdu``,
each corner of each mode in a session of its own. Slack by the view / flat / difference, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - whole design
     - +1.364 / +1.153 / -0.211
     - +0.135 / +0.032 / -0.103
     - +15.603 / +15.599 / -0.004
     - +0.135 / +0.032 / -0.103
   * - ``cur`` in
     - +4.389 / +4.394 / +0.005
     - +0.282 / +0.285 / +0.003
     - +29.389 / +29.394 / +0.005
     - +0.282 / +0.285 / +0.003
   * - ``prv`` in
     - +4.255 / +4.253 / -0.003
     - +0.292 / +0.295 / +0.003
     - 
     - 
   * - ``bgi`` in
     - +4.216 / +4.221 / +0.004
     - +0.347 / +0.350 / +0.003
     - 
     - 
   * - ``bgo_ready`` in
     - +4.202 / +4.260 / +0.058
     - +0.572 / +0.534 / -0.038
     - +29.202 / +29.260 / +0.058
     - +0.572 / +0.534 / -0.038
   * - readies out
     - +1.677 / +1.679 / +0.002
     - +0.508 / +0.506 / -0.002
     - 
     - 
   * - ``bgo`` out
     - +2.636 / +2.642 / +0.006
     - +0.436 / +0.433 / -0.003
     - 
     - 
   * - ``cmd`` in
     - +4.147 / +4.145 / -0.003
     - +0.492 / +0.494 / +0.002
     - 
     - 
   * - ``cmd_ready`` out
     - +3.321 / +3.324 / +0.003
     - +0.778 / +0.776 / -0.002
     - 
     - 
   * - ``dec`` out
     - +3.745 / +3.749 / +0.005
     - +0.449 / +0.447 / -0.002
     - 
     - 
   * - ``dec_ready`` in
     - +4.332 / +4.329 / -0.004
     - +0.543 / +0.547 / +0.003
     - 
     - 
   * - ``rst_n`` port in
     - +3.527 / +3.523 / -0.004
     - +0.444 / +0.447 / +0.003
     - 
     - 
   * - scan ports in / out
     - +3.171 / +3.168 / -0.003, +3.371 / +3.375 / +0.005
     - +0.290 / +0.293 / +0.003, +0.517 / +0.515 / -0.002
     - +20.671 / +20.668 / -0.003, +20.871 / +20.875 / +0.005
     - +0.290 / +0.293 / +0.003, +0.517 / +0.515 / -0.002

The shift columns give the classes where shift differs from func; every other class differs from its func figure
only by the period, and the whole table is in ``build/trial_checks/flat_timing.txt``. Every boundary class agrees
within 0.006 ns but ``bgo_ready``, whose 0.213 pF of wire inside the block the view lumps at the pin; the bar is
0.08 ns, and the largest difference at a pin is 0.058 ns. The whole design's setup and hold differ because the
flat run also times the block's own paths: flat setup +1.153 ns and hold +0.032 ns are the block's own worst paths,
met. Sign-off, timing the top by the view, found the same worst slacks (run 98). ``make trial-flat-timing`` fails, as its planted fault shows, with the
decision record's clock-to-output arcs of the slow view 0.2 ns slower.

**Neighbors' clock** (``make trial-check-clock``, flat, with the top's and the block's extraction as sign-off
extracts them): the block's pin is reached at 0.694 ns (slow) and 0.351 ns (fast), and the target ``T`` is that
plus the mean latency to the port registers of the six streams (2,218, each counted once for every stream that it
serves), 1.329 and 0.594 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - T
     - Neighbors' mean against T
     - Each register
     - Window, mean / each
   * - slow
     - 2.023 ns
     - +0.030 ns
     - -0.004 to +0.079 ns
     - -0.10 to +0.10 / -0.15 to +0.15
   * - fast
     - 0.945 ns
     - -0.010 ns
     - -0.028 to +0.016 ns
     - -0.05 to +0.08 / -0.10 to +0.10

By stream, against the mean latency of that stream's own port registers, the neighbors lie from -0.027 ns (``cur``)
to +0.104 ns (``dec``) at the slow corner and from -0.045 to +0.013 ns at the fast one; the block's own latency to its
streams' port registers spreads from 1.283 ns (``prv``) to 1.369 ns (``bgi``) at the slow corner. The check was first
written to judge each stream against its own port registers, and failed so at the slow corner on ``dec``; it now
judges the plan's target and reports the streams (review case 116).

**Drop from TopMetal2** (``make trial-block-drop``): the block's final database fed only at the 576 VDD and 555 VSS
TopVia2 points that the top's DEF places on its straps, at the sustained workload's 131.0 mW: worst 1.14 mV (0.095%)
on VDD and 1.37 mV (0.115%) on VSS, against 0.09% and 0.11% with ideal supplies at the block's straps.

**Pin access** (``make trial-pin-access``): 616 of 616 block pins and 620 of 620 top ports reached by routing, 0
markers of the detailed router, none within 10 um of the block.

**Antennas across the block's edge** (``make trial-antenna``): the kit's antenna deck, rewritten at run time so that
a driver joined only by a higher metal no longer protects a gate and a diode counts only where it stands on the net,
read the merged GDS in 17 minutes: 31 rules, 0 markers. On a copy with the 16 antenna diodes taken out
(``tests/faults/trial_antenna_diodes_removed.py``) it fails.

**Budgets as used** (``make trial-budgets``, func at the slow corner, by the view): each class's part of its port
budget on the neighbors' side, counted from the block's mean arrival at all its registers, 0.691 + 1.334 = 2.025 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Budget
     - Used
     - Worst pin
   * - ``cur``, ``prv``, ``bgi`` in
     - 3.3 ns
     - 1.031 to 1.183 ns
     - ``prv_data[39]``
   * - ``bgo_ready`` in
     - 3.3 ns
     - 1.246 ns
     - ``bgo_ready``
   * - readies out
     - 3.3 ns
     - 5.161 ns
     - ``prv_ready``
   * - ``bgo`` out
     - 3.3 ns
     - 3.104 ns
     - ``bgo_valid``
   * - ``cmd`` in
     - 4.2 ns
     - 1.935 ns
     - ``cmd_data[27]``
   * - ``cmd_ready`` out
     - 4.2 ns
     - 3.957 ns
     - ``cmd_ready``
   * - ``dec`` out
     - 4.5 ns
     - 3.359 ns
     - ``dec_valid``
   * - ``dec_ready`` in
     - 4.5 ns
     - 1.328 ns
     - ``dec_ready``

The inputs use a third of their budgets or less, 1,000 um of repeated wire included. The outputs use most of theirs,
and the fetch stages' readies 156%: each ready steers the skid muxes of a stage's 258 flops, and repair laid it out
as a chain of 15 buffers of fanout 8, 4.3 ns long, because the block's ready leaves 2.5 ns after its clock pin, well
inside its own part, and the path still met timing with 1.68 ns to spare. A fetch engine that holds the block to its
budget must drive its readies' fanout as a tree within 3.3 ns (review case 122). The stages here are models of the
neighbors, and this was not changed.

Run 98: the top's sign-off
--------------------------

``make trial-record`` on run 97's layout at commit 83ccec8, with the base's passing run for the levels check: every
check passed but ``faults``, whose flat timing fault could not run on its clean copy, since the copy lacked the
block's shift Liberty (over 1 MB and not named in the fault's needs). With the needs named (commit ff7eba3), ``signoff
run --only faults`` passed 5 of 5 on the same layout. The figures were recorded.

::

    PASS  slack        48 of 48 items passed
            note: timed by the project's Liberty views as given, not flat: sultana_mdu
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal2; VSS over its 87 pin shapes on TopMetal2
    PASS  lvs          10 of 10 items passed, 501 s
            note: black boxes, not checked inside: sultana_mdu (passed in build/signoff/sultana_mdu/report.json)
    PASS  drc          3 of 3 items passed, 3194 s
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed, 300 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 98
   * - setup, by the view
     - +1.363 ns (func, slow); shift +16.950 ns
   * - hold, by the view
     - +0.135 ns (fast, both modes)
   * - clock latency and skew at the top's registers
     - 2.054 ns (slow), skew 0.082 ns, port skew 0.048 ns, slew 53 ps
   * - cells
     - 4,637 synthesized (4,219 logic, 1,190 registers), 6,261 placed, 32,459 over both levels
   * - area
     - die 7,692,875 um2, cells 123,325 um2, 53.4% with the block
   * - wire
     - 388,755 um on Metal2 to Metal5, 45,083 vias
   * - power
     - 142.7 mW, of it the block's 131.0 mW from its own run
   * - drop
     - 0.094% (1.13 mV), ideal supplies at the 87 TopMetal2 pin shapes of each net
   * - DRC, LVS
     - pass; the kit's extra rules run, since the top has fewer than 10,000 cells
   * - mutants
     - 27 of 30, control 18 of 20

The top's DRC with the extra rules marks two Metal4 patches inside the released block, M4.d at 0.142 um2 against
0.144 um2 (``drc/extra5.lyrdb``, block coordinates (344.515, 1402.025) and (266.34, 1402.025)). The block is a black
box at the top and they are not counted; the block's own sign-off runs the main rules only (review case 120).

Mode ``shift`` is timed by sign-off with the block's func view, since a macro's Liberty path takes no mode variable
(review case 119). An earlier sign-off run on a layout of the development runs, with the shift views named for both
modes by ``-D``, passed every shift item and failed func by 1.837 ns on ``rst_n`` into the block, so such a run
judges shift alone. ``make trial-flat-timing`` times shift with the shift views (run 97).

Run 99: the probe with the memory derivative's abstract
-------------------------------------------------------

``make trial-probe-m512`` at commit d3fcce8: the same top, flow and settings with the memory derivative's abstract,
views and GDS, whose north pins stand 1.44 um apart over the centre column. It is not signed off. The first attempt
stopped at global placement: the fetch strip's feed buffers had been placed without their row's orientation, and
the derivative's feed row is flipped (review case 118; fixed in commit 83ccec8, the base's layout unchanged).

::

    FLOORPLAN die 2688.00 x 2536.38 um, block at (60.00, 1118.88), north strip 120.96 um, gap and south strip 1118.88 um
    FLOORPLAN 520 north ports over the block's pins
    probe global route:
    Metal2          308466          9423            3.05%             0 /  1 /  7
    Metal3          540563         24177            4.47%             3 /  0 / 139
    Metal4          755075         27814            3.68%             0 /  0 /  0
    Metal5          897382         37307            4.16%             2 /  0 / 90
    Total          2501486         98721            3.95%             5 /  1 / 236
    probe detailed route:
    [INFO DRT-0199]   Number of violations = 0.
    PASS  drc          3 of 3 items passed, 2512 s

.. image:: trial_m512_probe_global_route_congestion.png
   :width: 450
   :alt: congestion of the probe at global route

Global route leaves 236 tracks of overflow, on Metal3 and Metal5 where the 520 north stage registers crowd over the
pins' 750 um span; the tightest area is at (1699.2, 2491.2) um, 95% of what detailed routing can fill. The detailed
router cleared them with no marker, and sign-off's DRC of the merged GDS, with the derivative as a black box that
passed its own drc and lvs, passed with the extra rules (no marker in them either). Setup at the flow's final stage
is -1.15 ns and hold +0.06 ns: the flow's clock latency and settings are the base's, and the crowded stages were not
tuned for the probe. The chip's fetch engine for the derivative must spread its stages out from the centre column.

Runs 100 and 101: make signoff and make release in clean clones
----------------------------------------------------------------

Two clean clones of commit bce76f8, run side by side on this machine. The commits after it change only documents, run
records and tool notes.

- ``make signoff`` (run 100) rebuilt all eight configurations from the committed files in 103 minutes. It gave
  SIGNOFF PASS on the base, the ECO revision, the compact, the low-power revision, the speed grade, the memory
  derivative and ``sultana_mdu_trial`` (31 checks, its levels check on the base's run of the same clone, its figures
  held against run 98's record), and SIGNOFF OPEN on the compact ECO revision with its one pending row. Every own
  check passed, the trial's five among them. ``make layout-digest``, ``lp-layout-digest``, ``fast-layout-digest``
  and ``m512-layout-digest`` gave the final DEF, netlist and GDS of the seven earlier configurations equal to release
  1.6's, and the trial's final DEF (b654a425) and netlist equal to run 97's.
- ``make release`` (run 101) in the second clone took 98 minutes: SIGNOFF PASS under the release bars on the seven
  that pass, 31 checks each, no release run for the compact ECO revision, and every own check passed.

::

    SIGNOFF PASS sultana_mdu_trial: 31 passed; not applicable: frozen, rebuilt, goals
    TRIAL FLAT TIMING PASS
    TRIAL CLOCK CHECK PASS
    TRIAL BLOCK DROP PASS
    TRIAL PIN ACCESS PASS
    TRIAL ANTENNA PASS

Run 103: the readies within their budgets
-----------------------------------------

Run 97's fetch stages used 5.16 ns of their readies' 3.3 ns (review case 122): the layout saw only the block's
Liberty view, whose ready leaves its pin 2.5 ns after the block's clock, and the rest of the period let repair lay
each ready's fanout out as a chain along the row. Two changes, commit 5fa6e60:

- The layout reads ``constraints/trial_layout.sdc``: the functional constraints, and on each of the block's outputs an
  input delay that makes it leave its pin at R + T - B, counted from the block's mean register arrival
  R = a(u_mdu/clk) + L with L = 1.334 ns. Placement and repair then see the neighbors' budget B on every path that
  reads the block. The block's inputs get none: an output delay there would end their paths and take the view's own
  setup and hold checks off those pins, and the router stops on it.
- After the second placement the buffers in each ready's cone are taken out, and every net of the cone with more than
  eight loads gets a tree by location (``flow/trial_ready_trees.tcl``). Each stage has four to seven such nets, 30 to
  133 loads each, given 1 or 2 levels of buffers::

    READY TREE cur_ready: 526 nets in the cone, 148 buffers taken out; trees: 131 loads, 2 levels, 20 buffers; ...
    READY TREE prv_ready: 524 nets in the cone, 104 buffers taken out; trees: 130 loads, 2 levels, 20 buffers; ...

The input delay alone, without the trees, brought the readies to 2.833 ns (86%): repair upsized the chain but kept it.
With both, the worst ready path runs through four gates and three tree levels. ``make trial-budgets`` fails when a
class uses more than its budget; on run 97's layout (run 97's DEF and extraction, kept outside the repository) it
fails, and on this one it passes:

.. list-table::
   :header-rows: 1

   * - Class
     - Budget
     - Run 97
     - Run 103
   * - ``cur``, ``prv``, ``bgi`` in
     - 3.3 ns
     - 1.031 to 1.183 ns
     - 1.119 to 1.241 ns
   * - ``bgo_ready`` in
     - 3.3 ns
     - 1.246 ns
     - 1.258 ns
   * - readies out
     - 3.3 ns
     - 5.161 ns (156%)
     - 2.156 ns (65%)
   * - ``bgo`` out
     - 3.3 ns
     - 3.104 ns (94%)
     - 2.090 ns (63%)
   * - ``cmd`` in
     - 4.2 ns
     - 1.935 ns
     - 1.572 ns
   * - ``cmd_ready`` out
     - 4.2 ns
     - 3.957 ns (94%)
     - 2.326 ns (55%)
   * - ``dec`` out
     - 4.5 ns
     - 3.359 ns
     - 2.298 ns
   * - ``dec_ready`` in
     - 4.5 ns
     - 1.328 ns
     - 1.292 ns

::

    BUDGET fetch_ready_out      out 3.3 ns, used 5.161 ns (156%) at u_mdu/prv_ready     (run 97)
    BUDGET over: fetch_ready_out
    TRIAL BUDGETS FAIL
    BUDGET fetch_ready_out      out 3.3 ns, used 2.156 ns (65%) at u_mdu/prv_ready      (run 103)
    TRIAL BUDGETS PASS

A planted fault, thirty times the extracted capacitance on the prv ready tree's nets
(``tests/faults/trial_ready_tree_loaded.py``), fails the check. The reference moved with the tree: the block's clock
pin is now reached at 1.131 ns at the slow corner, against 0.691 ns in run 97, since the clock tree builder gave the
new placement a deeper trunk; the neighbors follow it by the plan's target. The layout's other checks, on the
extraction as sign-off extracts it:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 97
     - Run 103
   * - neighbors' clock, mean from T
     - +0.030 ns slow, -0.010 ns fast
     - +0.060 ns slow, -0.004 ns fast
   * - flat timing against the view
     - within 0.058 ns (``bgo_ready``)
     - within 0.048 ns (``bgo_ready``, shift)
   * - block drop from TopVia2 only
     - 0.095% VDD, 0.115% VSS
     - 0.095% VDD, 0.115% VSS
   * - pin access
     - 616 of 616 pins, 620 of 620 ports
     - 616 of 616 pins, 620 of 620 ports
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - cells placed (the block aside)
     - 6,261
     - 6,306
   * - final DEF, netlist
     - b654a425, cb1269a1
     - d34ef1dd, 91c14c14

A first layout with the input delays alone missed the clock check at the slow corner (mean +0.123 ns against the
+0.10 ns window, with sign-off's extraction; the flow's own estimate said +0.066 ns). The layout with the trees passes
it at +0.060 ns, but the flow's estimate and sign-off's extraction still differ by about 0.06 ns there, which leaves
little room.

.. image:: sultana_mdu_trial_routed.png
   :width: 600
   :alt: the trial's routed layout, run 103

Run 104: the top's sign-off on that layout
------------------------------------------

The figures were recorded at commit 6d3f046 by the command's runs of every check that gives a figure, with the base's
passing run of release 1.7 for the block, since a recorded run of the whole takes an hour and the clean-clone runs
waited on the record. DRC, LVS, levels and faults give no figure and were left out of the recording run. A first full
run of the same configuration was stopped at 44 minutes, because the clean-clone runs beside it needed the memory. A
second, at ``-j 3`` with the same block run, gave SIGNOFF PASS with every check, DRC with the extra rules in 2,976 s,
faults 6 of 6 with the budgets fault, and the record within 2% of the figures just written. ``signoff/pending`` held
the two rows of the project's own keys in that run (see below), and the verdict is unchanged by them::

    PASS  lvs          10 of 10 items passed, 966 s
    PASS  drc          3 of 3 items passed, 2976 s
            note: black boxes, not checked inside: sultana_mdu (passed in .../build/signoff/sultana_mdu/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       6 of 6 items passed, 349 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sultana_mdu_trial: 31 passed; not applicable: frozen, rebuilt, goals

The DRC copy marks the same two M4.d patches inside the black box as in run 98, at the same places, and they are not
counted (the run record DRC with the extra rules traces them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 98
     - Run 104
   * - setup, by the view
     - +1.363 ns
     - +0.788 ns, ``rst_n``'s recovery into the fetch synchronizer
   * - hold, by the view
     - +0.135 ns
     - +0.153 ns
   * - flat setup and hold (make trial-flat-timing)
     - +1.153 ns, +0.032 ns
     - +0.788 ns, +0.032 ns
   * - cell area
     - 123,325 um2
     - 125,010 um2
   * - wire
     - 388,755 um
     - 374,835 um
   * - power
     - 142.7 mW
     - 142.6 mW

Setup fell by 0.575 ns. The worst path is now the reset's recovery from its south port round the block into the
fetch strip's synchronizer, whose port delay counts from the mean clock arrival at the top's registers; the clock
trunk is about 0.45 ns deeper than in run 97. The path was not traced further.

Run 105: make signoff in a clean clone
--------------------------------------

``make signoff`` in a clean clone of commit 6d3f046, with ``SIGNOFF_JOBS=4 SIGNOFF_THREADS=2
TRIAL_SIGNOFF_THREADS=2``, every configuration's DRC with the kit's extra rules. It took 3 h 47 min, most of it in
the extra rules on one core a run (the run record DRC with the extra rules gives each configuration's time).

- SIGNOFF PASS on the base, the ECO revision, the compact, the low-power revision, the speed grade, the memory
  derivative and ``sultana_mdu_trial`` (31 checks each), and SIGNOFF OPEN on the compact ECO revision with its setup
  row alone.
- Every own check passed, the trial's six with the budgets check among them.
- ``make layout-digest``, ``lp-layout-digest``, ``fast-layout-digest`` and ``m512-layout-digest`` gave the final DEF,
  netlist and GDS of the seven block configurations equal to release 1.7's (run 100), and the trial's final DEF and
  netlist equal to run 103's (d34ef1dd, 91c14c14).

::

    SIGNOFF PASS sultana_mdu_trial: 31 passed; not applicable: frozen, rebuilt, goals
    TRIAL FLAT TIMING PASS
    TRIAL CLOCK CHECK PASS
    TRIAL BLOCK DROP PASS
    TRIAL PIN ACCESS PASS
    TRIAL ANTENNA PASS
    BUDGET fetch_ready_out      out 3.3 ns, used 2.156 ns (65%) at u_mdu/prv_ready
    TRIAL BUDGETS PASS

``make release`` of the same commit was started in a second clone beside it and stopped after the base's and the ECO
revision's release runs had passed, because the runs with the extra rules needed the machine's memory. The release
bars were not run on the rest, nor on the trial's new layout.
The release bars were then run in the clone of run 105 (run 106).

Run 106: make release
---------------------

``make release`` in the clone of run 105, brought to commit d350ab7, with ``SIGNOFF_JOBS=4 SIGNOFF_THREADS=3
TRIAL_SIGNOFF_THREADS=3``. The commits after 6d3f046 change only the project's own pending rows, tool notes,
documents and run records, so make rebuilt nothing and went straight to the command runs. It took 108 minutes.

- SIGNOFF PASS under the release bars on the base, the ECO revision, the compact, the low-power revision, the speed
  grade, the memory derivative and ``sultana_mdu_trial``, 31 checks each, and no release run for the compact ECO
  revision, which has an open item.
- The command's ``--release`` left the extra rules out on the six blocks, which have over 10,000 cells, and ran them on
  the trial. Their full runs with the extra rules are those of run 105.
- Every own check passed, the trial's budgets check among them, with the same figures as run 105.

.. list-table::
   :header-rows: 1

   * - Configuration
     - DRC under the release bars
   * - base
     - 865 s, main rules
   * - ECO revision
     - 1,164 s, main rules
   * - compact
     - 744 s, main rules
   * - low-power revision
     - 834 s, main rules
   * - speed grade
     - 1,354 s, main rules
   * - memory derivative
     - 818 s, main rules
   * - ``sultana_mdu_trial``
     - 3,314 s, main and extra rules

::

    PASS  drc          3 of 3 items passed, 3314 s
            note: black boxes, not checked inside: sultana_mdu (passed in build/release/sultana_mdu/report.json)
    SIGNOFF PASS sultana_mdu_trial: 31 passed; not applicable: frozen, rebuilt, goals
    SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels
    TRIAL BUDGETS PASS

The trial's mutant check passed its bar with five survivors, the same five as in runs 100, 101, 104 and 105: three
of the thirty mutants drawn from all of the top's RTL and two of the twenty control mutants. Each lies in the block's
RTL:

::

    survivor 6 (all): rtl/mdu_command.sv:106: u_mdu.u_classifier.ctx_slot[30] stuck at 0 (Yosys's $aldff, pin Q, bit 3 of 7)
    survivor 20 (all): rtl/mdu_ingest.sv:239: 'class_hold || credit_hold' stuck at 0 in 'data_ready && (class_hold || credit_hold)', in the logic of u_mdu.u_ingest.stall_next
    survivor 28 (all): rtl/mdu_classifier.sv:122: u_mdu.u_classifier.block_count is never reset
    survivor 95 (control): rtl/mdu_ingest.sv:103: 'accept[s] && port_last[s]' inverted, in the logic of u_mdu.u_ingest.port_slot_q
    survivor 102 (control): rtl/mdu_classifier.sv:370: the value after 'if (sums_valid && first_pair) begin' inverted, in the logic of u_mdu.u_classifier.collecting

Run 107: the trial's five surviving mutants
-------------------------------------------

Each survivor was rebuilt as a source-level mutant in a copy of the RTL and run through the block's bench and the
trial's bench (ten runs each, in the simulator), through the project's own RTL checks, and with every port recorded
at every edge against the unmutated design. Survivor 6 names the classifier's port, but its net is driven by the
command decoder's ``ctx_slot`` register. By the synthesized names it is bit 3 of ``T_INTRA`` in context slot 0.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Effect
     - Seen at the ports
     - Caught by
   * - 6, ``T_INTRA`` bit 3 of slot 0 stuck at 0
     - CTUs in slot 0 compare the count against ``T_INTRA`` with bit 3 cleared, so ``mode_intra`` is set on
       foreground 8x8 CUs whose count lies between the two
     - only when ``T_INTRA`` is written with bit 3 set. The locked bench writes 20, 5 and 32, so none of its runs
       can show it
     - ``make command-decoder``: ``ERROR cycle 769: after header: slot 0 holds T_INTRA 69, expected 77``
   * - 20, the read's holds never stall the inputs
     - the input readies stay high while the read waits on the classifier or on credits. The buffers stay safe, but
       after a ``dec_ready`` stall the streams run about 52 beats ahead of the array and stay there
     - yes. The readies differ in 5 of the 10 runs, and CTUs that start after a stall take 147 to 149 cycles from
       the last beat to the last record
     - no earlier test. ``make port-rules`` (``stall_latency``): ``ERROR cycle 1312: CTU 2: last record 149 cycles
       after its last data beat, bound 100``
   * - 28, ``block_count`` never reset
     - the counts keep their old values through reset
     - no. Every one of the 64 entries is written by the first CTU after a reset before the node array first loads
       them, so only a scan unload after reset could show it
     - ``make reset-xcheck`` on the RTL and on the mutant's synthesized netlist: ``register
       u_classifier.block_count[0] has no reset and holds xx``
   * - 95, one stream's port slot advances on every beat but the last
     - that stream's header check reads the wrong context slot, so it takes a CTU's beats before the CTU's header
       or waits one or two cycles more. The array needs all three streams, so the data outputs are unchanged
     - yes, at the handshake. All three single-stream forms pass both benches, and the form on every stream fails
       ``late_headers``
     - ``make port-rules`` (``header_order``): ``ERROR cycle 268: cur beat 0 of CTU 1 accepted before its header``
   * - 102, ``collecting`` never set
     - ``class_ready`` no longer waits on ``collecting``
     - no. The port traces are equal in all ten runs
     - none, an equivalent mutant

Survivor 102 is equivalent. ``collecting`` is read only through ``class_ready``, which is used only when the read
position is at beat 28 of a CTU. At that cycle beats 0 to 27 of that CTU were read in 28 cycles, the five registers
from the read to the sums have no enable, and so the previous CTU's last pair cleared ``collecting`` at least 22
cycles earlier. The CTU's own first pair, which sets it, comes from beat 28, after that cycle. The flag is therefore 0
there in both designs. The equivalence checker did not decide survivors 102 and 28, either with the project's
settings or from reset with a bounded search of 600 s, so both rest on these arguments.

``make port-rules`` is a directed bench of two runs on the block's RTL, with stimulus of its own (85 records a CTU).
It passes on the unmutated RTL, where the worst CTU after the stall takes 95 cycles. ``make revision-port-rules`` runs
the same on the low-power revision's RTL (95 cycles) and the memory derivative's (97 cycles, 99 after the stall). The
stall was first 900 cycles. On the memory derivative, at 513 cycles a CTU, that left no backlog, and survivor 20's
edit passed there with 97 cycles. At 1,800 cycles the edit fails the base, the low-power revision and the memory
derivative with 149 cycles, and the unmutated RTL still passes. Its planted faults are survivor 20
(``tests/faults/stall_ignores_holds.patch``) and survivor 95 on the ``cur`` stream
(``tests/faults/cur_port_slot_advances.patch``). Each makes ``make port-rules`` fail, and both are faults of the
base's sign-off. On the revisions' copies both edits were made by hand once and each failed the run it names, then
were taken out. The stall run reads the bound as applying to a CTU whose whole life has ``dec_ready`` and
``bgo_ready`` high, even while an earlier stall has left a backlog. Sign-off's mutant check runs only the locked
bench, so it still lists the five.

The base's sign-off with the two new faults, at commit a1442bf in the clone of run 105, with ``-j 4``::

    PASS  mutants      2 of 2 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 1667 s
    PASS  faults       8 of 8 items passed, 26 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels

A first run, at commit fe41d19 with the 900-cycle stall, failed its mutant and fault checks with ``No space left on
device``: each copy of the project that those checks make takes about 3 GB, and older clones had filled the disk.
Its other 29 checks passed. The clones were removed and the run repeated on the final bench, as above. The base's
mutant check keeps its two survivors, 3 and 9. At commit 9c2cb9f, whose bench connects the block's ports with ``.*``,
the fault check alone passed again, 8 of 8.

Run 108: make signoff in a clean clone on a new machine
-------------------------------------------------------

The machine was replaced, with no build left from earlier runs. ``make signoff`` in a clean clone of commit 5d784c1,
with ``SIGNOFF_JOBS=4 SIGNOFF_THREADS=2 TRIAL_SIGNOFF_THREADS=2``, rebuilt all eight configurations from the RTL and
ran their sign-off with the kit's extra DRC rules. It took 3 h 56 min. The commits after 6d3f046 change no RTL, flow,
constraint or sign-off configuration, so the layouts are expected to be the same.

- SIGNOFF PASS on the base, the ECO revision, the compact, the low-power revision, the speed grade, the memory
  derivative and ``sultana_mdu_trial`` (31 checks each). SIGNOFF OPEN on the compact ECO revision, with its setup row
  alone (-4.9008 ns).
- Every own check passed, ``port-rules`` among them (twice), and the trial's six.
- The blocks' runs took 67 to 99 minutes each. DRC with the extra rules took 4,040 to 5,984 s on the blocks and
  5,996 s on the trial.
- The digests below come from ``make layout-digest``, ``lp-layout-digest``, ``fast-layout-digest`` and
  ``m512-layout-digest``.
  - The final DEF and GDS of the base, ECO, compact and compact ECO revisions equal the digests in the scan enable
    record.
  - The low-power revision's and the memory derivative's DEF, netlist and GDS equal those in their own records.
  - The trial's final DEF and netlist equal run 103's (d34ef1dd, 91c14c14).
  - No digest of the speed grade's layout, or of the four earlier netlists, was written down before. Their first 20
    digits are listed here so that the next build can be compared:

::

    4c24c4514fdda9189879  build/fast/flow/6_1_final.def
    067658bfd3b39526cc6e  build/fast/flow/6_1_final.v
    9735bc772c79e1d39669  build/fast/flow/6_1_final.gds
    ab7318cb28ac6c60a515  build/flow/6_1_final.v
    923b6d9dd94cc3b4c1d8  build/eco/flow/6_1_final.v
    29a56e897667476c7f76  build/compact/flow/6_1_final.v
    aa79706650f98d3a96a6  build/compact_eco/flow/6_1_final.v

The layouts are unchanged, so the pictures in this folder still show them. Excerpts::

    PASS  slack        42 of 42 items passed, 2160 s
    PASS  drc          3 of 3 items passed, 5849 s
    PASS  faults       8 of 8 items passed, 33 s
    SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels
    OPEN  slack        41 of 42 items passed, 1822 s
    SIGNOFF OPEN sultana_mdu_compact_eco (not signed off): 31 passed; open: slack; not applicable: rebuilt, levels
    PASS  drc          3 of 3 items passed, 5996 s
    SIGNOFF PASS sultana_mdu_trial: 31 passed; not applicable: frozen, rebuilt, goals
    BUDGET fetch_ready_out      out 3.3 ns, used 2.156 ns (65%) at u_mdu/prv_ready
    TRIAL BUDGETS PASS
