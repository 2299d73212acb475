Setup loss from release 1.0 to 1.1
==================================

Setup slack in ``func`` at the slow corner fell from +0.979 ns to +0.860 ns in the baseline and from
+0.972 ns to +0.770 ns in the ECO between release 1.0 (``3c98b3d``) and release 1.1 (``da01a2d``). The
RTL is the same, and the synthesised netlists of the two release runs are byte for byte equal. The flow
differs only in the spare groups placed after global placement and the decap inserted before detailed
routing. We traced the loss on the layouts of the two release runs and made no layout change.

We re-timed the four sign-off layouts of the release runs (``build/signoff/release_base`` and
``build/signoff/release_eco`` of each) with OpenROAD's timer. Each run used the sign-off's own database
and slow-corner SPEF, ``constraints/func.sdc`` of its commit, propagated clocks and OCV with the SDC's
derates. The figures match the recorded ones: +0.9793, +0.9719, +0.8595 and +0.7703 ns, with slow-corner
hold at +0.191, +0.252, +0.250 and +0.234 ns. The same paths were then timed with the flow's own
extraction (``final/dundee_pur.spef``), with placement parasitics, and on the placement, clock tree and
global route databases of both releases, which the router wrote out as DEF for this.

Cause
-----

The worst path is not the same path. All four worst paths end in the peak-list merge
(``u_peaklist.list_peaks``), but each release's worst path has more than 0.3 ns to spare in the other
release. The worst endpoint of 1.0 was ``list_peaks[219]``, and ``list_peaks[204]`` stood fifth at
+1.025 ns, so the merge into ``list_peaks[204]`` that the run record Release 1.1 names was not the 1.0
worst path. The loss is in the cell delays of the data path. Wire RC delay stays under 0.09 ns on every
worst path, and on the same path the clock terms (skew and reconvergence credit) change by less than
0.05 ns, in favour of 1.1.

The path that limits 1.1, ``list[63]`` into ``list_peaks[204]``, had +1.097 ns in 1.0 and lost 0.237 ns.
Its data path is 0.286 ns longer, and 0.486 ns of that is in the merge select between ``_05712_`` and
``_08753_``. In 1.1 the worst branch runs through the synthesised ``_08644_`` (``inv_2``) and ``_08657_``
(``nand2b_1``) and the repair buffers ``rebuffer4908`` and ``rebuffer5025``, with ``_08658_`` between
them. In 1.0 the repair at the clock tree stage had rebuilt that NAND of ``_02895_`` and ``_00273_`` as
one ``nand2_2`` (``remap12304``) and an inverter, so the same branch had +1.360 ns at sign-off. In 1.1 the
repair rebuilt the other branch instead. ``_08646_``, on the 1.0 worst branch, is gone, and the branch
through ``_08746_`` now has +1.762 ns. The 1.0 worst path, ``list[42]`` into ``list_peaks[219]``, gained
0.324 ns in the same way, through different buffering after ``_08344_``.

The loss enters at the clock tree stage. At placement both releases time ``list[63]`` into
``list_peaks[204]`` alike. After the clock tree stage, 1.1 is 0.219 ns behind. Global routing, decap and
detailed routing add 0.018 ns to that (table below).

The spare groups set this off. The layouts of both releases are byte for byte equal up to the scan
stitch (``5_global_place`` and ``6_scan_stitch``). ``flow/spares.tcl`` then drops the 12 cells of each
group on one point in a register cluster, and the legaliser after ``repair_design`` moved 3,598 of the
41,899 shared cells (8.6%). Within 10 um of a group 85% of the cells moved, by 3.4 um on average,
against 2.5% of the cells 50 to 100 um away. In ``u_peaklist`` 3.6% of the cells moved, by 0.10 um on
average. The cells of the worst paths did not move at all, and the nearest group lies 27 to 37 um from
them. The placed netlist is the same except for 6 rewired and 101 resized cells and one hold buffer.
From this slightly different input, the clock tree came out different (1,030 buffers against 1,012).
Its latency is 0.12 ns lower on average, and the spread over the ``u_peaklist`` registers grew from
44 ps to 138 ps. The repair at the clock tree stage also took
a different course. It removes, inserts and resizes thousands of cells and rebuilds some hundreds of
logic cones, so a small change in its input changes which cones it rebuilds.

