Closure under the updated limits
================================

These runs hold the signed-off baseline and ECO to the limits as they now stand, with the outline goal
and the planned size of 32,000 cells, and close the gaps that were still open in the checks. The RTL
stays frozen at ``569e2d3``.

GDS merge
---------

The merge in ``flow/gds.py`` used to pass the LEF paths on as given. The LEF/DEF reader resolves a
relative path from the DEF's folder and only warns about a file that it cannot open, so one ECO GDS was
once streamed without cell layouts or vias. The script now stops with an error on any of these, before
it writes anything:

* a LEF, cell layout, DEF or layer map that does not exist (paths are made absolute first);
* a master of the DEF's ``COMPONENTS`` that no cell layout holds (the reader would draw the LEF's
  abstract in its place);
* a via of the routing that neither a LEF nor the DEF defines, seen as a missing or empty ``VIA_`` cell.

Each was seen to stop the merge of the baseline's final DEF:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - technology LEF path misspelt
     - ``input files not found: .../sg13g2_tech_missing.lef``
   * - SRAM layout left out of the cell layouts
     - ``masters without a cell layout: RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - technology LEF left out
     - ``vias without a definition: Via1_XY Via1_YY Via1_s Via2_YX Via3_XX ...``
   * - DEF via ``via1_2_4000_440_1_2_410_410`` renamed in ``VIAS``
     - ``vias without a definition: via1_2_4000_440_1_2_410_410``

The change draws no shape. KLayout's ``strmcmp`` found the GDS streamed by the new script from the
baseline's final DEF of ``04f66ab`` equal to the signed-off one, object by object (exit 0), and the
same for the ECO (the files differ only in the header's date). Comparing the baseline's GDS with the
ECO's, as a check that the comparison sees a change, gave exit 1 and 552,845 lines of differences.

The kit's extra rules and density
---------------------------------

The sign-off leaves the kit's extra DRC rules out, as a release of over 10,000 cells does, and its
density rules are off by default. ``signoff/dundee_pur_xdrc.toml`` turns both on for the baseline and
``signoff/dundee_pur_eco_xdrc.toml`` the extra rules for the ECO. Both ran with ``--only drc`` on the
signed-off GDS of ``04f66ab``, each with its own ``--out``, side by side on this machine:

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Time
     - Result
   * - Baseline
     - 862 rules, main and extra, and density
     - 1,316 s
     - 0 markers of the main and extra rules; 13 density rules broken, all of them minimum density
   * - ECO
     - 862 rules, main and extra
     - 1,269 s
     - 0 markers
   * - ECO, second run
     - 862 rules, main and extra, and density
     - 1,258 s
     - 0 markers of the main and extra rules; 13 density rules broken, all of them minimum density

No maximum-density rule is broken, so nothing in the layout needs a change. The block carries no metal
fill, and its densities over the whole outline are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 32.99%
     - 35% to 55% (``AFil.g``)
   * - GatPoly
     - 22.96%
     - at least 15%
   * - Metal1
     - 25.51%
     - 35% to 60% (``M1.j``); 25% in every 800 um window (``M1Fil.h``, 4 windows short)
   * - Metal2, Metal3, Metal4
     - 14.88%, 17.64%, 16.12%
     - 35% to 60% (``M2.j`` to ``M4.j``); 25% in every 800 um window (15 windows short on each)
   * - Metal5
     - 8.52%
     - 35% to 60% (``M5.j``); 25% in every 800 um window (15 windows short)
   * - TopMetal1
     - 9.97%
     - 25% to 70% (``TM1.c``)
   * - TopMetal2
     - 0%
     - 25% to 70% (``TM2.c``)

Every broken rule is a minimum that only the chip's fill can meet, so the integration notes give the
fill as the chip's obligation, with the areas where it may go. The ECO's configuration was then given
the density rules too and run again (1,258 s). It broke the same minimum rules and no maximum one, with
densities within 0.4 points of the baseline's (Activ 33.33%, Metal1 25.85%, Metal2 14.92%, Metal3
17.70%, Metal4 16.14%, Metal5 8.58%, TopMetal1 9.97%), and two 800 um windows of Metal1 short instead
of four.

ECO corners
-----------

The ECO's configuration had given the updated kit's nominal extraction rules to all three corners,
where the baseline's corners take the installed kit's rules with max RC at the slow corner and min RC at
the fast one (capacitance times 1.12 and 0.88). The ECO's sign-off of ``04f66ab`` thus timed the same
408.6 pF of wire at every corner. ``flow/rc_corner_rules.py`` now writes the max and min rules of the
updated kit (``make rc-corners``) and the ECO's slow and fast corners take them. The timing groups of
the ECO's sign-off on the same layout (``--only corners,parasitics,slack``) then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal RC at every corner
     - Max and min RC
   * - Setup WNS, slow corner
     - +1.220 ns
     - +0.972 ns
   * - Hold WNS, fast corner
     - +0.088 ns
     - +0.077 ns

Sign-off under the updated limits
---------------------------------

``make signoff`` at ``19df250`` (layout of ``04f66ab``, GDS streamed again by the new merge script)
ran both sign-offs under the updated limits and then every project check. It took 29 minutes on 8
threads and ended with exit 0::

   PASS  size         2 of 2 items passed, 6 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  size         2 of 2 items passed, 7 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Baseline
     - ECO
   * - ``size``, logic cells (buffers and ties aside)
     - 48,000 (1.5 x the planned 32,000)
     - 34,466
     - 35,535
   * - ``goals``, die area
     - 2,940,000 um2
     - 2,940,000 um2
     - 2,940,000 um2
   * - ``goals``, crossing cycles and latency
     - 256 and 640 cycles
     - 256 and 560
     - 256 and 560
   * - Setup WNS, slow corner
     - 0 ns
     - +0.979 ns
     - +0.972 ns
   * - Hold WNS, fast corner
     - 0 ns
     - +0.092 ns
     - +0.077 ns
   * - Static drop
     - 3%
     - 0.133%
     - 0.134%

Every figure equals the one recorded in ``runs/signoff.csv`` to its last digit, so no new record was
written. The project checks (check-targets, scan-sim, xprop-sim, counter-sim, antenna-strict,
eco-check, eco-scan-sim and check-models) all passed in the same run. The stricter antenna deck also
ran on the ECO's GDS on its own (``make antenna-strict`` with the ECO's GDS), with 0 markers.
