Hand-off views and boundary timing
==================================

Run 22 in the table. ``make views`` wrote the views of both revisions from their final databases, the base from the
layout of runs 14 and 17 and the ECO revision from the layout of run 21. ``make views-check`` then timed each Liberty view at
the chip's boundary against the routed block. For each revision ``make views`` takes about half a minute and
``make views-check`` about one.

Parasitics
----------

The views' SPEF is extracted as sign-off extracts, in OpenROAD with the kit's rules on the layout read back from DEF,
and written once for each corner with the capacitance unit that sign-off reads there (1.12, 1 and 0.88 pF). We
compared the three files of each revision with the parasitics folder of its latest sign-off run, run 17 for the base
(``build/signoff_base/``) and run 21 for the ECO revision (``build/eco/signoff_full/``)::

   diff <(sed 3d build/views/sultana_mdu/sultana_mdu_slow.spef) <(sed 3d build/signoff_base/parasitics/slow_1p08V_125C.spef)

The files differ only in their date line, at all three corners of both revisions. The flow's own ``6_1_final.spef`` comes from the
router's extraction at nominal capacitance and is not used.

Boundary timing
---------------

Each Liberty view is read alone as one cell in a wrapper netlist, with the standard cells only for the driving cell
of the inputs, and timed in OpenSTA with the block's own ``func`` SDC of the views. Its port budgets count from a
reference register that the view does not hold, so each is moved by that register's clock arrival in the block, late
for maximums and early for minimums. The block itself is timed in OpenROAD from its DEF and the same SPEF, with the
block's own constraints, as sign-off times it. Its output port slacks equal those of the same two sign-off runs to
0.001 ps, for all 182 outputs at both corners of both revisions.

We judge every port at 60 ps and name each port beyond 20 ps.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Beyond 20 ps
   * - base, slow
     - -55.0 ps (``bgo_ready``)
     - +50.0 ps (``bgo_ready``)
     - -11.4 ps (``bgo_data[62]``)
     - +5.7 ps (``bgo_data[101]``)
     - ``bgo_ready``
   * - base, fast
     - -29.8 ps (``bgo_ready``)
     - +23.8 ps (``bgo_ready``)
     - -6.1 ps (``bgo_valid``)
     - +4.5 ps (``bgo_data[109]``)
     - ``bgo_ready``
   * - ECO, slow
     - -55.0 ps (``bgo_ready``)
     - +50.0 ps (``bgo_ready``)
     - -11.4 ps (``bgo_data[62]``)
     - +5.7 ps (``bgo_data[101]``)
     - ``bgo_ready``
   * - ECO, fast
     - -29.8 ps (``bgo_ready``)
     - +23.8 ps (``bgo_ready``)
     - -6.1 ps (``bgo_valid``)
     - +4.5 ps (``bgo_data[109]``)
     - ``bgo_ready``

The figures are the view's slack less the block's, the worst of 431 inputs and 182 outputs. Half of the ports are
within 5 ps. Every port is within 60 ps, and all but ``bgo_ready`` within 20 ps:

.. code-block:: text

   PORTS sultana_mdu slow input setup: 431 ports, worst -55.0 ps at bgo_ready (block 1.909 ns, view 1.854 ns), 1 over 20 ps bgo_ready
   PORTS sultana_mdu slow output hold: 182 ports, worst +5.7 ps at bgo_data[101] (block 1.102 ns, view 1.108 ns), 0 over 20 ps
   VIEWS CHECK PASS sultana_mdu
   VIEWS CHECK PASS sultana_mdu_eco

The input net of ``bgo_ready`` holds 0.24 pF of wire and pins inside the block. The view holds that as one
capacitance at the pin, so the driving cell sees no wire resistance and is about 60 ps slower at the slow corner. No
view of one cell can do better, so this is the reason for the wider tolerance.

Three settings were found on the way:

