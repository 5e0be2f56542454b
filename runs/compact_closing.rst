Compact derivative: routed, signed off and released
===================================================

Runs 38 to 43 in the table. The layout is that of run 37 (see the record of the compact floorplans), with one
stage added after detailed routing.

Run 38: a port without a buffer
-------------------------------

A sign-off run on the routed layout of run 37 passed everything that it ran but one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 78 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: prv_data[106]

Port buffering in global placement had put 413 input buffers in the compact against 432 in the base, and the repair
after it buffered all the inputs that it skipped but ``prv_data[106]``, which drove its hold register's D pin
straight from the pin. The stage scripts are the base's and stay as they are, so the compact's flow gained a scripted
ECO stage on the routed database, ``5_3_eco`` (``flow/compact_eco.tcl``). It puts one buffer in front of every input
that switches and reaches its logic without one, legalizes only the new cells, and routes only the touched nets:

.. code-block:: text

   ECO port prv_data[106]: buffer port_buffer_prv_data_106_16465 before 1 loads
   ECO port buffers added: 1
   [INFO DRT-0199]   Number of violations = 0.

The stage then runs the detailed route's checks, and the final stage fills and extracts as for the base. The
sign-off run on this layout passed every check but the record, which needs a first recorded run, and every own
check of the compact passed: floorplan on the placed and the routed layout, clock, Metal5 straps, four-state reset
on the routed netlist, scan shift through every chain and SRAM read timing.

Flow against sign-off
---------------------

The compact's flow reads sign-off's extraction corners, capacitance at 1.12 at the slow corner and 0.88 at the fast
one, in its estimates before routing and on its extracted wires. Its last slack after routing came within 5 ps of
sign-off's at setup and 18 ps at hold, where the base's flow, which reads 1.0 at both corners, is 40 ps off at hold:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - base (runs 13, 23)
     - +1.17 ns
     - +1.153 ns
     - +0.07 ns
     - +0.032 ns
   * - compact (run 38)
     - +1.17 ns
     - +1.175 ns
     - +0.09 ns
     - +0.108 ns

Compact against base
--------------------

Sign-off's figures of run 41:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - die
     - 3,919,474 um2
     - 2,734,493 um2
   * - cells, macros over the core after routing
     - 50.4%
     - 72.5%
   * - placed cells, cell area
     - 41,185, 765,626 um2
     - 40,785, 763,186 um2
   * - signal wire, Metal2 to Metal5
     - 3.156 m: 0.577, 1.002, 0.759, 0.818
     - 2.965 m: 0.525, 0.911, 0.698, 0.832
   * - vias
     - 306,245
     - 318,504
   * - wire capacitance, slow corner
     - 519.3 pF
     - 521.4 pF
   * - power at 258 cycles per CTU: total, switching, clock
     - 131.03, 20.42, 12.08 mW
     - 129.45, 19.37, 11.38 mW
   * - power at 588 cycles per CTU (runs 27 and 40)
     - 65.60 mW
     - 64.53 mW
   * - clock arrival at the port registers, skew, slow corner
     - 1.41 ns, 0.180 ns
     - 1.30 ns, 0.149 ns
   * - static drop, worst rail
     - 0.113%
     - 0.115%

The signal wire is 6% shorter, since the center column is 461 um narrower and the logic sits closer to the channel
mouths. All of the saving is on Metal2 to Metal4; Metal5 carries 14 mm more, as the plan expected of the crossings at
the fields' inner edges. The wire's capacitance is not lower, because the shorter wire lies more densely, with 4% more
vias and more coupling between neighbours, so the switching power falls by only 1.05 mW. The clock tree is shorter
(0.11 ns less arrival), which saves 0.70 mW. The SRAMs' 69.3 mW is the same in both. The drop stays at the base's
level, below the plan's estimate of 0.16% that scaled it with current density alone, since the shorter TopMetal1
straps and the grid's unchanged pitches spread the same current over shorter paths.

Runs 39 and 40: views and paced power
-------------------------------------

``make views`` wrote the compact's views as the base's, and ``make views-check`` timed them in both modes at all three
corners against the routed block:

.. code-block:: text

   PORTS sultana_mdu_compact func slow input setup: 431 ports, worst -44.7 ps at prv_data[112] (block 3.409 ns, view 3.364 ns), 15 over 20 ps
   PORTS sultana_mdu_compact func slow output setup: 182 ports, worst -6.6 ps at bgo_data[2] (block 1.604 ns, view 1.598 ns), 0 over 20 ps
   VIEWS CHECK PASS sultana_mdu_compact

The inputs beyond 20 ps are ``prv_data`` bits whose hold registers stand by the banks in a channel, so their nets are
long and the view holds each as one capacitance at the pin. Sign-off's power check with the workload paced to 588
cycles per CTU gave 64.53 mW (run 40).

Runs 41 to 43: clean sign-off and release
-----------------------------------------

``make signoff`` in a clean clone of commit 9f9b157 rebuilt the base, the ECO revision and the compact from the RTL
and ran the sign-off command on each with ``--record``, then every own check of each. It took 24 minutes on
8 threads:

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS sultana_mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sultana_mdu_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The compact's faults check planted a wrong north strip in its settings (floorplan check), a Metal5 strap moved one
row (strap check) and a cut scan enable (scan shift), and each was caught. The base's and ECO revision's figures
equal run 23's. The compact's became its row in the record.

``make release`` in the same clone, then at commit 18755c9, which adds the compact's recorded figures and the
integration notes, ran the sign-off command with its release bars on all three configurations against those figures,
and every own check again. It took 22 minutes (run 42):

.. code-block:: text

   SIGNOFF PASS sultana_mdu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sultana_mdu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sultana_mdu_compact: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off's DRC runs the kit's main rules (590 rules). Run 43 ran its extra rules once on the compact's GDS of run 38,
which run 41 rebuilt alike, from a copy of the configuration with ``extra_rules = true``::

   signoff run COPY --only drc --out build/compact/drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 948 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

All 862 rules find no marker. The density rules were not run on the compact; they fail on the base for want of fill
(run 28), which the chip adds.

Not checked
-----------

- The density rules on the compact's GDS, and fill.
- A functional change on the compact: the room for one is measured by the floorplan check, not tried.
- The SRAMs are black boxes in DRC and LVS, and the figures with an SRAM on the path are estimates, as for the base.
