DRC with the extra rules
========================

The configuration runs DRC on the kit's main rules only (``extra_rules = false``), which the sign-off command allows
above 10,000 cells because the extra rules run on one core. Run 15 ran them once on the layout of run 13, from a copy
of the configuration with ``extra_rules = true``::

   signoff run COPY --only drc --out build/signoff_drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1663 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

The main and extra rules find no marker. The density rules were not run, and the SRAMs are black boxes, as in every
DRC run of the project.

ECO revision
------------

Run 25 ran the extra rules the same way on the ECO layout of runs 21 and 23, from a copy of the ECO configuration
with ``extra_rules = true``::

   signoff run COPY --only drc --out build/eco/drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1763 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

The ECO layout is clean on the main and extra rules too. The density rules were not run.