The repair does not hold these paths, because it works to its 0.36 ns margin on placement parasitics.
There the peak-list paths stand at +1.3 to +1.8 ns after the clock tree stage and are not among the
worst. The sign-off extraction reads them 0.3 to 0.6 ns slower than that estimate, and 0.25 to 0.3 ns
slower than the flow's own extraction. So the sign-off WNS lies on paths whose slack no step steers,
and it moved with the repair's restructuring. With the flow's own extraction, the baseline's
worst path is the matcher's ``edge_vtx_z`` in both releases, at +1.067 ns and +1.054 ns.

Decap, routing and capacitance are not the cause:

* The decap is placed ``FIRM`` into free sites, and between global routing and the final layout it moved
  none of the 45,909 cells. It carries only Metal1 supply shapes, and signals route on Metal2 to Metal5.
* 17,078 nets that have the same pins on cells at the same places in both baselines are routed 0.07%
  longer in 1.1 (12,115 of them exactly as long). The 12,115 nets of equal routed length have 0.18% less
  sign-off capacitance in 1.1 (0.34% more in the ECO).
* With placement parasitics, which know no routes, ``list[63]`` into ``list_peaks[204]`` loses the same
  0.229 ns.
* The total routed wire grew 0.66%, but global routing had already grown 0.75% before the decap went in.
* None of the 200 extra hold buffers lies on a worst path.

The ECO of 1.1 lost more. Its baseline already had the path from ``sorted_height[24]`` into
``list_peaks[204]`` at +0.956 ns, 0.157 ns below 1.0. The 1.0 ECO then gained 0.161 ns on this path, and
the 1.1 ECO lost 0.186 ns. Of the 0.504 ns between the two ECOs, 0.348 ns is in the launch-side fanout
tree, which has two more ``buf_2`` stages in 1.1. One is ``fanout7028``, which drives ``rebuffer3006`` in
1.1 but not in 1.0, and the other is ``fanout14243``, which the ECO added. Another 0.110 ns is in the
select, where ``_08671_`` stayed at ``nand2b_1`` (``nand2b_2`` in 1.0) and the ECO's router took 259.5 um
for the net of ``_08673_`` (``u_peaklist._03234_``). That net has 155.0 um in the 1.1 baseline and
158.2 um in the 1.0 ECO, on a half-perimeter of 138 um. Its route goes out on Metal4 and Metal5 to
x = 1050.7 um, although the pins lie between 1089 and 1103 um. With placement parasitics the ECO path
loses 0.295 ns, so about 0.2 ns comes with the ECO's routes. The 1.1 ECO also widened the near-critical
tail, to 177 endpoints under 1.2 ns against 86 in its baseline, where the 1.0 ECO went from 101 to 91.

Worst paths
-----------

Sign-off timing, ``func``, slow corner, group ``clk_core`` (times in ns):

.. list-table::
   :header-rows: 1

   * - Term
     - Baseline 1.0 (``3c98b3d``)
     - Baseline 1.1 (``da01a2d``)
     - ECO 1.0 (``3c98b3d``)
     - ECO 1.1 (``da01a2d``)
   * - Startpoint
     - ``list[42]``
     - ``list[63]``
     - ``list[0]``
     - ``sorted_height[24]``
   * - Endpoint
     - ``list_peaks[219]``
     - ``list_peaks[204]``
     - ``list_peaks[141]``
     - ``list_peaks[204]``
   * - Launch clock latency
     - 1.755
     - 1.608
     - 1.847
     - 1.678
   * - Capture clock latency
     - 1.580
     - 1.477
     - 1.667
     - 1.543
   * - Skew, capture less launch
     - -0.175
     - -0.131
     - -0.180
     - -0.136
   * - Reconvergence credit
     - 0.047
     - 0.115
     - 0.155
     - 0.040
   * - Data path (stages)
     - 5.584 (18)
     - 5.794 (20)
     - 5.666 (19)
     - 5.804 (19)
   * - of it cells, wires
     - 5.548, 0.036
     - 5.727, 0.067
     - 5.577, 0.089
     - 5.748, 0.057
   * - Library setup time
     - 0.361
     - 0.384
     - 0.390
     - 0.383
   * - Slack
     - +0.979
     - +0.860
     - +0.972
     - +0.770
   * - Slack of this path in the other release
     - +1.303
     - +1.097
     - +1.478
     - +1.274

