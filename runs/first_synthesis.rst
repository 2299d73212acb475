First synthesis and the choice of NPEAK
=======================================

The first synthesis of the complete RTL ran at the planned peak-list length ``NPEAK`` = 16, at commit
``edfc053`` with ``rtl/pur_pkg.sv`` set to 16, and again at 12 on the same commit. Cells are counted as
sign-off's size check counts them (``signoff run --only size``: buffers and ties aside), and per unit
from the synthesized netlist's hierarchy (``build/dundee_pur/reports/units.rpt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 16
     - Flip-flops at 16
     - Cells at 12
     - Flip-flops at 12
   * - ``u_ingress_a``
     - 1,503
     - 373
     - 1,486
     - 373
   * - ``u_ingress_b``
     - 1,803
     - 409
     - 1,801
     - 409
   * - ``u_pairgen``
     - 626
     - 116
     - 638
     - 116
   * - ``u_binner``
     - 1,557
     - 226
     - 1,554
     - 226
   * - ``u_router``
     - 964
     - 217
     - 980
     - 217
   * - ``u_bank0`` .. ``u_bank3``
     - 3,448
     - 1,059
     - 3,485
     - 1,059
   * - ``u_peakfind``
     - 2,327
     - 1,011
     - 2,327
     - 1,011
   * - ``u_peaklist``
     - 8,159
     - 756
     - 6,052
     - 596
   * - ``u_matcher``
     - 20,641
     - 1,632
     - 15,635
     - 1,300
   * - ``u_resout``
     - 41
     - 41
     - 41
     - 41
   * - ``u_regs``
     - 2,291
     - 511
     - 2,288
     - 511
   * - top level
     - 139
     - 4
     - 139
     - 4
   * - all cells (``synth_cells``)
     - 43,499
     - 6,355
     - 36,426
     - 5,863
   * - size check (``logic_cells``)
     - 40,743
     -
     - 34,165
     -

The peak list and the matcher scale with ``NPEAK``, by about 1,650 cells a step between 16 and 12. The
matcher came out above the plan's 15,000 cells at 16 because each peak merges a whole beat of four
distances into its two kept candidates in one stage. At 16 the design is 27% over the planned 32,000
cells, and at 12 it is 7% over. Every other length lies further from the plan, so ``NPEAK`` is set to
12 (commit ``2b47216``), the nearest that the specification accepts. The list length does not change
throughput, and the bench's workload run still shows one crossing every 256 cycles.

Cell area is 665,193 um2 at 16 and 576,924 um2 at 12, without scan and without the 770,133 um2 of
macros. The synthesis slacks in the run table (-1.16 ns and -1.05 ns) are estimated with fan-out
wires and no repair, and are not a timing result.
