Release 1.1
===========

Version 1.1 hands the chip team the block with 83 groups of spare gates and 1,542 pF of decap, carried
through the kit-update ECO, and with two more project checks in the sign-off: the grid's current
density against the kit's limits and the timing of ``scan_en`` switching. The RTL, the outline, the
grid and the locked limits are those of release 1.0.

What changed
------------

* Spare cells (design plan, section Spare cells). ``flow/spares.tcl`` places 64 groups by k-means over
  the registers after the first incremental placement and 19 more until every register lies within
  100 um of one. The spare cell table lists the 83 groups as placed.
* Decap (design plan, section Decoupling capacitance). ``flow/decap.tcl`` inserts ``decap_8`` and
  ``decap_4`` cells into free sites at the start of the route stage, before detailed routing, by region
  in proportion to cell area, and keeps free the sites on both sides of each drive-1 buffer and
  inverter and at least 30% of every region's other free sites.
* ``make current-density`` compares every grid segment and via in the sign-off's current files with
  the technology LEF's ``DCCURRENTDENSITY``, on both layouts, each with its own kit.
* ``make scan-enable-timing`` times ``scan_en`` from its port into every scan-enable pin at the slow and
  fast corners, baseline and ECO, with ``constraints/scan_enable.sdc`` freeing it on top of the shift
  constraints.
* The floorplan, scan-chain and scan-enable checks count the spare flip-flops apart and fail one that
  is not tied off. The ECO check counts the spare and decap cells that the ECO keeps, moves or removes.

Release run
-----------

The run started from a fresh clone of the repository at ``da01a2d``, with an empty build folder, on a
machine with 15 cores, all tools at 8 threads. The locked limits were present beside the clone and
were compared. The commands and their times were:

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
   * - ``make signoff THREADS=8``
     - 0
     - 57 min (3,415 s)
   * - ``signoff run signoff/dundee_pur.toml --release -j 8 --out build/signoff/release_base``
     - 0
     - 15 min (914 s)
   * - ``signoff run signoff/dundee_pur_eco.toml --release -j 8 --out build/signoff/release_eco``
     - 0
     - 14 min (839 s)
   * - ``make handoff SIGNOFF_OUT=build/signoff/release_base ECO_SIGNOFF_OUT=build/signoff/release_eco``
     - 0
     - 46 s