Uncertainty is 0.220 ns in every case. Here is the same path in both releases, stage by stage (cap in fF,
slew, cell delay and wire delay in ns). First the baseline, ``list[63]`` into ``list_peaks[204]``, 1.0
on the left::

   list[63]/Q        sdfrbpq_1 4  23.8 0.168 0.444 0.003 | list[63]/Q        sdfrbpq_1 4  28.4 0.163 0.464 0.003
   fanout7141/X      buf_2     3  20.6 0.084 0.216 0.002 | fanout7141/X      buf_2     8  47.4 0.135 0.273 0.005
   rebuffer3768/X    buf_2     8  49.3 0.166 0.244 0.009 | rebuffer3768/X    buf_2     8  49.3 0.139 0.264 0.006
   rebuffer2909/Y    inv_2     3  22.4 0.092 0.130 0.002 | rebuffer2909/Y    inv_2     3  23.8 0.102 0.130 0.002
   rebuffer11359/X   buf_1     7  34.4 0.185 0.257 0.003 | rebuffer11324/X   buf_2     7  35.3 0.126 0.221 0.003
   _05707_/Y         a221oi_1  1  14.6 0.378 0.441 0.001 | _05707_/Y         a221oi_1  1  12.7 0.206 0.231 0.001
   _05708_/Y         a221oi_1  1   9.3 0.187 0.201 0.001 | _05708_/Y         a221oi_1  1   7.1 0.245 0.246 0.000
   _05709_/Y         a221oi_1  1  10.8 0.306 0.287 0.001 | _05709_/Y         a221oi_1  1  11.6 0.214 0.179 0.001
   _05710_/Y         a221oi_1  1   7.4 0.163 0.169 0.001 | _05710_/Y         a221oi_1  1   7.7 0.248 0.257 0.001
   _05711_/Y         a221oi_1  1   5.1 0.205 0.205 0.000 | _05711_/Y         a221oi_1  1   5.4 0.141 0.139 0.000
   _05712_/X         a21o_2    5  47.6 0.167 0.300 0.003 | _05712_/X         a21o_2    5  42.1 0.149 0.355 0.003
   rebuffer4790/Y    inv_1     3  39.8 0.220 0.278 0.005 | _08644_/Y         inv_2     6  44.8 0.175 0.199 0.004
   rebuffer4789/Y    inv_2     5  58.7 0.214 0.273 0.004 | _08657_/Y         nand2b_1  3  52.7 0.377 0.394 0.004
   _08646_/Y         nor2_1    2  11.4 0.107 0.169 0.001 | rebuffer4908/X    buf_2     5  56.7 0.191 0.374 0.007
   fanout7355/X      buf_1     6  48.0 0.253 0.314 0.008 | _08658_/Y         inv_2     4  37.2 0.144 0.186 0.005
   _08743_/Y         a22oi_1   1   3.7 0.151 0.215 0.000 | rebuffer5025/X    buf_2     6  52.6 0.148 0.273 0.009
   _08746_/Y         nand4_1   1   5.2 0.162 0.228 0.000 | _08748_/Y         a221oi_1  1   5.8 0.218 0.296 0.000
                                                         | _08752_/Y         nand4_1   1   5.5 0.181 0.228 0.000
   _08753_/Y         nor2_1    2  67.5 0.871 0.758 0.011 | _08753_/Y         nor2_1    2  61.6 0.797 0.709 0.012
   _10784_/Y         a22oi_1   1   4.5 0.216 0.326 0.000 | _10784_/Y         a22oi_1   1   4.1 0.202 0.308 0.000

