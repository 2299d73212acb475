First routing
=============

Global and detailed routing were first run on the clock-tree database of the trial stages, with Metal2
to Metal5 for signals and the layer adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5).
Global routing was judged by its congestion report, detailed routing by the router's own check. The
fixes landed in ``f072969``, ``000c372``, ``2957f0c`` and ``226d825``.

Shorts at the east stacks
-------------------------

Detailed routing ended with 146 violations, all Metal1 shorts of the supply rails::

   Violations left: 146 Short on Metal1.
     5 at ( 1346.40 22.68 ) - ( 1346.40 38.02 ): pins or wires hemmed in by obstructions or supply wires
     Cells under those on the low layers: 4 RM_IHPSG13_2P_256x32_c2_bm_bist.

The east stacks stand on the site grid, so the rows beside them ended exactly at their left edge, and
each Metal1 rail touched the macro's Metal1 obstruction. The west stacks end off the grid and left a gap.
The rows now stop 1 um short of a macro's side. Detailed routing then ended with no violation.

Congestion
----------

The first global route of the repaired tree database went over the adjusted capacity on 35 gcell edges
(41 tracks), all of them vertical, in two places: the foot of the north-east stack, where the matcher's
north arm meets its east arm, and the peak list's rows in the centre. Most of these edges had a capacity
of 5 to 10 tracks against 17 elsewhere. They lay under the TopMetal1 stripes, whose via stacks down to
every Metal1 rail were as wide as the stripe (4 um) and closed every vertical Metal2 and Metal4 track
beneath it. Each change below was judged at global route.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over
     - Tracks over
   * - start
     - 35
     - 41
   * - via stacks 4 cuts wide
     - 10
     - 10
   * - placement sees the router's layer adjustments
     - 6
     - 7
   * - via stacks 2 cuts wide
     - 4
     - 4
   * - matcher join held to 30% cell density (40 x 40 um)
     - 2
     - 2
   * - every net routed alike, not by timing
     - 0
     - 0

Two cuts still carry far more than a rail's share of the current, and the static drop at sign-off was
0.19% at the first whole sign-off (``a506660``) and 0.133% at ``04f66ab``. Routing by timing had kept the worst paths' nets short through the peak list's rows, and after
the stage's repairs 38 edges were over, against 2 with every net alike. The stage's setup WNS on global
routes went from +0.67 ns to +0.95 ns.

Later RTL of the bank and the matcher left 1 to 3 edges over, by one track each, in the peak list's rows.
So did every further trial: Metal2 at 0.6 and at 0.5, a placement density of 0.6 with the centre sized
for 50%, and a second full global route after the repairs. The router stops when every edge over its
adjusted capacity still has free tracks::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

and stops with an error where an edge lacks tracks, as it did with signals on Metal2 and Metal3 alone::

   [ERROR GRT-0116] Global routing finished with congestion.

The stage therefore lets the router judge overflow, and records the edges that it accepts over the
adjusted capacity. Detailed routing took 4 s and ended with no violation after every one of these
global routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Detailed route violations
     - 146
     - 0
   * - Global route, edges over the adjusted capacity
     - 35
     - 0 to 3, all with free tracks
   * - Antenna violations after detailed routing
     - 0
     - 0

Not judged here: the global route with Metal1 as a signal layer, which adds horizontal tracks where the
overflow was vertical.