The machine ran the two extra-rule DRC runs below for most of ``make signoff``, so the times are
longer than release 1.0's (36 min, 7 min and 8 min). ``make signoff`` built the baseline and the ECO
from the RTL to GDS, gave ``SIGNOFF PASS`` for both configurations and passed every project check
(check-targets, scan-sim, xprop-sim, counter-sim, antenna-strict, eco-check, eco-scan-sim,
check-models, scan-enable-timing, current-density). Both final DEF files and the decap report came out
byte for byte equal to those of the candidate run from which the figures were recorded. The release
runs applied the release bars, compared the locked limits, and found nothing pending (excerpts in
``runs/signoff_excerpt.txt`` and ``runs/signoff_eco_excerpt.txt``)::

   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` wrote 22 views into ``build/handoff`` with the manifest and the update record, whose
hold-buffer row reads 8,446.0 um2 for the baseline, 9,015.8 um2 with the banned cells replaced and
11,300.1 um2 for the ECO. The project checks' own lines in the ``make signoff`` log included::

   pass 166 spare flip-flops tied off, out of the chains and the clock tree
   SCAN PASS 13336 bits checked
   pass placement kept: 45872 of 45901 standard cells (99.94%, at least 90%); 45865 (99.92%) at their old origin
   spare cells: 996 in the baseline, 996 kept, 0 moved, 0 changed master, 0 removed
   decap cells: 49279 in the baseline, 49279 kept, 0 moved, 0 changed master, 0 removed
   SCAN ENABLE PASS (fast)
   current density PASS: 0 over the limit, 0 errors, 1105698 rows checked, 19.8 s

Before and after
----------------

Each cell gives the baseline, then the ECO. The 1.0 figures are those of the release 1.0 run record,
and its current density was measured afterwards on the released layouts by the same check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``3c98b3d``)
     - Release 1.1 (``da01a2d``)
   * - Logic cells (size check)
     - 34,466 / 35,535
     - 34,466 / 35,535
   * - Placed standard cells, no fill or decap
     - 44,596
     - 45,901
   * - Spare cells
     - 0
     - 664 gates and 332 tie cells in 83 groups
   * - Decap cells, capacitance at 1.2 V
     - 0
     - 49,279, 1,541.9 pF
   * - Free sites, taken by plain fill
     - 644,991 / 632,172
     - 323,806 / 311,467
   * - Setup WNS, ``func``, slow corner
     - +0.979 / +0.972 ns
     - +0.860 / +0.770 ns
   * - Setup WNS, ``func``, fast corner
     - +1.834 / +1.908 ns
     - +1.827 / +1.811 ns
   * - Hold WNS, slow corner
     - +0.191 / +0.252 ns
     - +0.250 / +0.234 ns
   * - Hold WNS, fast corner
     - +0.092 / +0.077 ns
     - +0.074 / +0.069 ns
   * - Power at the workload, typical corner
     - 49.50 / 49.89 mW
     - 50.02 / 50.43 mW
   * - Static IR drop, worse rail
     - 0.133% / 0.134%
     - 0.163% / 0.174%
   * - Worst grid current density, share of the limit
     - 17.7% / 22.2% (measured afterwards)
     - 21.8% / 22.5%
   * - Cells moved, removed by the ECO
     - 23, 0
     - 36, 0
   * - Hold-buffer area, baseline to ECO
     - 6,265.1 to 10,104.4 um2
     - 8,446.0 to 11,300.1 um2
   * - DRC markers (sign-off deck; extra rules)
     - 0; 0
     - 0; 0
   * - Density rules broken (all minimum)
     - 13
     - 11

Setup lost 0.12 ns in the baseline and 0.20 ns in the ECO, and keeps 0.50 ns and 0.41 ns over the
0.36 ns margin that the kit update needs. The worst path is again in the peak-list merge, now into
``u_peaklist.list_peaks[204]``, from ``list[63]`` in the baseline and from ``sorted_height[24]`` in the
ECO (in 1.0 it ended at ``list_peaks[219]`` and ``list_peaks[141]``). The spare groups changed the
placement from the first incremental pass on (the centre region, where the merge sits, went from 56.6%
to 57.9% before the tree), and the repairs then placed 200 more hold buffers (782, 8,446.0 um2). The
run record Setup loss from release 1.0 to 1.1 traces the loss to the timing repair at the clock tree
stage. Hold at the fast corner is
18 ps lower, with the worst end still at a macro data input of bank 1 (``u_copy1.u_ram/B_DIN[31]``).
Power rose by 0.5 mW, of which the decap leaks about 0.04 mW. The drop rose to 0.163%, at a clock
buffer in the north-east bank channel, under a sixth of the block's 1% share.

Decap by region
---------------

The route stage's decap report of the release run (``build/dundee_pur/reports/decap.rpt``), with the
capacitance at 1.2 V from ``make decap-capacitance`` (35.47 fF a ``decap_8``, 17.92 fF a ``decap_4``).
Free sites are counted after global routing, without the sites kept beside the drive-1 cells::

   region    decap_8  decap_4     cap_pF   free_sites   free_left
   bank0        1025      278       41.3        11876        3589
   bank1        1071      293       43.2        12438        3769
   bank2        1099      280       44.0        12598        3785
   bank3        1107      263       44.0        12603        3802
   centre       5624     1846      232.6        66794       20042
   east         2663      619      105.5        30171        9054
   matcher     16690     2974      645.3       194485       65759
   router       1203      656       54.4        40614       29569
   south        2805     2241      139.7        92643       64044
   west         4253     2289      191.9       143460      104533
   total       49279              1541.9       617682      307946

The plan asks for 1,570 pF. The placed 1,541.9 pF falls 1.8% short, because the share of each region is
counted in ``decap_8`` sites and the ends of the pieces take ``decap_4`` cells, which give less per
site. Every region keeps at least 30% of its free sites, 3,589 sites in the smallest (bank 0), against
about 2,100 sites of repair buffers that the ECO added over the whole block in release 1.0.

Current density and scan enable
-------------------------------

``make current-density`` read 1,060,453 rows of current on the baseline and 1,105,698 on the ECO and
found none over its limit. The worst row of each layer, as a share of the technology LEF's
``DCCURRENTDENSITY`` (mA per um of width on metal, mA per cut on vias):

.. list-table::
   :header-rows: 1

   * - Layer (limit)
     - Baseline, VDD / VSS
     - ECO, VDD / VSS
     - Worst row
   * - Metal1 (1 mA/um)
     - 21.8% / 21.1%
     - 22.5% / 20.7%
     - 0.0585 mA in a 0.26 um cell supply stub
   * - Via1 to Via3 (0.4 mA a cut)
     - 5.7% / 4.6%
     - 6.0% / 4.6%
     - 0.048 mA through a two-cut via
   * - Metal4 (2 mA/um)
     - 0.5% / 0.3%
     - 0.5% / 0.3%
     - macro strap
   * - Via4 (0.4 mA a cut)
     - 9.0% / 9.3%
     - 9.0% / 9.3%
     - macro strap arrays, each row counted as one cut
   * - Metal5 (2 mA/um)
     - 0.9% / 0.7%
     - 0.9% / 0.7%
     - 3 um stripe
   * - TopVia1 (1.4 mA a cut)
     - 1.6% / 1.3%
     - 1.7% / 1.3%
     - two-cut via
   * - TopMetal1 (15 mA/um)
     - 0.2% / 0.2%
     - 0.2% / 0.2%
     - 4 um supply pin stripe

The smallest margin is 4.4 times the current, on Metal1 in the ECO. The drop analysis splits the
macros' wide Via4 arrays over several rows without saying how many cuts each carries, so the check
counts each such row as one cut, which overstates their density about thirteen times. The check
fails on a missing, empty or unreadable current file, on a row whose shape or via it cannot find in
the layout, and on a layer without a limit. It was seen to fail on the 1.0 layouts with the limits
scaled by 0.001 (209,717 rows over), with one Metal5 row raised to 7 mA (116.7% of its limit), with an
unreadable number in a row and with the VSS file missing.

``make scan-enable-timing`` timed ``scan_en`` into all 6,175 scan-enable pins (6,140 chained flip-flops
and 35 clock gates) in each of its four runs. The 166 spare flip-flops, whose ``SCE`` is tied low, are
counted apart:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Worst hold slack
   * - Baseline, slow
     - +23.149 ns at ``u_bank1.u_copy1.read_data[26]``
     - +0.947 ns
   * - Baseline, fast
     - +27.229 ns
     - +0.282 ns at ``u_peaklist.list[203]``
   * - ECO, slow
     - +25.154 ns
     - +0.696 ns
   * - ECO, fast
     - +27.581 ns
     - +0.196 ns at ``u_peaklist.list[123]``

Every path starts at the ``scan_en`` port with the tester's 10 ns and 0 ns against ``clk_core``. The net
needs no more buffering. The placement repair builds its tree from drive-1 buffers and inverters
(``repair_design`` on the ports under case analysis), 1,068 cells on 14 levels in the baseline, every
net within the fanout limit of 8 and the worst slew 0.91 ns against the kit's 2.51 ns. The ECO
replaces them by their drive-2 versions. The check fails on a negative slack, on a pin count that
differs from the pins that the tree reaches, on an untimed pin and on a scan-enable pin off the tree.
It was seen to fail with an input delay of 35 ns (1,318 pins negative, worst -2.047 ns), with one
``SCE`` pin tied off in a netlist copy and with a false path to one pin.

Extra rules and density
-----------------------

Decap adds Activ, gate poly and Metal1 to the front end, so the kit's extra rules and density ran
once more on the GDS of both layouts, by ``signoff/dundee_pur_xdrc.toml`` and
``signoff/dundee_pur_eco_xdrc.toml`` with ``--only drc``, each with its own ``--out``, side by side with
two threads each on the release candidate's layouts (the same commit's flow, before the release run):

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Time
     - Result
   * - Baseline
     - 862 rules, main and extra, and density
     - 3,911 s
     - 0 markers of the main and extra rules; 11 density rules broken, all of them minimum density
   * - ECO
     - 862 rules, main and extra, and density
     - 3,748 s
     - 0 markers of the main and extra rules; 11 density rules broken, all of them minimum density

The runs end with ``SIGNOFF FAIL`` because the density rules count, as in release 1.0::

   FAIL  drc          3 of 14 items passed, 3911 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1050.00, 700.00) in dundee_pur
           fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...

The density report of the baseline read::

   Activ      Density % = 35.40%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.10%  [Min = 15.00%]
   Metal1     Density % = 32.24%  [Min = 35.00%,  Max = 60.00%]

In release 1.0 Activ stood at 32.99% and Metal1 at 25.51%, under their minimums (``AFil.g``) and in
four Metal1 windows. The decap brings Activ over its minimum and clears the Metal1 windows, so two of
the 13 broken density rules of 1.0 are gone. No maximum density is broken. The integration notes give
every layer.

Not checked
-----------

* Dynamic drop. The decap is sized from one cycle's charge with the macros' and the N-well's
  capacitance estimated, and no vector-based drop analysis was run.
* The Metal1 spacing marker that decap placed after routing was held to make could not be shown on this
  block (run record Decap placed after detailed routing), so the earlier insertion avoids no marker
  that was seen here.
* No metal-only change was made with the spare cells. Their use is described in the integration
  notes, but not exercised.
* The hand-off SDC files were compared with the project's constraints on the 1.0 layout only.