Then the ECO, ``sorted_height[24]`` into ``list_peaks[204]``::

   sorted_height[24]/Q sdfrbpq_1 3 23.9 0.169 0.449 0.001 | sorted_height[24]/Q sdfrbpq_2 5 45.8 0.188 0.506 0.004
   rebuffer3005/X    buf_2     6  57.7 0.193 0.303 0.011 | rebuffer3005/X    buf_2     3  22.5 0.090 0.228 0.002
                                                         | fanout7028/X      buf_2     6  44.6 0.155 0.236 0.007
   rebuffer3006/X    buf_2     8  46.6 0.158 0.290 0.002 | rebuffer3006/X    buf_2     4  22.0 0.087 0.214 0.001
                                                         | fanout14243/X     buf_2     5  31.8 0.115 0.204 0.002
   _06761_ to _06767_, seven AND-OR stages        1.532 |  _06761_ to _06767_, seven AND-OR stages        1.566
   _06768_/Y         a21oi_1   4  34.4 0.472 0.454 0.005 | _06768_/Y         a21oi_2   4  42.3 0.315 0.328 0.006
   _08671_/Y         nand2b_2  4  78.1 0.269 0.473 0.004 | _08671_/Y         nand2b_1  4  79.9 0.535 0.559 0.004
   _08673_/Y         inv_2     6  51.3 0.182 0.266 0.007 | _08673_/Y         inv_2     6  64.9 0.283 0.408 0.013
   _08750_/Y         a22oi_1   1   8.8 0.173 0.221 0.001 | _08750_/Y         a22oi_1   1   7.9 0.197 0.245 0.001
   _08752_/Y         nand4_1   1   5.0 0.175 0.246 0.000 | _08752_/Y         nand4_1   1   5.3 0.178 0.257 0.000
   _08753_/Y         nor2_1    2  61.9 0.800 0.711 0.009 | _08753_/Y         nor2_1    2  60.4 0.782 0.696 0.012
   _10784_/Y         a22oi_1   1   4.7 0.208 0.317 0.000 | _10784_/Y         a22oi_1   1   4.2 0.201 0.307 0.000

The synthesised cells of the worst paths stand within 1.5 um of their 1.0 places, except ``_06768_``
(5.2 um) and ``_08912_`` (4.3 um). The slowest stage into ``list_peaks[204]`` is ``_08753_``, a ``nor2_1``
that drives a net of 240 um half-perimeter in 0.7 ns. It is alike in both releases.

Where the loss arose
--------------------

Slack of the same paths at each stage of the baseline, in ns (ideal clocks at placement, propagated
after it, and the sign-off SDC throughout):

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - ``list[63]`` into ``list_peaks[204]``, 1.0 / 1.1
     - ``list[42]`` into ``list_peaks[219]``, 1.0 / 1.1
     - ``sorted_height[24]`` into ``list_peaks[204]``, 1.0 / 1.1
   * - ``7_place``, placement parasitics
     - +1.764 / +1.764
     - +2.067 / +2.067
     - +1.328 / +1.331
   * - ``8_cts``, placement parasitics
     - +1.697 / +1.478
     - +1.282 / +1.760
     - +1.658 / +1.524
   * - ``9_global_route``, placement parasitics
     - +1.710 / +1.481
     - +1.339 / +1.567
     - +1.664 / +1.519
   * - Final, the flow's extraction
     - +1.375 / +1.145
     - +1.255 / +1.547
     - +1.417 / +1.244
   * - Final, sign-off extraction
     - +1.097 / +0.860
     - +0.979 / +1.303
     - +1.114 / +0.956

The final layout timed with placement parasitics gives the ``9_global_route`` figures, because no cell
moves after global routing. In the ECO the path from ``sorted_height[24]`` reads +1.770 / +1.476 ns with
placement parasitics, +1.535 / +1.044 ns with the flow's extraction and +1.274 / +0.770 ns at sign-off.

The repair steps of the baseline, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0
     - Release 1.1
   * - Legaliser after ``repair_design``, total and mean displacement
     - 90,915 um, 2.2 um
     - 101,605 um, 2.4 um
   * - ``repair_timing`` at placement, cells resized
     - 1,055
     - 1,053
   * - Clock tree buffers, latency range
     - 1,012, 1,243 to 1,818 ps
     - 1,030, 1,169 to 1,660 ps
   * - ``repair_timing`` at the clock tree, buffers removed and inserted
     - 2,519 and 1,758
     - 1,963 and 1,370
   * - Same, cells resized, cones rebuilt, pins swapped
     - 3,453, 264, 87
     - 2,225, 376, 94
   * - Hold buffers at the clock tree and at global route
     - 218 and 365
     - 276 and 506
   * - Routed wire, global and detailed
     - 3,395,303 um, 2,491,406 um
     - 3,420,908 um, 2,507,957 um

