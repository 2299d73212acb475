Trial placement at NPEAK 12
===========================

The first full-size placement ran the flow through detailed placement (``make place``) at commit
``edfc053``, on the trial outline of 2,070 x 1,380 um. The scan flip-flops were swapped in after the
floorplan and the eight chains stitched after global placement, and the clock gates are in. Timing is
at ``slow_1p08V_125C`` in ``func`` with 5% OCV and the specification's uncertainty, ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, ``clk_core``
     - +0.48 ns
   * - Setup TNS
     - 0
   * - Hold WNS (before any hold repair)
     - -0.28 ns, at the SRAM data inputs
   * - Setup WNS in ``shift``
     - +18.73 ns
   * - Cells after placement
     - 41,228
   * - Scan chains
     - 8 of 732 or 733 flip-flops

The worst paths are all in the matcher::

   u_matcher.second_distance[33]/D   required 6.69  arrival 6.21  slack 0.48   candidate merge
   u_matcher.distance[22]/D                                       slack 0.59   beat select to distance
   u_matcher rec_data                                             slack 0.59   greedy step to record
   u_matcher.first_distance/D                                     slack 0.63   greedy loop

The SRAM read into its capture flip-flops has +1.10 ns, the SRAM inputs +2.5 ns, the vertex inputs
+1.93 ns and ``vtx_ready`` +1.83 ns. The target of this stage, WNS no worse than -0.36 ns, is met with
no RTL change. The 0.36 ns margin that the kit update needs on every ``clk_core`` group after routing
was not yet shown here, and the matcher's three non-loop paths were then pipelined (run record
Matcher pipelining).

Region utilization after placement (``scripts/check_floorplan.tcl``), all under the 60% bound:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area um2
     - Placeable um2
     - Fill
   * - west (ingress A, pair sequencer, binner)
     - 75,158
     - 312,420
     - 24.1%
   * - router
     - 21,698
     - 90,804
     - 23.9%
   * - centre (peak finder, peak list)
     - 175,752
     - 305,664
     - 57.5%
   * - matcher
     - 240,159
     - 594,764
     - 40.4%
   * - east (ingress B)
     - 41,372
     - 104,520
     - 39.6%
   * - south (registers, results)
     - 53,117
     - 218,160
     - 24.3%
   * - bank channels
     - 23,008 to 24,253
     - 57,826
     - 39.8% to 41.9%

The floorplan check passes: four corner stacks with copy 0 in R0 over copy 1 in MX and an 80 um
channel, no cell in a macro halo, every pin on its edge within its spine, signals on Metal2 to Metal5,
and ``scan_en`` on a buffer tree. It was seen to fail on a copy of the placed DEF with ``hita_sof``
moved to the east edge. ``signoff run --early`` passes in both modes, and the placed netlist was
proved equal to the RTL (scan held off).

Not yet checked here: clock tree, routing, parasitics and hold repair. The centre is the fullest region
at 57.5%, close to its bound, and the west and south arms have room to take some of it.
