Release 1.2
===========

Version 1.2 hands the chip team metal revision 1 beside the two layouts of release 1.1. The revision is
the 1.1 updated-kit layout with the list-full flag ``STATUS[3]`` and the ``REVISION`` register built on
25 spare cells, and changes only interconnect. The frozen RTL, bench and scripts of release 1.1 are
unchanged, so make rebuilds the 1.1 baseline and updated-kit layouts as they were released.

What changed
------------

* The revision's RTL, model and bench changes are the patches in ``eco/rev1``, which ``make rev1-source``
  applies to a copy with its own design file (design plan, section Metal revision 1). The interface
  specification gives both versions, and the review table gains M1 to M3.
* ``flow/rev1.tcl`` rewires the spares on the routed 1.1 updated-kit database and routes only the
  changed nets (run record Metal revision 1: the change on the spare cells).
* ``signoff/dundee_pur_rev1.toml`` signs the revision off on the patched copy. Each configuration now
  names its own design file.
* New project checks: the floorplan and scan checks read the change's list of used spares,
  ``rev1-eco-check`` holds every cell of the 1.1 layout to its place, ``mask-changes`` compares the
  GDS layer by layer, ``rev1-new-paths`` times the paths through the change, ``rev1-flag-sim`` binds a
  check of the flag into the register block, and ``equivalence-rev1`` proves the revision's netlist
  equal to the patched RTL. The four-state, counter, scan, antenna, model, scan-enable and current
  density checks also run on the revision.
* ``make handoff`` adds the revision's view set and its update record against release 1.1.
* CI also runs the revision's source checks (lock, design, bench and mutants).
* The setup lost from release 1.0 to 1.1 is traced (run record Setup loss from release 1.0 to 1.1).

Release run
-----------

The run started from a fresh clone of the repository at ``5b5d92d``, with an empty build folder, on a
machine with 15 cores, all tools at 8 threads. The locked limits were present beside the clone and
were compared. The commands and their times were:

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
   * - ``make signoff THREADS=8``
     - 0
     - 78 min (4,663 s)
   * - ``signoff run signoff/dundee_pur.toml --release -j 8 --out build/signoff/release_base``
     - 0
     - 10 min (601 s)
   * - ``signoff run signoff/dundee_pur_eco.toml --release -j 8 --out build/signoff/release_eco``
     - 0
     - 11 min (679 s)
   * - ``signoff run signoff/dundee_pur_rev1.toml --release -j 8 --out build/signoff/release_rev1``
     - 0
     - 10 min (628 s)
   * - ``make handoff`` with the three release sign-off folders
     - 0
     - 53 s

``make signoff`` built the baseline, the ECO and the revision, gave ``SIGNOFF PASS`` for all three
configurations and passed every project check, those of the revision included. The release runs
applied the release bars, compared the locked limits, and found nothing pending (excerpts in
``runs/signoff_excerpt.txt``, ``runs/signoff_eco_excerpt.txt`` and ``runs/signoff_rev1_excerpt.txt``)::

   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_rev1: 31 passed; not applicable: rebuilt, levels, faults

A first release run at ``b996e7b`` passed the same way, but its ``make signoff`` left the revision's
project checks out, because their list was set after the rule that reads it. ``5b5d92d`` moved it, and
this run repeated the release from a fresh clone. The equivalence of the revision's netlist with the
patched RTL, the model check of its three views and the scan-enable timing of its netlist passed in
the same ``make signoff``.

The 1.1 layouts rebuilt from the frozen sources match release 1.1. Both final DEFs and netlists and the
decap report are byte for byte equal to those of the 1.1 release run. The GDS files differ only in
their header dates, and the layer-by-layer comparison of ``scripts/mask_changes.py`` finds no shape or
text changed in either. The revision's DEF is byte for byte equal to that of the candidate run from which
its figures were recorded (``824cc3b``).

The project checks' own lines for the revision in the ``make signoff`` log included::

   pass 664 spare cells, 166 of them flip-flops: 25 used as listed, the rest tied off, out of the chains and the clock tree
   6141 cells on 8 chains from build/dundee_pur_rev1/final/dundee_pur.v, 166 spare flip-flops off them, 2 of them used by a change
   SCAN PASS 13336 bits checked
   list_full set 34 times, cleared 57 times, 5 sets met a clear
   pass every cell kept: 171986 of 171986 (100.00%), 0 added, 0 removed, 0 moved or changed
   NEW PATHS PASS (shift_fast)
   0 antenna markers in build/dundee_pur_rev1/final/dundee_pur.gds
   Result: PASS interconnect changes only

