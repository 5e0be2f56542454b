Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and
the plan. A second reading of the plan and the requirements found four more cases (13 to 16). The table gives each failing
case, its severity, the fix or the reason for none, and the test or run that covers it. The bench runs are named by their
plusargs. Cases 17 to 20 were found while the ECO revision was closed, and cases 21 to 23 by a review of the ECO's plan
given only the requirements, the specification and the plan. Cases 24 to 31 were found after release 1.0, by a whole
sign-off run on another machine and by reading the README against the runs. Cases 32 to 37 come from a review of the
compact derivative's plan, given the requirements, the derivative's outline goals and the plan, and cases 38 to 41
from the compact's layout runs. Cases 42 to 50 come from a review of the spare cell plan for the metal-only change on
the compact, given the requirements, the change's goals, the specification and the plan, and cases 51 to 56 from the runs of the compact
with spares and of its metal-only change. Cases 57 to 61 come from a review of both modes' constraints, the crossing and
inserted entries and the test parts of the integration notes, given the requirements and the scan protocol, and case
62 from tracing the compact's static drop. Cases 63 to 70 come from a review of the plan's section Power recovery for
the low-power revision, given the requirements, the interface specification, the test protocol and that revision's
RTL, and cases 71 to 79 from its bench, mutant, power and layout runs. Cases 80 to 88 come from a review of the
plan's section Speed grade for the 150 MHz grade, given the requirements, the interface specification, the test
protocol, the grade's constraints and flow settings and an early sign-off run of its layout, and cases 89 to 95 from
the grade's layout runs. Cases 96 to 102 come from a review of the plan's section Memory derivative, given the
requirements, the interface specification, the test protocol and the SRAM's Liberty and datasheet, and cases 103 to
107 from the derivative's runs and checks. Cases 108 to 114 come from a review of the plan's section Integration trial,
given the requirements, the interface specification, the integration notes, the block's constraints and its hand-off
views, worked on a model top with a drive-1 neighbor register on each of the block's pins, timed by the view and
flat. Cases 115 to 122 come from the trial's runs. Cases 123 to 129 come from tracing the trial's two M4.d markers
and a review of that trace, given the trace, every configuration's DEF and GDS, the trial's DRC copy and the DRC runs
with the kit's extra rules, and from the runs that brought the trial's readies within their budgets. Case 130 comes
from running the trial's surviving mutants through the benches and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A CTU's header is accepted 7 or more cycles after its first data beat. The array can't start without the context and
       never catches up, so the last record comes 102 cycles after the last beat, or about 350 if the header follows it.
     - serious
     - The ingest holds all three streams until the CTU's header is in the context queue, which has three slots. The bound
       counts from the last data beat.
     - ``test=late_headers``: headers late by 0 to 300 cycles, bound asserted on every CTU
   * - 2
     - ``bgo_ready`` low for 6 cycles mid-CTU leaves the array 6 beats behind (last record at 101); with ``bgo_ready`` high,
       waiting for the state beats costs 2 cycles per CTU.
     - serious
     - An 8-beat FIFO with registered ready in front of ``bgo``; the ingest holds all three streams while the array stalls.
       The bound is stated with both output readies high.
     - ``test=workload`` (258 cycles per CTU and the bound on every CTU), ``test=bgo_stalls``
   * - 3
     - CTUs back to back: the next CTU's state beats overwrite the state that the updater and classifier still read.
     - serious
     - Two state registers, each freed only after its CTU is classified; state beats wait for a free one.
     - ``test=bgi_ahead``, every block's class and new state checked against the model
   * - 4
     - In the bottom CTU row of 1080 lines the last block row is padding; a quiet CTU would stop at 64x64, a busy one would
       emit records below the picture.
     - serious
     - The header gives the valid block rows. CUs that cross the bottom are split, CUs wholly outside get no record, blocks
       outside count as not foreground and their background passes through.
     - ``test=bottom_row``
   * - 5
     - ``rst_n`` pulsed at beat 100 of a CTU: later beats are misaligned, and neighbor words never written since power-up
       are read.
     - serious
     - After reset the first beat of each stream is beat 0 of a CTU and the partners restart at a CTU boundary. A
       per-channel valid flag, cleared by reset and set at CTU (0, 0), guards the neighbor store.
     - ``test=reset``: reset in mid-CTU at 3 cycles, restart, command in the first cycle after reset; ``test=clock_stop``: resets with the clock stopped, in and out of test mode
   * - 6
     - A clock tree whose leaves have eight sinks leaves no input for the new flops of a later change.
     - serious
     - Leaves of at most six sinks around the quadtree engine, classifier and command decoder; the change's threshold is
       one global register.
     - floorplan check (spare leaf inputs), from the clock tree stage on
   * - 7
     - The neighbor SRAM's clock to output is 6.3 ns at the slow corner, leaving about 1.45 ns.
     - minor
     - Its read data is registered at the pins.
     - placed timing at the slow corner
   * - 8
     - ``A_DIN`` and ``A_BM`` need 1.05 ns of hold, and ``A_DOUT`` may drive only 64 fF.
     - minor
     - Room for delay cells in the channels; each bit's select and register near its pin.
     - hold at both corners and the electrical check after routing
   * - 9
     - An unregistered ``bgo_ready`` stall would make a 2 mm port-to-port path with 1.5 ns.
     - minor
     - The FIFO's registered ready (finding 2).
     - port budget check in every mode
   * - 10
     - A global brightness step of 40 with ``T_PIX`` of 20 marks every block foreground, and the background is never
       updated.
     - minor
     - The count test applies only to a mean offset beyond ``T_LIGHT`` (48 at reset), and the update gate compares
       ``cur`` with ``prv``, so a lasting step is followed.
     - ``test=scenes`` (lighting step), ``test=registers``
   * - 11
     - An object entering a stable block is burned into the background (25 levels with ``k`` of 2).
     - minor
     - A pixel of a stable background block is updated only when ``|cur - prv| <= T_PIX``.
     - ``test=scenes`` (object entering and leaving)
   * - 12
     - A header with ``x`` of 30 or 31 would overwrite neighbor words 30 and 31.
     - minor
     - No neighbor access for such a header; its records carry the error bit.
     - ``test=scenes`` (malformed header)
   * - 13
     - A quiet bottom-row CTU stops at 64x64 because the "all background" row comes before the "crosses the bottom" row.
     - serious
     - The rows are evaluated in order, and "crosses the bottom of the picture: split" is the first.
     - ``test=bottom_row``
   * - 14
     - With ``dec_ready`` low for 400 cycles, the next CTU's classes or nodes overwrite those still in use.
     - serious
     - Nodes are loaded only into an idle quadtree engine, and the array holds a CTU's first classes until the previous
       CTU's are loaded.
     - ``test=dec_stalls`` (one stall of 400 cycles)
   * - 15
     - A large uniform change (a dark vehicle, a covered lens) has ``D`` of 0 and is never foreground.
     - serious
     - The count test applies while the mean offset is beyond ``T_LIGHT``, so large uniform changes are foreground and
       small ones are not.
     - ``test=scenes`` (dark vehicle)
   * - 16
     - A lasting scene change stays foreground for ever and the background never recovers.
     - serious
     - A foreground block that matches the previous picture advances its stable count, and the header's refresh bit lets
       such a block update at count 3 without the per-pixel gate.
     - ``test=scenes`` (parked object with refresh)
   * - 17
     - ECO A's ``T_ECO`` compare reads the record's count, which holds the 8x8 select, so the recurrence misses setup by
       0.726 ns at the slow corner (ECO run 16).
     - serious
     - The compare reads the count of the depth 0 to 2 multiplexer, which the stop decision already uses.
     - ECO sign-off, run 21: setup +0.153 ns
   * - 18
     - The ECO script matches nets of the patched netlist to base nets on random patterns. ``last`` and ``walking``
       change only when the ``T_ECO`` row splits the last CU of a walk, which 512 patterns did not show, so the ECO
       netlist gave a wrong bit 38 (ECO run 19).
     - serious
     - 1,856 patterns, 320 of them from strongly biased words, and every net that is rare on the unbiased patterns is
       copied instead of matched.
     - equivalence of the ECO netlist with the patched RTL, gate simulation of ``test=eco`` on it
   * - 19
     - The flow reads one extraction at both corners, where sign-off reads the slow corner at maximum RC (capacitance
       x1.12), so the ECO repair stopped 0.5 ns short of what sign-off needs.
     - serious
     - The ECO's repair and report read the extraction with sign-off's capacitance at each corner.
     - ECO run 21: the flow reads +0.15 ns where sign-off reads +0.153 ns
   * - 20
     - ECO B's foreground count adds the pair's classes straight from the classification and misses setup by 0.31 ns
       (ECO run 20).
     - serious
     - The pair's raw foreground bits are registered with the pair sums and counted a cycle later. The last pair is
       counted at the edge at which ``load_pending`` rises, before the node array can load.
     - ECO sign-off, run 21
   * - 21
     - An ECO netlist that never counts the last pair of blocks passes every run, since no CTU's flag depends on
       blocks 62 and 63.
     - minor
     - Two CTUs whose flag the last pair decides, one with 56 foreground blocks and one with 55 behind a 400-cycle stall.
     - ``test=eco``
   * - 22
     - An ECO netlist whose walk takes ``T_ECO`` when the previous walk ends, not at its own start, passes every run,
       since every write lands early in its window.
     - minor
     - Writes accepted right after the last record of the CTU before, on the first edge of the window after a
       one-record CTU, and on the edge of the CTU's own last data beat, each held by the testbench to that edge.
     - ``test=eco``
   * - 23
     - The specification does not say which CTU a ``T_ECO`` write reaches before the first CTU after a reset.
     - minor
     - A write accepted no later than that CTU's last data beat reaches it.
     - the specification only; no run writes ``T_ECO`` before the first CTU after a reset
   * - 24
     - The compare that decides whether block row 1, 2, 3 or 5 lies below the picture reads one bit of
       ``rows_minus1`` stuck (``rows_minus1`` of 2 read as 0, of 3 as 1, of 6 as 4). ``test=bottom_row`` missed 8 of
       the 34 such faults that an input can show, since its busy bottom-row CTUs had 7 rows or 1 row.
     - minor
     - Busy bottom-row CTUs of every height, with a foreground and an uncovered block in every row of the picture, a
       neighbor to the right and a CTU below. The fault that sign-off drew (row 4, bit 1 at 0) changes no output.
     - ``test=bottom_row``, run 26: 34 of 34 faults in altered RTL copies fail it
   * - 25
     - The mutant figures were given as constants, but mutant 13's proof takes 8 s of CPU time here against a limit
       of 20 s, so on a slower machine it can stay a survivor and each revision catches one mutant fewer.
     - minor
     - The figures are given by run, and the record gives the cause.
     - run 26
   * - 26
     - The README gave 28,380 cells counted by sign-off for the ECO revision, where sign-off's size check read 28,252.
     - minor
     - The figure is taken from the report of run 23.
     - runs 23 and 30
   * - 27
     - The README named a tag for release 1.0 that main does not carry.
     - minor
     - The release is named by its commit, 5ddb8bc.
     - the README
   * - 28
     - Power of 131 mW was given without its rate. The workload runs CTUs back to back, 2.3 times the application's
       rate.
     - minor
     - The bench paces CTUs with ``+ctu_interval``. At 588 cycles per CTU the base takes 65.6 mW and the ECO
       revision 65.8 mW.
     - ``make power-paced``, run 27
   * - 29
     - The base flow reads its extraction at 1.0 at both corners where sign-off reads 1.12 at slow and 0.88 at fast,
       as case 19 found for the ECO.
     - minor
     - None for the released base, which passes with 1.15 ns of setup slack. The ECO script reads sign-off's corners,
       and any later layout must.
     - sign-off, runs 23 and 30
   * - 30
     - The kit's density rules were not run, and the block carries no fill.
     - minor
     - Run once: every minimum density rule fails, no maximum. Fill is the chip's, which must fill the block's area,
       run the density rules and time the block with the fill.
     - ``make density``, run 28
   * - 31
     - The Liberty views cover mode ``func`` only, so the chip has no view of the scan ports' timing in shift.
     - minor
     - Liberty views of mode ``shift`` at the three corners, each written in a session of its own and timed at the
       boundary as the ``func`` views are. The transitions of ``scan_en`` were left to the chip's flat timing until
       case 57.
     - ``make views-check``, run 29
   * - 32
     - The compact's Metal5 budget counted raw tracks. After the flow's layer adjustments a 70.22 um channel mouth
       carries about 175 tracks, so its 151 nets fill 86% before any cell's pins, and the base already routes above
       the adjusted capacity inside its ``cur`` channels. The inner edge was put at 23% by counting Metal5 over the
       banks, which a net can't leave toward a channel.
     - major
     - The budget counts the router's adjusted tracks (1.74 Metal5 and 1.19 Metal3 per um), passes only the mouths
       and the north strip at the inner edge, and the channels are 77.78 um wide (66% at a mouth).
     - global route of runs 32 to 37
   * - 33
     - Over a bank the only way down is the 10 um between the field's outer end and the die edge, 7 Metal2 and 18
       Metal4 tracks after adjustment, which the base already fills to 124%. With 175 north pins over each field the
       compact needs more of it.
     - major
     - The north pins close up over the center column at 1.44 um, and no cell stands in the north strip over a field,
       so no planned net uses the outer ends. The floorplan check holds both.
     - runs 32, 35 to 37: margin overflow in 32 and 35, none in 37
   * - 34
     - The center column has 788,000 um2 of rows and the base's center logic takes 666,000 um2, 85% of it. At a
       target density of 0.60 about 193,000 um2 of logic must go to the channels and the strips.
     - major
     - A target density of 0.72 lets the logic gather about the center. The rows below the fields take what is left;
       the channels keep their registers.
     - runs 33 and 34
   * - 35
     - The outline is the largest 2:1 core, not the largest within the aspect window: 306 rows at 1.994 fit
       (2,743,286 um2). Die, field height, pair gap, strip and channel pitch were given before the banks snap to rows.
     - minor
     - Figures corrected from the floorplan. The outline stays 2:1 at 305 rows, which closes.
     - floorplan check, run 37
   * - 36
     - The plan kept the spare clock leaves for a later change but dropped the room for about 400 changed cells near
       the units that such a change touches.
     - minor
     - The plan keeps the rule, and the floorplan check asks for twice the area of 400 cells, free in the rows that
       those units span: 209,922 um2 free, 14,970 um2 asked.
     - floorplan check on the routed layout, run 37
   * - 37
     - The repair margins of 15% on slew and capacitance and 0.15 ns on hold were set for a flow that read its
       extraction at 1.0, and double-count once the flow reads sign-off's corners.
     - minor
     - Kept: the margins also cover the estimates before routing on long nets and the banks' hold, and cost a few
       hundred buffers within the cell room.
     - run 37 and its sign-off run
   * - 38
     - At the base's target density of 0.60, global placement stops on the compact: its cells after scan need at least
       0.605 of the free rows.
     - major
     - Target density 0.72.
     - run 33
   * - 39
     - Free rows in a 40 um strip over the fields draw repair buffers halfway between the center and a channel's far
       end. Their nets then run down the die's edge into the channel (13 gcell edges short of tracks).
     - major
     - A placement blockage over the strip above each field.
     - runs 35 and 36
   * - 40
     - North pins at 1.92 um still put 67 pins over each field. A port net whose hold register stands in a channel must
       go round the top bank and breaks the antenna rule (5 nets after repair).
     - major
     - Pins at 1.44 um, over the center column only.
     - runs 36 and 37
   * - 41
     - On the compact, port buffering in global placement left ``prv_data[106]`` driving its hold register's D pin
       straight from the pin, so the chip's driver would see the register's load and wire directly.
     - minor
     - A scripted ECO stage on the routed database buffers every switching input that reaches logic without a
       buffer, and routes only the touched nets. The cause is fixed since (case 51), and the stage stays as a guard.
     - sign-off's electrical check, runs 38 and 41
   * - 42
     - The plan costed ECO A on the recurrence at six gate levels and 0.5 to 0.9 ns against 2.30 ns of slack. The
       record register has only 1.59 ns from ``position``, and ECO A's cone, repaired freely on the base, put 19 cells
       in series there and left 0.28 ns; spread over spares without sizing it will likely miss.
     - serious
     - The plan budgets from that path and names the order of attempts: spares for the worst paths first, the
       change's structure off the recurrence, then a denser spare field.
     - path reports of the metal-only runs
   * - 43
     - With 12 gates a cluster, ECO A's mapping (about 70 NAND2 and 70 NOR2 once its AND4, NAND4 and OR2 are built from
       two-input gates) used most of the block's 93 of each, and the last A22OI, NAND3 and MUX2 needed lay 377 to
       668 um from the recurrence.
     - serious
     - 24 gates a cluster, with the mix counted in two-input equivalents: 312 NAND2, 234 NOR2 and 468 A22OI in the
       likely units' rows.
     - spare stage's counts, metal-only runs
   * - 44
     - The plan's 105 dense and 25 sparse clusters came from 60 um bins. The grid rule itself gives 93, and a cluster
       was 212 um2, not 190.
     - minor
     - Figures taken from the spare stage's own output on the compact's placement: 93 clusters, 391 um2 each.
     - spare stage log
   * - 45
     - No cell of the mix can mend hold. A new path between spare flops on different leaves (``t_eco`` to
       ``walk_t_eco``) can need 0.30 ns at the fast corner against 0.20 ns of data.
     - serious
     - A delay cell in every cluster, inserted by rewiring ahead of a missing endpoint.
     - hold at the fast corner on the metal-only revision
   * - 46
     - Antenna repair adds diodes, which a metal-only change can't. A rerouted spare net of 300 um on an A22OI input
       passes the cumulative ratio of 200.
     - serious
     - Two spare diodes in every cluster, tied like the other inputs.
     - antenna check of the metal-only revision
   * - 47
     - ``T_ECO`` and its copy reset to 127, and the only spare flop resets to 0.
     - minor
     - Stored inverted, with inverters at D and Q, as synthesis maps every register that resets to 1.
     - equivalence of the metal-only revision
   * - 48
     - The spare flop's reset could join one of the synchronizer's own reset nets, which carry the raw port, and break
       the reset crossing.
     - minor
     - Only nets of the synchronized reset serve.
     - sign-off's crossings check on the compact
   * - 49
     - Tying every input of a dead register would cut its clock and its chain.
     - minor
     - A dead register keeps its clock, reset, scan and enable pins; only its data input is tied. These changes leave
       no dead register.
     - metal-only script's log
   * - 50
     - The inverter share of the mix counted the clock tree's inverters.
     - minor
     - The mix counts logic cells only.
     - plan
   * - 51
     - The compact's first placement put repair buffers as the only load of 19 ``prv_data`` inputs, and port buffering
       skips an input whose loads are all buffers (413 port buffers against 432). The next placement removed one of
       them again, which left ``prv_data[106]`` on its register (case 41).
     - minor
     - Before the ports are buffered, the compact's settings remove every buffer that is the only load of an input:
       432 port buffers, and the guard stage adds none.
     - sign-off's electrical check, runs 45 and 46
   * - 52
     - Hold repair at global route sizes a port buffer into a delay cell after that stage's antenna repair, and the
       incremental route breaks the rule on ``cur_data[79]`` (219 against 200).
     - minor
     - The compact repairs antennas again at the end of that stage.
     - the stage's antenna check, run 46
   * - 53
     - A tie cell and its net both named ``spare_c000_tie_0`` made the routed netlist unreadable to sign-off's netlist
       checks and left 744 nets without parasitics.
     - serious
     - Tie cells ``spare_cNNN_tielo_N``, their nets ``spare_cNNN_low_N``.
     - sign-off, run 46
   * - 54
     - Copying ECO A's cone up to the registers rebuilt the walk's next-node logic from spares: 25 new gates in
       series on the recurrence, setup -25.0 ns.
     - serious
     - The script finds the base net that the change alters (the stop decision) and moves only its loads to the
       patched function: -19.3 ns.
     - runs 47 and 48
   * - 55
     - Synthesis onto all spare functions used 46 of the 47 NAND3 spares, which stand in every second cluster only,
       some 1.5 mm from their place.
     - serious
     - The change is synthesized without NAND3 and MUX2, and spares are taken for the longest chains first:
       -5.8 ns. The recurrence still misses; listed in the pending list.
     - runs 49 and 50
   * - 56
     - The metal-only script matched a new load to the net of input pin ``cmd_data[6]`` itself, so the pin met logic
       without its port buffer.
     - minor
     - An input port's own net is never a match; the net behind its port buffer is.
     - sign-off's electrical check on the compact ECO revision
   * - 57
     - Mode ``shift`` held ``scan_en`` at 1 by case analysis and ``func`` at 0, so no mode timed its fall and rise
       around each capture into the scan enables of 7,282 scan flops and 16 clock gates.
     - serious
     - ``shift`` leaves ``scan_en`` free, with the tester's 10.0 ns input budget. Worst base paths: setup 19.42 ns at
       a clock gate (slow), hold 0.191 ns at a scan flop (fast). The capture cycle is timed at 30 MHz.
     - sign-off's timing, run 55
   * - 58
     - The crossing entry called ``scan_en`` static, "held through" a test, which is false in ``shift``, where it toggles
       on every pattern.
     - minor
     - The static entry names ``test_mode`` alone, for both modes, with the rule for its changes. ``scan_en`` is a
       synchronous input in both modes.
     - sign-off's crossings, run 55
   * - 59
     - The integration notes told the chip to time ``scan_en`` flat with ``sultana_mdu_func.sdc``, which holds
       ``test_mode`` at 0: the test-mode reset path from ``rst_n`` into 7,282 reset pins would go untimed and the
       capture would be timed at 8.333 ns. The notes also said both test pins are held high for the whole test.
     - serious
     - The notes state the protocol, give ``scan_en``'s budget and its setup and hold at the pin from the shift
       views, and drop the flat recipe.
     - ``make views-check``, run 58
   * - 60
     - The views' age check hashed only the final database, so views written with the old ``shift`` constraints,
       without any ``scan_en`` arc, still passed as current.
     - minor
     - The hash covers both modes' constraints too, and ``make views-check`` stops on views whose constraints have
       changed since they were written.
     - ``make views-check``, run 58
   * - 61
     - ``test_mode`` is untimed in both modes, and the only rule for it was to change it with ``clk`` stopped. If it
       falls with ``rst_n`` high, the reset multiplexer selects the synchronizer's last scanned bit: the block either
       leaves the test without a reset or is reset for less than 3 cycles.
     - minor
     - ``test_mode`` may change only while ``rst_n`` is low, and ``rst_n`` stays low for 3 cycles of ``clk`` after it
       falls, in the interface and integration notes and in the static entry's reason. Twenty exits on the RTL, from
       random test states, follow the rule.
     - ``make test-mode-exit``; ``+exit_with_reset_high=1`` breaks the rule and fails
   * - 62
     - The TopMetal1 VSS strap at x 784.98 um misses the rails of the compact's centre column, which start at
       799.68 um, so their west ends are fed from one side over 60.9 um (VDD ends 23.1 um). The compact's worst VSS
       drop, 1.882 mV (0.157%), sits on such an end, under clock leaf buffers that the placement with spares put there.
     - minor
     - None. The drop is 0.157% against the 3% limit, the spares add no current there, and the grid is frozen under
       the compact ECO revision's base layers.
     - run 57
   * - 63
     - The plan's power derivation split the flops' power 80% clock and 20% data from the two rates, but 5 mW of the
       fall between the rates is in the flops behind the base's gates, whose clocks slow with the rate. It also counted
       the FIFO entries at 44% instead of 5.5%, named groups that did not add up to its flop counts, expected 1 mW from
       the removed enable multiplexers (0.09 mW measured), said the saving at 258 cycles can't be negative and said the
       SRAMs draw nothing with ``A_MEN`` low.
     - minor
     - The plan sorts the flops into four classes by clocking and load share, counts 5,574 clock edges a cycle before
       and about 1,220 after, drops the multiplexer row, counts the added gates and states the SRAMs' small idle
       clock energy.
     - sign-off's power on the revision at 588 cycles and the project's run at 258 cycles, runs 65 and 66
   * - 64
     - The plan gave a gate's clock lead over its flops as 0.3 ns and left 4.4 ns for the enables read from the
       ``valid`` ports. The layout gives a lead of 0.66 to 0.93 ns and the gate cell a setup of 0.21 to 0.26 ns,
       leaving 3.66 ns, and the list of gates fed from ports missed the skid record's gate on ``dec_ready``.
     - minor
     - The plan gives the measured lead and setup and lists the eight gates fed from ports.
     - sign-off's timing of the revision, run 65
   * - 65
     - The plan said a gate's latch holds its enable while the clock is stopped low. The latch is transparent then.
     - minor
     - Restated: the latch follows its enable, but the gated clock can't rise while ``clk`` is low, so the first edge
       after the restart reaches a gated register as in the base.
     - ``+test=clock_stop`` on the RTL and both netlists (run 65), ``make lp-gate-check``
   * - 66
     - The revision's flow settings build every leaf with up to eight sinks, so the base's six-sink leaves around the
       quadtree engine, the classifier and the command decoder are gone without a word, and a later change would have
       to join a gated leaf whose enable covers its loads.
     - minor
     - The plan states that the revision carries no functional change, so its leaves take eight sinks, and where a
       later flop would join. The clock check still counts the free leaf inputs.
     - ``make lp-check-clock``, run 65
   * - 67
     - No check sees a gate that stays open. With every lane gate's enable tied high all ten runs of the locked bench
       pass, and so they do for every group clocked 100% before, about 4 mW of the saving.
     - minor
     - ``make lp-gate-check`` runs six runs of the locked bench on the revision's RTL with a checker bound into the
       design, which fails a gate that pulses while its unit is idle, misses a load, pulses in reset or glitches.
     - ``make lp-gate-check``; ``tests/faults/lp_gate_left_open.patch`` passes the bench and fails the check
   * - 68
     - The first RTL kept the pending set's gate open during reset, which serves only a simulation that starts from a
       random state with the reset already low. In hardware the asynchronous reset sets the defaults without a clock.
     - minor
     - The pending set keeps its enable on the free clock (85 flops, 0.43 mW), and no gate is open in reset.
     - sign-off's bench and netlist simulations, run 65; ``make lp-gate-check``
   * - 69
     - The plan said the gates leave the flops' insertion delay at the base's. The gates add a level: the mean
       register latency rises by about 0.25 ns and the skew from 0.156 to 0.182 ns, and each bank's clock leads its
       gated read registers by up to 0.141 ns against the limit of 0.15 ns.
     - minor
     - The plan predicts the rise, the integration notes give it as a difference at the boundary, and the clock
       check measures the banks against their read registers.
     - ``make lp-check-clock`` and ``make lp-port-clock``, the views, runs 65 and 67
   * - 70
     - The README gave no cell or clock gate count for the revision.
     - minor
     - The README's column gives both.
     - sign-off's size check, run 65
   * - 71
     - With the pending set gated and its gate closed in reset, every run of the locked bench failed: a simulation
       from a random state whose synchronized reset starts low never clocks the gated registers in reset, so the first
       CTUs read a threshold of 0 instead of the default 20 and their background update went wrong.
     - minor
     - First the gate was opened in reset, then, after case 68, the pending set went back to the free clock.
     - sign-off's bench on the revision's RTL, run 62
   * - 72
     - Mutant 28 of the revision's draw, the no-foreground flag of 16x16 node 4 stuck at 0, survives the locked bench.
       Its scenes never make that node uncovered without foreground under a parent with foreground, so the records
       don't change.
     - minor
     - None in the design. A unit bench of the quadtree engine, written from the specification, covers every flag at
       every depth and position, with directed cases for each 16x16 and 32x32 node uncovered without foreground under
       a parent with foreground.
     - ``make quadtree-walk``; ``tests/faults/quadtree_no_foreground_stuck.patch`` fails it
   * - 73
     - Mutant 20 of the revision's draw, a context slot that is never reset, survives: a slot is read only after a
       header writes it, so no input sequence can show it.
     - minor
     - None.
     - run 65
   * - 74
     - Sign-off's SRAM power weights each macro state by the product of the pins' duties, as if a read and a write
       could come together. From the simulated pin states the banks would draw about 35.9 mW at 588 cycles, not
       18.25 mW.
     - minor
     - None. The accesses are the same in every revision and the goal is set on sign-off's figure. The plan and the
       README state the estimate.
     - run 61
   * - 75
     - The global placer put the revision's gates where their enable logic is, up to 753 um from their flops (median
       281 um), and the tree builder moved one of the classifier's a further 200 um to suit its upper levels, so a
       gate's subtree would start far from its flops.
     - minor
     - The clock tree stage moves each gate to its flops' centroid, legalizes it and holds it while the tree is built.
       All 85 end within 8.8 um of that place.
     - the clock tree stage's gate report, run 65
   * - 76
     - The tree reached the banks 0.10 to 0.18 ns before their read registers, which stand behind gates in the
       revision, against the clock check's limit of 0.15 ns.
     - minor
     - A buffer ahead of each SRAM clock pin; every offset is within 0.08 ns.
     - ``make lp-check-clock``, run 65
   * - 77
     - A gated hold register's path into a bank met hold in the flow by 19 ps and missed it at sign-off by 9.5 ps, on a
       net that the routed repair had buffered and that was only estimated.
     - minor
     - The detailed route stage extracts the routed wires again, repairs hold and the limits on them and routes the
       changed nets again.
     - sign-off's hold, run 65
   * - 78
     - The revision took 2,872 hold buffers against the base's 967. Most scan hops and many short paths now run
       between two gates' subtrees, where the derate on the clock path that the two flops don't share takes about
       0.04 ns, so 2,295 ends fell under the flow's 0.15 ns hold margin, which only the banks' inputs need.
     - minor
     - Flops are repaired to 0.10 ns and the banks keep 0.15 ns through hold uncertainty at the SRAM clock pins:
       904 hold buffers. Chains ordered by subtree would save more, but were not taken.
     - sign-off's hold and the hold buffer count, runs 64 and 65
   * - 79
     - The routed hold repair moved cells after the base's routed limit repair had read the wires, and left one repair
       buffer at 316.1 fF against 300 fF at the slow corner.
     - minor
     - The routed hold repair repairs slew and capacitance on the same extraction.
     - sign-off's electrical check, run 65
   * - 80
     - The clock check's window let the neighbor SRAM's advance fall to 0.55 ns, but its read needs 0.50 ns plus about
       0.09 ns that the derate takes on the clock paths it doesn't share with its read registers, so a layout at the
       window's floor would miss setup by about 0.02 ns.
     - minor
     - The window starts at 0.65 ns. The layout gives the neighbor SRAM about 0.97 ns.
     - ``make fast-check-clock`` and sign-off's slack, runs 77 and 78
   * - 81
     - The plan's figures came from one whole sign-off run of a layout that the committed flow no longer built, whose
       banks were clocked up to 0.59 ns ahead, outside the window, and two later layouts failed setup.
     - minor
     - The plan, the run record and the README quote the recorded sign-off of the layout that the flow builds.
     - run 78
   * - 82
     - The plan said that the clock check holds each macro within 0.15 ns of its advance, which at the fast corner,
       where the advance is about half, would fail every correct layout.
     - minor
     - The plan describes the windows: the advance lies in its window at the slow corner, and elsewhere a macro is no
       later than its registers and no further ahead than the window allows.
     - ``make fast-check-clock``, and the planted window fault of the grade's configuration
   * - 83
     - The SRAMs' Liberty and datasheet give no cycle time, the neighbor SRAM runs 0.36 ns above its datasheet's
       worst-case access time, and an advanced macro relies on its read data holding past the next clock edge.
     - minor
     - Stated in the plan and the README as limits that no model here checks.
     - not covered
   * - 84
     - Hold at the banks' write data kept +0.053 ns at the fast corner in both modes, a third of the flow's margin,
       because their launch registers sit on early gated branches and gained little from the advance.
     - minor
     - The routed repair holds the SRAMs' inputs to 0.15 ns through hold uncertainty at their clock pins: +0.153 ns.
     - sign-off's hold, run 78
   * - 85
     - Wrong or mixed figures: the repair's cost in cell area, the banks' hold from ``A_DOUT``, the base's cell count,
       two tables from different extractions without saying so, and the ingest class left out.
     - minor
     - Corrected, with the source of each table named.
     - the plan's section Speed grade
   * - 86
     - The north outputs' extra repair margin and their sensitivity to the clock buffers were not in the plan.
     - minor
     - Added to the fixes, with a registered ``bgo`` output as the fallback in RTL.
     - runs 74 to 78
   * - 87
     - The section on exceptions left out the most tempting ones: the command port into the context slots and a
       two-cycle reset recovery.
     - minor
     - Each is named with the reason that it would be wrong. No exception was added.
     - sign-off's exceptions and constrained checks, run 78
   * - 88
     - The interface specification gave only 120 MHz, and the integration notes the reset and test budget of 2.5 ns,
       where the grade has 2.001 ns.
     - minor
     - The interface names the grade's clock, and the integration notes have a section for the grade.
     - the integration notes, section 150 MHz speed grade
   * - 89
     - Global routing stopped on one net over the antenna ratio, made by the timing repair after the antenna repair.
     - minor
     - The stage repairs antennas again when the check finds a net. The earlier layouts find none and keep their
       digests.
     - run 73, ``make layout-digest``
   * - 90
     - Taking each macro's tree net nearest its advance moved the tree, and the north outputs lost 0.47 ns.
     - minor
     - The north outputs are repaired against 0.30 ns more output delay after the tree.
     - runs 74 and 75
   * - 91
     - A quadtree path met in the flow and missed by 0.021 ns at sign-off, on a ``nand4_1`` driving 61 fF with a
       1.13 ns slew that the estimates before routing had read as fast enough.
     - minor
     - A repair stage on the routed wires at sign-off's capacitance scales.
     - runs 75 and 76
   * - 92
     - The repair after the tree moved one read register off a sagging rail and out of its channel.
     - minor
     - The channels' select and read registers are held in place through repair and legalization.
     - ``make fast-check-layout``, run 77
   * - 93
     - The grade's clock tree had 2,298 buffers against the base's 1,616 and drew 25.2 mW at 735 cycles against the
       base's 11.6 mW at 588, because the tree builder split the spare-leaf subtree's leaves while the rest of the clock
       was still ideal.
     - minor
     - The subtree is built without regard to the data paths: 1,405 buffers, 72.2 mW at 735 cycles against 83.3 mW.
     - runs 80 and 81
   * - 95
     - With the subtree built without timing, one channel's read registers came 0.36 ns after the earliest registers,
       over the clock check's 0.30 ns, and one bank stood 0.558 ns ahead of its read registers.
     - minor
     - The main tree is bounded at 0.10 ns of skew: a spread of 0.298 ns, 2 ps inside the limit. Tighter bounds gave
       0.41 ns.
     - ``make fast-check-clock``, runs 80 and 81
   * - 94
     - The grade's flow repeats the base's clock tree stage with the macro clock section added, and the speed grade's
       make include repeats the low-power revision's.
     - minor
     - None; listed in the README with the other repeated code.
     - not covered
   * - 96
     - The memory derivative's channel mouths: each carries the picture's 128 write bits (its two banks hold different
       halves of a beat), 64 selected read bits and about 20 address, enable and scan nets, about 212 nets through a
       mouth of about 70 um, some 103% of its tracks before any local wiring.
     - serious
     - Each channel is fenced for its own registers, clock gates and half select during global placement, so that
       nothing else uses the mouth; the channel's registers are stitched into the scan chains along it; the north pins
       close up over the center column. At global route the tightest edge is 92%, with every edge over the adjusted
       capacity on free tracks, and detailed routing leaves no marker. The channels were not widened.
     - runs 85 to 88 and 91, ``make m512-check-floorplan``
   * - 97
     - With the base's pin spread on the derivative's die, all of ``cur`` stands over the west field and all of ``bgo``
       over the east one, and a ``bgo`` FIFO placed below the east field is 530 um or more from its pins behind a macro
       pair.
     - serious
     - The north pins close up over the center column at 1.44 um, no cell stands in the strip over the fields, and the
       plan's sentence on the FIFO is corrected.
     - runs 86, 87 and 90, ``make m512-check-floorplan`` (pins over the center, strip free)
   * - 98
     - A hold from a slow ``dec`` stream could fall between the two halves of a beat already read, and either lose
       its pixels 8 to 15 or need ``A_DOUT`` to hold for a later cycle.
     - serious
     - The plan now states what the RTL does: a hold acts only at a read's issue, and an issued read always runs to
       the end of its second half, since nothing behind the read registers stops. The ingest asserts that no beat
       reaches the read registers while a first half is in the lanes.
     - ``test=dec_stalls``, ``test=bgo_stalls``, the assertions in the ingest and at the top
   * - 99
     - A ``bgo`` sink that takes a beat every second cycle needs 516 cycles for a CTU's 258 beats and holds the array.
     - minor
     - The plan states that the sink must take 258 beats in 513 cycles.
     - arithmetic; ``test=bgo_stalls`` at 88%
   * - 100
     - The plan expected the derivative to draw less than the base at 588 cycles, but a 512x64 access costs 26 to 39%
       more than a 256x64 one; and it called the clock gates the base's although the read registers and FIFO halves
       have new ones, which need ``scan_en`` as their test enable.
     - minor
     - The plan is restated. The derivative draws 79.54 mW at 588 cycles against the base's 65.6 mW, and every new
       gate takes ``scan_en``.
     - run 91, ``make sram-power``, ``make m512-check-layout`` (clock gates on ``scan_en``), ``make m512-scan-sim``
   * - 101
     - The interface specification gave the base's rates only, and the plan said that a beat not yet written by all
       three pictures holds all three streams, which would stop a stream from running ahead.
     - minor
     - The interface specification has a section on the derivative's rates; the plan says that condition holds only
       the reads.
     - bench ``test=workload`` (513 cycles), ``test=bgi_ahead``
   * - 102
     - Figures of the plan: input setup of the 512x64 given as 0.15 to 0.3 ns (0.16 to 0.56 ns), hold given at the slow
       corner, the estimated cell area, the wire from the read registers to the lanes, and the first read after reset.
     - minor
     - Corrected.
     - none needed
   * - 103
     - The base's global placement put lane cells and ``prv`` input registers in the derivative's channels, and the
       ``cur`` data for the lanes beside the ``prv`` channel ran down the west die edge (130% there).
     - minor
     - The channels are fenced for their own cells.
     - runs 85 and 86
   * - 104
     - Moving the ``prv`` pair under ``bgi`` in the east field left ``cur`` alone on the west side of the array, which
       missed setup at placement by 0.317 ns.
     - minor
     - The west field keeps ``cur`` and ``prv``.
     - run 89
   * - 105
     - Three mutants of the derivative survive the locked bench: a read register left unreset, which can't be seen at
       the ports; ``bank_valid_q`` left unreset, which shows only after a reset with the clock stopped in the middle
       of a read and an exit in test mode; and a write condition of the base's command decoder.
     - minor
     - None; the bench is locked in this job apart from its throughput bound. The reset check misses the same
       registers, since they reload from reset logic at every edge.
     - not covered
   * - 106
     - The picture macros' clocks arrive 0.14 to 0.21 ns ahead of their read registers, over the base's 0.15 ns
       limit, because the read registers stand behind clock gates.
     - minor
     - Kept, since the advance helps the read and the hold at the macro inputs. The clock check holds each bank to
       0 to 0.40 ns at the slow corner and at least 0.03 ns at the fast corner, from the worst hold at ``A_DIN``.
     - ``make m512-check-clock``
   * - 107
     - The picture buffer's assertion that no write meets a read was written as a plain condition, which fails at
       the edges before reset in the four-state reset check.
     - minor
     - Written as an implication, which holds while its inputs are unknown.
     - ``make m512-reset-xcheck``
   * - 108
     - At the slow corner the model top's flat setup slack is lower than the view's in every port class, in 10 of 21
       classes by more than the plan's bar of 0.08 ns, worst ``cmd_valid`` by 0.161 ns. The ``cmd_valid`` path holds 2.25
       ns of late internal data, a 1.16 ns early capture clock and 0.35 ns of setup, an arc of 1.44 ns, where the view
       gives 1.29 ns, close to the nominal 1.27 ns. The view's check arcs seem to lack the block's 5% derates. The views
       check cannot see this, since it times the view at the block's own budgets, where the reference register's
       latency cancels most of it.
     - serious
     - Not seen on the trial's layout: with both levels' extractions, every boundary class's slack by the view lies
       within 0.006 ns of the flat one but ``bgo_ready``, where the view is 0.058 ns higher at setup and 0.056 ns
       lower at hold, at both corners and in both modes. The cause there is the block's 0.213 pF input wire, which
       the view lumps at the pin. The model top's larger figures were not traced further; the views were left as
       they are.
     - ``make trial-flat-timing``, run 97
   * - 109
     - A flat run that reads the block's parasitics under ``u_mdu`` but a top SPEF that does not name a boundary
       net's driver drops the block's part of that net without an error: ``bgo_ready`` lost 0.213 pF and came out 1.35
       ns better than by the view.
     - minor
     - The plan requires every boundary driver annotated at both levels; the flat
       timing script fails otherwise.
     - ``make trial-flat-timing``, run 97
   * - 110
     - The plan's fast clock window was the wrong way round. An early neighbor launches into the block's inputs
       sooner and takes their hold margin, a late one captures the outputs later.
     - minor
     - The window is turned:
       the neighbors' mean from 0.05 ns before the target to 0.08 ns after it, each register within 0.10 ns of the
       target.
     - ``make trial-check-clock``, run 97 (see case 115)
   * - 111
     - The plan cited the port registers' latencies of 1.274 to 1.342 ns as sign-off's figures from the integration
       notes. They come from the flow's own extraction at nominal capacitance; sign-off's mean over all registers is
       1.412 ns at the slow corner.
     - minor
     - The target takes the port registers' mean latency measured flat with
       sign-off's parasitics, and the record sets it beside the all-register mean that the budgets count from.
     - ``make trial-check-clock``, run 97
   * - 112
     - The view gives ``bgo_ready`` 0.243 pF and ``bgi_valid`` and ``prv_data[34]`` about 0.11 pF. A drive-1 stage
       register on ``bgo_ready`` takes 1.49 ns from clock to output at the slow corner, against the plan's 0.45 ns.
     - minor
     - The plan names the loads, and the flow's repair sizes or buffers the stage registers.
     - run 97: ``bgo_ready`` keeps 4.20 ns of setup by the view at the slow corner
   * - 113
     - The block's input pins leave about 49 um of Metal4 before the kit's antenna limit, less than the plan's 20 to
       100 um of north wire.
     - minor
     - Antenna repair after global route, with diodes near the pins.
     - sign-off's antenna check and ``make trial-antenna``, run 97
   * - 114
     - The plan's chains would give the fetch strip's chain about 1,036 flops, 14% longer than the block's longest.
     - minor
     - The top's two chains are split by stream, ``cur`` and ``prv`` on one, ``bgi``, ``bgo`` and motion search's
       strip on the other.
     - run 97: 520 and 670 flops
   * - 115
     - The flow's clock settings and the clock check still held the fast window the old way, 0.08 ns early to
       0.05 ns late, after case 110 had turned it in the plan. Found by reading both against the plan before the
       first committed layout.
     - minor
     - Both hold the plan's window, 0.05 ns early to 0.08 ns late.
     - ``make trial-check-clock``, run 97
   * - 116
     - The clock check was first written to hold each stream's registers to the mean latency of that stream's own
       port registers, which the plan does not ask. On run 97's layout it failed at the slow corner with the ``dec``
       registers 0.104 ns after their stream's target, while every register lay within 0.08 ns of the plan's
       target. The block's own latency to its streams' port registers spreads 0.086 ns at the slow corner, from
       1.283 ns (``prv``) to 1.369 ns (``bgi``), which one stem per strip can't follow.
     - minor
     - The check judges the plan's target, the block's mean over all port registers, and reports each stream
       against its own port registers without judging it.
     - ``make trial-check-clock``, run 97
   * - 117
     - Global-route estimates with the wire capacitance scaled 1.12 and 0.88 at the two corners, as sign-off reads
       its extraction, put the neighbors 0.12 ns later against the target at the slow corner and 0.06 ns later at
       the fast one than the routed layout did by sign-off's extraction, and the stems chosen on them missed the
       windows. The platform's unscaled estimates came within 0.04 ns.
     - minor
     - The stems are chosen on the unscaled estimates, and the routed layout is judged by the clock check on the
       top's extraction as sign-off extracts it.
     - run record of the integration trial, run 97
   * - 118
     - The fetch strip's feed buffers were placed without their row's orientation. The base's feed row is unflipped,
       so it passed there; with the memory derivative's abstract the row is flipped, the buffers' supply pins missed
       the rails, and global placement stopped on the grid's connectivity check.
     - minor
     - The buffers take the row's orientation. The base's layout is unchanged by it (final DEF b654a425).
     - ``make trial-probe-m512``, run 99
   * - 119
     - Sign-off reads a hardened block's Liberty from its macro entry in every mode: a mode's variables reach its
       constraints but not that path. Mode ``shift`` is then timed with the block's func view, whose arcs from
       ``scan_en`` differ from the shift view's.
     - minor
     - A limit of the sign-off command, stated in the README. The project's flat timing times mode ``shift`` with the
       block's shift views, by the view and flat. A sign-off run with the shift views named by ``-D`` passes every
       shift item and fails func, so it judges shift alone. ``signoff/pending`` lists it as a ``tool:`` row under the project's own key
       ``trial_shift_views:timing``, which the command takes without a change of verdict (run 104).
     - ``make trial-flat-timing``, runs 97 and 103
   * - 120
     - The top's DRC runs the kit's extra rules, since the top has fewer than 10,000 cells. They mark two Metal4
       patches of 0.142 um2 against M4.d's 0.144 um2 inside the released block, at block (344.515, 1402.025) and
       (266.34, 1402.025), in via stacks under its north pins. The block's own sign-off, over 10,000 cells, ran the
       main rules only. The block is a black box at the top, so the markers are not counted there.
     - minor
     - Traced: the released block is clean with the extra rules (run 102), and the markers come from the command's
       copy of the trial's GDS, which keeps the black box's metal within about 3 um of the top's shapes and no cut.
       It kept these two router patches but not the via landings that bring them to 0.1449 um2. The layout stays as
       released (the trace is in the run record DRC with the extra rules).
     - run 102 (base alone), run 104 (the trial's DRC)
   * - 121
     - After placement, before the clock tree, setup misses by 6.87 ns (run 96) and 8.52 ns (run 97) on the reset
       into the fetch strip's synchronizer: a recovery check from the south port round the block, through a chain
       of about 50 slew and length buffers that the placement stage's design repair lays along it, timed with the
       port's budget on an ideal clock.
     - minor
     - Nothing in the design: timing repair after the tree rebuilds the chain, and the same path keeps 3.644 ns of
       setup at the final stage. The placement stage's slack is no judge of this path.
     - run 97, ``6_1_final.setup.rpt``
   * - 122
     - The fetch stages' readies use 5.16 ns of their 3.3 ns output budget at the slow corner, counted from the
       block's mean register arrival. Each ready steers the skid muxes of 258 flops, and repair laid the fanout as a
       chain of 15 buffers of fanout 8, 4.3 ns long, since the path met timing: the block's ready leaves 2.5 ns after
       its pin, well inside its own part. The plan had estimated 0.9 ns for this fanout.
     - minor
     - The layout's constraints give each of the block's outputs the neighbors' side of its budget, and each wide net
       of a ready's cone gets a buffer tree by location. The readies then use 2.156 ns (65%), and every class is
       within its budget. ``make trial-budgets`` fails on a class over its budget.
     - ``make trial-budgets``: fails on run 97, passes on run 103
   * - 123
     - Every configuration's sign-off ran the kit's main DRC rules only (``extra_rules = false``). The extra rules
       had run once, outside sign-off, on four of the seven blocks, and never on the low-power revision, the speed
       grade or the memory derivative.
     - serious
     - Every configuration's sign-off runs the whole deck. make signoff starts the runs side by side, since each DRC
       with the extra rules takes most of an hour.
     - run 105
   * - 124
     - Five DRC runs with the extra rules side by side, with other sign-off runs, ran the machine out of memory: four
       ended with ``klayout exited with -9`` after over an hour. Each part of the deck holds 2 to 5 GB.
     - minor
     - make signoff starts at most ``SIGNOFF_JOBS`` runs at once (4 by default, two parts each), and make drc-only
       the same.
     - runs 102 and 105
   * - 125
     - The trace first read the DRC copy as keeping the black box's top-cell shapes and no via cell. It keeps any
       metal, via landings included, within about 3 um of the top's own shapes on the same layer. The two marked
       patches lie 2.905 and 3.009 um from the top's nearest Metal4 and their landings 3.115 and 3.211 um. Eight other
       patches in the band kept their landings.
     - minor
     - The run record gives the corrected reading. The reach was read off the copy, not from the command.
     - run 102, the trial's ``drc/checked.gds``
   * - 126
     - The same shape near other edges: the router's patches that reach the minimum area only with a via landing.
       The base has 62 on Metal3 and 31 on Metal4 within 10 um of its north edge, the compact 4 and 2, the memory
       derivative 2 and 11, the south edges Metal3 only. The compact ECO revision's 757 new patches lie away from the
       edges, and none stands on its own. At the trial's 616 pins the top's wire and the pin merge to more than the
       minimum area, width and notch.
     - minor
     - No DEF has a patch under the minimum with its landings, so no configuration's own DRC can mark one. Only a
       black-box copy can split a patch from its landing.
     - the DRC of every configuration, run 105
   * - 127
     - The speed grade has one such patch, ``bgo_data[98]`` (0.104 um2), 2.915 um from a pin with its landing at
       3.335 um. A top with its wire 0.1 to 0.2 um closer to that pin than the trial's would get the same marker from
       the copy.
     - minor
     - Nothing in the block. No trial uses the speed grade, and the integration notes say how such a marker arises.
     - estimate from the DEF, not a run
   * - 128
     - The neighbors' budgets at the block's inputs can't be given to the layout: an output delay on a pin of the
       block ends the paths there and takes the view's own checks off it, and the router stops on it. The layout sees
       the budgets on the block's outputs only.
     - minor
     - The inputs use 29 to 38% of their budgets. ``make trial-budgets`` judges every class, inputs included.
     - ``make trial-budgets``, run 103
   * - 129
     - With the budgets alone, before the trees, the layout missed the neighbors' clock window at the slow corner
       (mean +0.123 ns against +0.10 ns) by sign-off's extraction, while the flow's estimate gave +0.066 ns. The trees'
       layout passes at +0.060 ns, but the estimate and the extraction still differ by about 0.06 ns there.
     - minor
     - Open: the clock stems are chosen on the flow's estimate, and the check on sign-off's extraction is the judge.
     - ``make trial-check-clock``, run 103
   * - 130
     - Sign-off's mutant check on the trial leaves five survivors, all in the block's RTL, which the records gave
       only as counts. Two change port behavior that no test checked: readies that stay high while the read is held
       let a CTU after a ``dec_ready`` stall take 149 cycles against the bound of 100, and one stream's wrong port
       slot lets it take a CTU's beats before the CTU's header. Two more are caught by ``make command-decoder`` and
       ``make reset-xcheck``, and one is equivalent.
     - serious
     - ``make port-rules`` judges both rules, with a planted fault for each in the base's sign-off. The locked bench
       is unchanged, so sign-off's mutant check still lists the five.
     - ``make port-rules``, run 107