- The router's timer takes the early arrival of a reference pin for an output's setup check, with a reconvergence
  credit, where sign-off's takes the late one without. Its output port slacks were up to 0.10 ns below sign-off's
  (``bgo_data[99]``, 1.682 against 1.785 ns), so the block is timed in OpenROAD.
- The router times a gate whose inputs carry one signal as if they switch together, and sign-off's timer does not.
  The view of ``bgo_valid``, whose path has such a gate, read hold 37 ps too low at the slow corner. The views are
  now written with the router's setting for inputs one by one, which the tool include passes, and its difference is
  under 6 ps.
- OpenROAD's own ``write_timing_model`` was tried for the base at both corners. Its hold arcs were up to 1.9 ns off
  and its setup arcs up to 0.16 ns, so the views stay with the router's.

An earlier ECO layout, replaced during this work, gave a view 134 ps below the block at ``cmd_valid`` and
``cmd_data[30]`` at the slow corner, on the path to the new ``T_ECO`` register. The check failed on it. We did not
find the cause, and the layout of run 21 shows no such port.

Scan shift views
----------------

Run 29 added Liberty views of mode ``shift`` for both revisions at all three corners, with the files of commit
a578577, from the same databases and SPEF as the ``func`` views, each written in a session of its own with the block's shift constraints
(``sultana_mdu_shift_slow.lib``, ``_typ`` and ``_fast``). The ``func`` views keep their names and came out as in
run 22 but for the library name line. ``make views`` takes about 40 seconds for each revision, and
``make views-check`` about 100, since it times both modes at the slow and the fast corner.

Each shift view is timed in the wrapper with ``sultana_mdu_shift.sdc``, against the block timed with its own shift
constraints, at the same tolerance. The block's shift output slacks equal those of sign-off runs 17 and 21 to
0.002 ps.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Beyond 20 ps
   * - base, slow
     - -55.0 ps (``bgo_ready``)
     - +50.0 ps (``bgo_ready``)
     - -11.5 ps (``bgo_data[100]``)
     - +5.7 ps (``bgo_data[101]``)
     - ``bgo_ready``
   * - base, fast
     - -29.8 ps (``bgo_ready``)
     - +23.8 ps (``bgo_ready``)
     - -6.2 ps (``bgo_valid``)
     - +4.5 ps (``bgo_data[109]``)
     - ``bgo_ready``
   * - ECO, slow
     - -55.0 ps (``bgo_ready``)
     - +50.0 ps (``bgo_ready``)
     - -11.5 ps (``bgo_data[100]``)
     - +5.7 ps (``bgo_data[101]``)
     - ``bgo_ready``
   * - ECO, fast
     - -29.8 ps (``bgo_ready``)
     - +23.8 ps (``bgo_ready``)
     - -6.2 ps (``bgo_valid``)
     - +4.5 ps (``bgo_data[109]``)
     - ``bgo_ready``

.. code-block:: text

   PORTS sultana_mdu shift slow input setup: 431 ports, worst -55.0 ps at bgo_ready (block 20.209 ns, view 20.154 ns), 1 over 20 ps bgo_ready
   VIEWS CHECK PASS sultana_mdu
   VIEWS CHECK PASS sultana_mdu_eco

The two modes' views carry the same arcs but one, and their port figures agree within 0.3 ps. The scan flops' data
checks in the kit's Liberty do not depend on the scan enable, and the outputs change as the chains shift, so every
functional port keeps its arcs in shift. ``scan_in`` has setup and hold and ``scan_out`` clock to output. The arc
that differs is the release of ``rst_n``: in shift ``test_mode`` bypasses the synchronizer, and the arc is 5.42 ns
longer at the slow corner and 2.17 ns at the fast one. ``scan_en`` and ``test_mode`` are constant in both modes and
have no arcs, so no view, and no mode of sign-off, times the transitions of ``scan_en``.

``func.sdc`` leaves the clock port undriven while the views are written, and ``shift.sdc`` does not. Views written
with the clock port driven and undriven came out byte for byte the same, because the router's model writer leaves
that driver out.

Typical corner
--------------

