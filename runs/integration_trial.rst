Integration trial
=================

The top ``sultana_mdu_trial`` holds the released base as ``u_mdu`` between two-entry register stages of its
neighbors, as the plan's section Integration trial lays out. This record holds the runs made so far. The top's layout
has been run to global placement only.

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

Not run
-------

The top's clock tree, routing and GDS, its sign-off, the flat timing against the
Liberty view, the neighbors' clock check, the block's drop fed from TopMetal2, the pin access check and the probe
with the memory derivative's abstract.
