ECO for the kit update
======================

The ECO runs on the routed baseline with the updated kit from ``make kit``. The layout is that of
``make signoff`` at ``04f66ab``, whose baseline pads every drive-1 buffer and inverter with a free
site. The ECO took about a minute on 8 threads, and ``signoff run signoff/dundee_pur_eco.toml`` passed
whole (31 checks; 30 passed in the run with ``--record``), as did the baseline's run and the project
checks of that commit. Its corners were later given max and min RC (run record Closure under the
updated limits, section ECO corners), and the sign-off figures below are from that timing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline, installed kit
     - Baseline with the cells replaced, updated kit
     - ECO, updated kit
   * - Setup WNS, ``func``, slow corner
     - +0.979 ns (sign-off)
     - +0.910 ns (global routes)
     - +0.972 ns (sign-off)
   * - Hold WNS, both modes and corners
     - +0.092 ns (sign-off)
     - -0.160 ns (global routes)
     - +0.077 ns (sign-off)
   * - Hold-buffer area (cells named ``hold*``)
     - 6,265.1 um2
     - 6,675.2 um2
     - 10,104.4 um2
   * - Banned instances
     - 11,222 (6,462 ``inv_1``, 4,511 ``buf_1``, 249 ``dlygate4sd3_1``)
     - 0
     - 0
   * - Static drop
     - 0.133%
     -
     - 0.134%
   * - Power (workload)
     - 49.50 mW
     -
     - 49.89 mW

The stage summary (``build/dundee_pur_eco/reports/eco_summary.txt``) read::

   baseline                         hold buffers   6265.1 um2  banned 11222
   replaced, updated kit            setup   0.910 ns  hold  -0.160 ns  hold buffers   6675.2 um2  banned     0
   repaired, global routes          setup   0.979 ns  hold   0.150 ns  hold buffers  10104.4 um2  banned     0
   cells: 44596 baseline standard cells, 11222 replaced, 23 moved (1 of them grown over their old sites), 0 removed, 11572 changed in all, 16954 nets to route again
   route drc 0 antennas 0

Setup held on the updated kit. The worst path is again the peak-list merge into ``list_peaks``, at
+0.972 ns against the baseline's +0.979 ns: its drive-1 cells became drive-2, which made up for the
10% more wire capacitance. With the nominal extraction at every corner, as first signed off, it had
read +1.220 ns on the matcher's ``replay`` into ``distance``. Hold fell to -0.160 ns at global route
once the shorter delay cells and stronger drivers were in. Hold repair inserted buffers and resized
cells (302 cells added and 38 resized in all), and its 0.15 ns margin left +0.077 ns at sign-off, on
bank 0's ``modify_increment`` into its SRAM at the fast corner with min RC.

Placement
---------

::

   pass banned cells: 0
   pass placement kept: 44574 of 44596 standard cells (99.95%, at least 90%); 44573 (99.95%) at their old origin

Sign-off's ``frozen`` check gave 23 cells moved, 302 added, 38 resized and 16,429 nets rerouted, and
kept the ports, pins, pin order, outline and logic with 0 changes.

The first ECO ran on the baseline of ``cabf38c``, which had no padding. There 6,555 of the 11,189
growing cells had no free site east of them. Left to the detailed placer, they made it move 5,506
cells, of which only 837 stayed over their old sites, so 89.6% of the standard cells kept their place
by the count above. Letting a grown cell step one site west where that site was free raised this to
91.9%, but only 87.1% of the cells kept their exact origin, and sign-off counted 5,784 moved. That
ECO still signed off (setup +1.118 ns, hold +0.068 ns). Because a grown cell must either move or move
its neighbour, no ECO could keep 90% at their origin from that placement. The baseline was then
re-placed with a free site east of every drive-1 cell (run record Sign-off at the final outline), and the ECO on it
moves 23 cells.

Sign-off
--------

``equiv`` compares the ECO's netlist with the RTL synthesized on the updated kit (37,902 cells in
all, 35,535 by the size check).
``drc`` and ``lvs`` read the GDS merged with the updated kit's LEF, and the scan shift of the ECO's
netlist kept all 13,336 bits.

The first ECO sign-off failed in six checks, none of them in the layout:

* ``size``, ``equiv`` and ``gatesim`` read the baseline's synthesized netlist, whose ``inv_1`` and
  ``buf_1`` the updated Liberty lacks. The ECO's reference netlist is now synthesized on the updated
  kit.
* ``frozen`` could not read the baseline's DEF with the updated kit's LEF. Its start is now that DEF
  with each banned cell named by its replacement (``flow/eco_start.py``). The logic check allows a
  change of size, so the renaming hides nothing that the kept items judge.
* ``drc`` and ``lvs`` found every cell layout and via missing from the GDS. The GDS merge had been
  given the updated kit's LEF by relative paths, which it resolves from the DEF's folder, and it went
  on with a warning. The ECO's GDS is now streamed with absolute paths.

The ECO's timing models are compared with flat timing by ``make check-models``, and the kit's extra
DRC rules and density ran on its GDS (run records Hand-off views and Closure under the updated
limits).

Spare cells and decap (release 1.1)
-----------------------------------

Release 1.1 adds 83 spare gate groups (996 cells with their ties) after global placement and 49,279
decap cells before detailed routing, and the ECO runs on that baseline unchanged. Every spare master
is one that the update keeps, and the decap cells are held in place like every other baseline cell,
so the ECO's own check gives::

   pass placement kept: 45872 of 45901 standard cells (99.94%, at least 90%); 45865 (99.92%) at their old origin
   spare cells: 996 in the baseline, 996 kept, 0 moved, 0 changed master, 0 removed
   decap cells: 49279 in the baseline, 49279 kept, 0 moved, 0 changed master, 0 removed

The decap counts apart from the standard cells, as fill does. The decap took away most of the free
sites west of the drive-1 cells that had no free site east, and there the replacement can no longer
step west over its old sites. The first decap layout kept only the east site free, and the ECO moved
112 cells (29 of them grown over their old sites), against 23 in release 1.0. With the west site kept
free as well it moved 36 (7 grown over their old sites) and removed none. The repair buffers found
room in the 30% of free sites that the decap leaves in every region, and the hold-buffer area went
from 8,446.0 um2 to 11,300.1 um2 on global routes.

.. list-table::
   :header-rows: 1

   * - Baseline
     - Decap cells
     - Moved by the ECO
     - Of these grown over their old sites
     - Removed
   * - Release 1.0, fill only
     - 0
     - 23
     - 
     - 0
   * - Decap, east site kept
     - 46,165
     - 112
     - 29
     - 0
   * - Decap, east and west sites kept (1.1)
     - 49,279
     - 36
     - 7
     - 0