``make handoff`` wrote 33 views into ``build/handoff`` (``1_baseline``, ``2_eco`` and ``3_rev1``) with
the manifest and two update records. The revision's record reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, updated kit
     - Metal revision 1
   * - Setup WNS, slow corner
     - +0.770 ns
     - +0.769 ns
   * - Hold WNS, slow corner
     - +0.234 ns
     - +0.234 ns
   * - Hold WNS, fast corner
     - +0.069 ns
     - +0.069 ns
   * - Hold-buffer area
     - 11,300.1 um2
     - 11,300.1 um2
   * - Banned instances
     - 0
     - 0
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets routed again
     - -
     - 63

Before and after
----------------

The 1.1 figures are those of release 1.1, which this run rebuilt unchanged. The revision's are from
this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, baseline / updated kit
     - Metal revision 1
   * - Logic cells (size check, on the reference synthesis)
     - 34,466 / 35,535
     - 35,515
   * - Placed standard cells, fill and decap apart
     - 45,901 / 46,132
     - 46,132, none added, removed, moved or resized
   * - Spare cells used
     - none
     - 25 of 664 gates and flip-flops, in 8 groups
   * - Nets routed again against 1.1
     - -
     - 63 (38 whose pins changed, 25 new)
   * - Setup WNS, ``func``, slow corner
     - +0.860 / +0.770 ns
     - +0.769 ns
   * - Setup WNS, ``func``, fast corner
     - +1.827 / +1.811 ns
     - +1.811 ns
   * - Setup WNS, ``shift``, slow corner
     - +18.79 / +18.79 ns
     - +18.79 ns
   * - Hold WNS, slow corner
     - +0.250 / +0.234 ns
     - +0.234 ns
   * - Hold WNS, fast corner
     - +0.074 / +0.069 ns
     - +0.069 ns
   * - New paths, worst setup and hold (views' extraction)
     - -
     - +1.717 ns, +0.101 ns
   * - Hold-buffer area
     - 8,446.0 / 11,300.1 um2
     - 11,300.1 um2, no buffer added
   * - Banned cells
     - 11,222 / 0
     - 0
   * - Power at the workload, typical corner
     - 50.02 / 50.43 mW
     - 50.44 mW
   * - Static IR drop, worse rail
     - 0.163% / 0.174%
     - 0.174%
   * - Worst grid current density, share of the limit
     - 21.8% / 22.5%
     - 22.5%
   * - ``clk_core`` insertion delay of the slow model, max / min
     - 1.567 / 1.031 and 1.619 / 1.064 ns
     - 1.619 / 0.907 ns
   * - ``scan_en`` switching, worst setup and hold
     - +23.15 / +25.15 ns, +0.282 / +0.196 ns
     - +25.15 ns, +0.195 ns
   * - Masks changed against the 1.1 updated kit
     - -
     - 8: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - DRC markers (sign-off deck; extra rules)
     - 0; 0
     - 0; 0
   * - Density rules broken (all minimum)
     - 11
     - 11

The revision adds one short branch to the hand-over strobe's net, and the worst path through it went
from +3.407 to +3.265 ns, far from the worst path of the block. The block's worst setup path moved by
1 ps. Hold is unchanged, because the new paths' worst, +0.101 ns into ``core_rdata[3]`` at the fast
corner, stays above the block's +0.069 ns. The minimum ``clk_core`` insertion delay of the models falls
by 0.16 ns, because the two new flip-flops hang on the leaf that feeds the settings clock gate
(integration notes, section Clocks).

Extra rules and density
-----------------------

The kit's extra rules and density ran once on the revision's GDS, by
``signoff/dundee_pur_rev1_xdrc.toml`` with ``--only drc`` on the candidate's layout at ``824cc3b``,
whose GDS has the same shapes as this run's (``scripts/mask_changes.py``: no change, and the DEFs are
byte for byte equal). It took 1,672 s
and gave 0 markers of the main and extra rules, and the same 11 minimum-density rules broken as release
1.1 (M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c). No maximum density is broken. The density report
read::

   Activ      Density % = 35.77%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 32.57%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 14.93%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 17.63%  [Min = 35.00%,  Max = 60.00%]

Not checked
-----------

* Scan of the two new flip-flops and of the logic that only they observe. They stay out of the chains,
  and the functional bench covers them.
* The set of ``list_full`` meeting a clear is shown in 5 cycles of the registers run, which rest on the
  clock phases of the bench. A change of the pipeline could move them, and ``make rev1-flag-sim`` then
  fails.
* Dynamic drop, as in release 1.1.
* The hand-off SDC files were compared with the project's constraints on the 1.0 layout only.
* The extra rules and density ran on the candidate's GDS, not in the release run itself.