Run 31 timed the typical views of both modes the same way, with the files of commit 4b752a4 and the typical corner
added to the check's corners, and the check now times all three. It took 5 minutes 28 seconds for both revisions.

.. code-block:: text

   PORTS sultana_mdu func typ input setup: 431 ports, worst -43.6 ps at bgo_ready (block 3.010 ns, view 2.966 ns), 1 over 20 ps bgo_ready
   PORTS sultana_mdu func typ input hold: 431 ports, worst +37.9 ps at bgo_ready (block 0.489 ns, view 0.527 ns), 1 over 20 ps bgo_ready
   PORTS sultana_mdu func typ output setup: 182 ports, worst -7.5 ps at bgo_data[36] (block 2.647 ns, view 2.639 ns), 0 over 20 ps
   PORTS sultana_mdu func typ output hold: 182 ports, worst +5.1 ps at bgo_data[116] (block 0.797 ns, view 0.802 ns), 0 over 20 ps
   VIEWS CHECK PASS sultana_mdu
   VIEWS CHECK PASS sultana_mdu_eco

Both modes and both revisions give the same worst ports at the typical corner, to 0.1 ps, and every port but
``bgo_ready`` is within 20 ps.

Bad inputs
----------

Each part of the check was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the fast Liberty view written with the slow SPEF, in a copy of the base's views
     - 520 of 1,226 fast comparisons beyond 60 ps, worst -207 ps at ``bgo_data[25]`` setup
   * - the slow shift view replaced by the ``func`` view, in a copy of the base's views (run 29)
     - fails at ``rst_n`` setup alone, the only port at which the modes differ: view 21.793 ns, block 16.366 ns
   * - the fast shift view written with the slow SPEF (run 29)
     - 520 of 1,226 fast comparisons beyond 60 ps, worst -207.2 ps at ``bgo_data[25]`` setup
   * - ``sultana_mdu_shift_typ.lib`` removed (run 29)
     - fails before any timing, on the missing view
   * - the abstract with its supply pins moved to TopMetal2
     - fails on the supply layer, the blockages and the use of TopMetal2
   * - the abstract with ``prv_valid`` and ``bgi_data[0]`` swapped
     - fails on the north pin order
   * - the block's own ``constraints/func.sdc`` in place of a written SDC
     - fails, since it sources the helper and names ``at_mean_arrival``

The views of a revision whose database changes after ``make views`` fail too. This happened once, as the ECO layout
was rebuilt between the two runs.

Constraints
-----------

The written SDC files were read in a plain OpenSTA session with the base's netlist view and slow SPEF, where
sign-off's helper is not defined. There was no warning, ``check_setup`` was clean, and the worst slacks matched
sign-off's at the slow corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SDC of the views
     - Setup, sign-off
     - Hold, SDC of the views
     - Hold, sign-off
   * - ``func``
     - 1.1528 ns
     - 1.1528 ns
     - 0.1977 ns
     - 0.1977 ns
   * - ``shift``
     - 16.3652 ns
     - 16.3661 ns
     - 0.1976 ns
     - 0.1976 ns

The written files keep the reference register chosen over all three corners (``u_classifier.new_state[88]``),
where sign-off's session at the slow corner takes ``u_classifier.new_state[138]``. The worst shift path starts at a
port, so it moves by the 1 ps between their arrivals.

Clock tree
----------

The clock check script ran on each final database with the views' slow and fast SPEF in place of the flow's
extraction. Its means equal sign-off's clock arrival (1.412 and 0.634 ns for the base). The integration notes give
its figures. On the ECO database it reports 12 leaves with more than six sinks, where the ECO's registers took the
spare inputs.

Not checked
-----------

- No view carries the transitions of ``scan_en``.
- No chip-level router has read the abstract, and no simulation ran on the view netlist.
- The GDS is the flow's own merge, copied. The SRAMs are in it as the kit's layouts and were not checked inside.
- Every timing figure with an SRAM on its path rests on the kit's Liberty of the SRAMs.
