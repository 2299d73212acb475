Whole sign-off of the routed baseline
=====================================

The flow ran from synthesis to GDS with ``make gds`` and the sign-off command ran on its DEF and GDS:
first on timing and layout alone, then whole. The passing whole run, on the flow and RTL of ``0692575``,
is row ``signoff_full2`` of the run table. Its excerpt and figures were later replaced by those of the
runs at the final outline. It took
6.5 minutes on 8 cores, with the kit's extra DRC rules left out as at a release.

Shift-mode hold and port buffers
--------------------------------

The first run on timing and layout (flow of ``226d825``) failed two checks::

   fail hold/shift/slow_1p08V_125C: -0.88101 ns (at least 0), u_regs.request_level$_DFFE_PN0P_/Q to
        u_regs.u_request_sync.first_stage$_DFF_PN0_/D; 103 of 12807 endpoints miss, by 21.73 ns in all
   fail port_buffers: 91 ports meet logic with no buffer or pad between: reg_ack, reg_addr[0], ...

In shift mode both clocks come from the tester in phase, so the paths from the register clock into the
core are timed for hold. The register clock's tree is 0.35 ns deep and the core clock's 1.67 ns, and
the flow had repaired hold in functional mode alone, where these paths are false for hold. From the
clock tree on, every stage now times and repairs both modes at both corners. The same run showed that
no step put a buffer on the ports: placement now calls ``buffer_ports`` before its first repair.

The N-well under the south stacks
---------------------------------

The first whole run (flow of ``a506660``) failed DRC on two markers::

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
        at (1697.34, 238.98) in dundee_pur, (372.24, 238.98) in dundee_pur

Each marker runs the width of a south stack's upper macro. Its N-well reaches 0.2 um below its outline,
and the row under it, at 1.5 um, is of N orientation with its N-well on top, which left 0.9 um of P-well
between them. The rows now keep 2 um from every macro edge (in x too, where the next trial still showed
the corners). The same run failed ``rtl`` on 24 matcher registers, because the matcher's RTL changed
in the working tree during the run; the next run, on unchanged sources, proved them. ``record`` failed
for want of a row in ``runs/signoff.csv``, which ``--record`` then wrote.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First timing run
     - Passing run
   * - Setup WNS, ``func``, slow corner
     - +1.09 ns
     - +0.95 ns (peak list merge)
   * - Hold WNS over both modes and corners
     - -0.88 ns (shift)
     - +0.077 ns (fast corner, macro inputs)
   * - Port register spread from the clock's mean
     - 0.08 ns
     - 0.10 ns
   * - Clock slew at registers, typical
     - 57 ps
     - 54 ps
   * - Static drop
     - 0.19%
     - 0.14%
   * - Power (workload)
     - 49.6 mW
     - 50.1 mW
   * - DRC markers, router violations, antennas
     - not run, 0, 0
     - 0, 0, 0

Every ``clk_core`` group keeps the 0.36 ns that the kit update needs: the worst core path is the peak
list's merge at +0.95 ns, the crossing bounds +1.28 ns, the macro read +1.42 ns in the flow's own
extraction. The flow's nominal extraction read the same design at +1.15 ns setup and +0.088 ns hold, so
sign-off's maximum RC costs some 0.2 ns on the wire-heavy merge, and hold agrees within 12 ps.

The drop was analysed with the chip's TopMetal2 straps 75.6 um apart on each net, crossing the block's
TopMetal1 stripes at 945 points (``flow/power_sources.py``). The extra DRC rules were not run.