Groups and top paths
--------------------

Setup WNS of each path group at sign-off, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Baseline 1.0
     - Baseline 1.1
     - ECO 1.0
     - ECO 1.1
   * - ``clk_core``
     - +0.979
     - +0.860
     - +0.972
     - +0.770
   * - ``path delay`` (clock crossings)
     - +1.299
     - +1.218
     - +1.157
     - +1.603
   * - ``asynchronous`` (recovery)
     - +1.721
     - +2.110
     - +1.769
     - +2.631
   * - ``clk_reg``
     - +9.947
     - +9.948
     - +10.093
     - +10.092

The loss is in ``clk_core``. The clock crossings of the baseline lost 0.081 ns but keep +1.218 ns.
Among the 12,659 endpoints of ``clk_core``, the slack change from 1.0 to 1.1 has a mean of
+0.006 ns with a spread (one standard deviation) of 0.26 ns in the baseline, and a mean under 0.001 ns
with 0.22 ns in the ECO. On average the block did not get slower, but its slacks were reshuffled by a
quarter of a nanosecond and the worst came out lower. Outside ``u_peaklist`` the worst endpoint hardly moved in the baseline (the matcher at +1.059 and
+1.051 ns). In the ECO it fell from +1.067 to +1.009 ns. For the ``u_peaklist`` endpoints under 1.6 ns in
both releases (241 in the baseline, 221 in the ECO), the mean slack fell by 0.073 ns and 0.122 ns.
Their data paths grew by 0.064 ns and 0.120 ns, and their clock terms changed by -0.009 ns and
+0.001 ns.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` top 20 endpoints
     - Baseline 1.0
     - Baseline 1.1
     - ECO 1.0
     - ECO 1.1
   * - Slack range
     - +0.979 to +1.122
     - +0.860 to +1.085
     - +0.972 to +1.109
     - +0.770 to +1.056
   * - In ``u_peaklist``, in ``u_matcher``
     - 15, 5
     - 12, 8
     - 7, 13
     - 13, 7
   * - Shared with the other release
     - 8
     - 8
     - 3
     - 3
   * - Endpoints under 1.2 ns, 1.3 ns
     - 101, 236
     - 86, 205
     - 91, 246
     - 177, 387
   * - ``u_peaklist`` endpoints under 1.3 ns
     - 38
     - 94
     - 39
     - 116

The first lines of the sign-off report of 1.1, against 1.0::

   1.0  u_peaklist.list_peaks[219]  0.9793   1.1  u_peaklist.list_peaks[204]  0.8595
        u_peaklist.list_peaks[206]  0.9890        u_peaklist.list_peaks[205]  0.8877
        u_peaklist.list_peaks[216]  1.0020        u_peaklist.list[204]        0.9292
        u_peaklist.list_peaks[217]  1.0066        u_peaklist.list_peaks[186]  0.9586
        u_peaklist.list_peaks[204]  1.0247        u_peaklist.list_peaks[146]  0.9722

Not checked
-----------

* We did not establish why the repair at the clock tree stage rebuilt the ``_08657_`` cone in 1.0 and
  the ``_08646_`` cone in 1.1. The stage writes one database after both the tree and its repair, so the
  tree's share cannot be told apart from the repair's.
* No layout was rebuilt with the spare groups alone or with the decap alone. Naming the spare groups as
  the trigger rests on the equal databases up to the scan stitch, the two scripts being the only flow
  change, and the decap going in after global routing.
* We did not find why the ECO's router detoured ``u_peaklist._03234_``, nor why the 1.1 ECO doubled the
  endpoints under 1.2 ns.
* Only ``func`` at the slow corner was traced. The fast corner lost 7 ps and 97 ps, and shift mode, hold
  and the typical corner were left alone.
* No recovery was tried. A repair that holds the peak-list merge to a margin read from the sign-off
  extraction, or spare cells placed on free sites rather than stacked on one point, would be the first
  things to try.
* The trace scripts are not committed.
