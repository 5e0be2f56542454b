SRAM power from the pin states
==============================

Sign-off's power check weights each of an SRAM's Liberty power states by the product of the duties of ``A_MEN``,
``A_WEN`` and ``A_REN``, as if they were independent. A bank is enabled in 44% of the cycles at 588 cycles per CTU,
with reads and writes 22% each, and never reads and writes in one cycle, so that product takes a read or a write at
about a tenth of the cycles each rather than a fifth.

Run 79: every revision at both rates
------------------------------------

``make sram-power`` runs each revision's RTL on the bench's workload with every signal dumped, counts each macro's
clock edges by the state of its enables just before the edge, and takes the rising-edge energy of that state from the
macro's Liberty at sign-off's corner (typ_1p20V_25C), with the energy of every input bit change and the leakage. It
sets the figure beside sign-off's own power of the macros on each revision's final layout at the same workload. The
speed grade's sign-off figures were taken again on run 81's layout. The
base, the ECO revision and the low-power revision give the same counts at each rate, since no change touches the SRAM
accesses, and the compact revisions share their RTL with the base and the ECO revision. In mW:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cycles per CTU
     - Banks, sign-off
     - Banks, pin states
     - Neighbor SRAM, sign-off
     - Neighbor SRAM, pin states
   * - base, ECO, low-power
     - 258
     - 69.15 to 69.16
     - 85.13
     - 0.135
     - 0.129
   * - base, ECO, low-power
     - 588
     - 18.15 to 18.16
     - 39.22
     - 0.097
     - 0.094
   * - compact, compact ECO
     - 258
     - 69.18
     - 85.13
     - 0.135
     - 0.129
   * - compact, compact ECO
     - 588
     - 18.17
     - 39.22
     - 0.097
     - 0.094
   * - speed grade, 150 MHz
     - 258
     - 86.43
     - 106.40
     - 0.168
     - 0.161
   * - speed grade, 150 MHz
     - 735
     - 15.67
     - 39.52
     - 0.113
     - 0.110

At 588 cycles the banks' 39.22 mW are 35.85 mW of clock edges by state (2,560 reads at 49.6 pJ and 2,560 writes at
63.4 pJ a bank in 11,627 cycles) and 3.36 mW of input changes, almost all ``A_DIN``. The plan's earlier 35.9 mW was
the first part alone. Sign-off's method on the same duties gives 14.7 mW of clock edges, and its 18.15 mW adds the
pins and about 0.08 mW of ``A_DOUT`` nets.

The script fails on a macro that lacks one of its Liberty pins in the dump (``tests/cases/sram_power/missing_ren.vcd``),
on a Liberty state that no power group or two groups cover, and on a run at another period than the revision's.

Not covered: the pin states come from a zero-delay RTL run, not the netlist, and have no ``A_DOUT`` net switching; both
figures rest on the SRAMs' typical-only Liberty.

Run 91: the memory derivative
-----------------------------

The same measure on ``sultana_mdu_m512``'s RTL and final layout, with its six 512x64 banks, in mW:

.. list-table::
   :header-rows: 1

   * - Cycles per CTU
     - Banks, sign-off
     - Banks, pin states
     - Neighbor SRAM, sign-off
     - Neighbor SRAM, pin states
   * - 513, sign-off's workload
     - 43.60
     - 54.35
     - 0.10
     - 0.10
   * - 588
     - 34.93
     - 47.83
     - 0.10
     - 0.09

Each 512x64 bank reads and writes 256 times a CTU, twice as often as a 256x64 bank, at 68.9 pJ a read and 80.0 pJ a
write against 49.6 and 63.4 pJ. The six banks thus take 229 nJ a CTU against the twelve banks' 174 nJ, 32% more. A
bank is read or written in 86% of the cycles at 588 cycles per CTU, so sign-off's product of the duties comes closer
to the pin states here than in the base, where the banks were enabled in 44% of the cycles.
