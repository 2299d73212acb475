Closure under the updated limits
================================

These runs hold the signed-off baseline and ECO to the limits as they now stand and clear the
findings of a reading of the landed design. The RTL stays frozen at ``569e2d3``.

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
