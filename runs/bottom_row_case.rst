Bottom-row case and the mutant draw
===================================

Run 26 in the table. A sign-off run on another machine, from a clean clone of commit 4221a37, caught 27 of 30 drawn
mutants on the base and 28 of 30 on the ECO revision, where runs 23 and 24 had caught 28 and 29. Its extra survivor
was the same in both revisions:

.. code-block:: text

   survivor 13 (all): rtl/mdu_classifier.sv:255: u_classifier.ctu_rows_minus1[1] stuck at 0 in '3'(r) > ctu_rows_minus1',
   in the logic of u_classifier.row_below (Yosys's $gt, pin B, bit 1 of 3)

This record gives what the mutant changes, the case that was missing from the bench, and why the draw differed.

The mutant
----------

The loop that decides whether block row ``r`` lies below the picture unrolls into eight comparators, one for each
row, and a mutant changes one of them. The mutated netlist of the sign-off run (``mutants/mutated.v``) shows which::

   assign _3266_ = 3'h4 > { _2389_[2], _2593_, _2389_[0] };
   assign _2593_ = _2389_[1] & ~(_2746_[13]);

It is the comparator of block row 4. ``4 > m`` holds exactly when bit 2 of ``m`` is 0, whatever bits 1 and 0 are, so
bit 1 stuck at 0 changes no output for any input. Sign-off's own proof finds the same: in runs 23, 24, 26 and 30 the
mutant is marked ``equivalent`` and redrawn. Its bench binary with ``+signoff_mutant=13`` passes the new
``test=bottom_row`` on both revisions, as it must. The mutant stays listed as one that no input can show.

The missing case
----------------

The reasoning behind the report still held for the other rows. ``test=bottom_row`` had busy bottom-row CTUs only at
7 rows and 1 row, and quiet ones at every height, so a row of the picture taken as below it went unseen at most
heights. We wrote the missing case from the specification: for each value of ``rows_minus1`` from 0 to 7, two busy
bottom-row CTUs with a foreground and an uncovered block in every row of the picture, a quiet CTU to their right and a
whole CTU below the first. The foreground on the right edge alternates between rows, so each row of the picture
decides a block of the next CTU on its own. The generator checks that every misread of ``rows_minus1`` by one bit
changes the model's records and new state, that each row's handover changes the next CTU, and that the bottom row
handed down changes the CTU below.

To see the case fail, we built the bench against copies of the RTL in which one comparator reads one bit of
``rows_minus1`` stuck at 0 or 1 (48 copies, none committed), and ran ``test=bottom_row`` on each with the old and the
new case files. Entries give old/new (C caught, - passed) and the values of ``rows_minus1`` that the fault misreads.

.. list-table::
   :header-rows: 1

   * - Row
     - bit 0 at 0
     - bit 0 at 1
     - bit 1 at 0
     - bit 1 at 1
     - bit 2 at 0
     - bit 2 at 1
   * - 0
     - no input
     - no input
     - no input
     - no input
     - no input
     - no input
   * - 1
     - -/C (1)
     - C/C (0)
     - -/C (2)
     - C/C (0)
     - -/C (4)
     - C/C (0)
   * - 2
     - no input
     - no input
     - -/C (2, 3)
     - C/C (0, 1)
     - -/C (4, 5)
     - C/C (0, 1)
   * - 3
     - -/C (3)
     - C/C (2)
     - -/C (3)
     - C/C (1)
     - C/C (4 to 6)
     - C/C (0 to 2)
   * - 4
     - no input
     - no input
     - no input
     - no input
     - C/C (4 to 7)
     - C/C (0 to 3)
   * - 5
     - -/C (5)
     - C/C (4)
     - C/C (6)
     - C/C (4)
     - C/C (5 to 7)
     - C/C (1 to 3)
   * - 6
     - no input
     - no input
     - C/C (6, 7)
     - C/C (4, 5)
     - C/C (6, 7)
     - C/C (2, 3)
   * - 7
     - C/C (7)
     - C/C (6)
     - C/C (7)
     - C/C (5)
     - C/C (7)
     - C/C (3)

The old case files caught 26 of the 34 faults that some input can show, and the new ones catch all 34. The other 14
change no comparison: ``0 > m`` is never true, ``4 > m`` depends on bit 2 alone, ``2 > m`` does not depend on bit 0,
and ``6 > m`` is false exactly when bits 2 and 1 are set, whatever bit 0 is. The unaltered RTL passes with both.

Why the draw differed
---------------------

Sign-off draws the same 30 mutants on every machine, from the text of each expression. What varies is the proof that
replaces a mutant which changes no output. For mutant 13 that proof runs ABC under a limit of 20 s of CPU time
(``mutants/proofs/proof13.log.cmd``)::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof13.blif; strash; miter proof.aig; scleanup; &get; &lcorr;
   &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The final proof takes 0.01 s, but reading the design and the sequential reductions before it do not. On this machine
the command took 8.3 s of CPU time alone and 7.4 s during the run. The other machine took 47 minutes for
``make signoff`` where this one takes 18, so the proof would need about 20 s there. Under a limit of 5 s here the
command is killed and prints no result. A proof that is killed leaves the mutant a survivor, not redrawn, and the
30 then hold it. Mutant 4 (``bg_distance`` of lane 15 never reset) was set aside and redrawn in every run, on both
machines. We did not run sign-off on the other machine, so its proof log was not read, but its figures match this
explanation exactly: one survivor more, and one redrawn mutant fewer.

The figures therefore depend on the machine by one mutant in each revision. Both stay above the bar of 26 of 30.

.. list-table::
   :header-rows: 1

   * - Run
     - Machine
     - Base
     - ECO revision
   * - 23, 24
     - this one, 8 threads
     - 28 of 30, mutant 13 equivalent
     - 29 of 30, mutant 13 equivalent
   * - 26
     - this one, 8 threads
     - 28 of 30, mutant 13 equivalent
     - 29 of 30, mutant 13 equivalent
   * - 30
     - this one, 8 threads
     - 28 of 30, mutant 13 equivalent
     - 29 of 30, mutant 13 equivalent
   * - clean clone of 4221a37
     - another, 8 threads, 47 minutes
     - 27 of 30, mutant 13 survived
     - 28 of 30, mutant 13 survived

Run 26
------

The bench, coverage and mutant checks of both revisions with the new case files (commit a66a0d9)::

   signoff run signoff/sultana_mdu.toml -j 8 --only lock,design,bench,coverage,mutants --out build/i11/fn_base
   make eco-bench

.. code-block:: text

   PASS  bench        13 of 13 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 10 s
   PASS  mutants      2 of 2 items passed, 85 s
           note: all: set aside by rule, without proof, and redrawn: 4. ...
   PASS  bench        14 of 14 items passed, 10 s          (ECO revision)
   PASS  mutants      2 of 2 items passed, 84 s            (ECO revision)

The base catches 28 of 30 (survivors 3 and 9) and the ECO revision 29 of 30 (survivor 9), with 20 of 20 in control
logic on both. The ten bench runs take 0.65 s of simulation together. ``python3 tests/gen_cases.py --check`` passes.

The run does not show the other machine's result, since its proofs finish here.
