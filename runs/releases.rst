Releases
========

Each release is built from one commit on a fresh clone with an empty build folder. ``make signoff``
rebuilds every part from the RTL to GDS and runs the project's checks, ``signoff run --release`` signs
each part off with the locked limits compared, and ``make handoff`` writes the view sets. The run
records Release 1.0 to Release 1.5 give each run in full. They give the runs' durations but not their
dates.

The first release run of version 1.4, at ``13d872b``, passed every sign-off but failed one project check
by 0.1 ps and made no release; the release was made from ``70fe438`` (run record Release 1.4).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Parts
     - Verdicts
     - ``make signoff``
   * - 1.5
     - ``2a9e047``
     - baseline, ECO, metal revision 1, speed grade 150, 150 MHz low-power part, compact part
     - ``SIGNOFF PASS`` with ``--release`` for all six, nothing pending
     - 2 h 30 min
   * - 1.4
     - ``70fe438``
     - baseline, ECO, metal revision 1, speed grade 150, 150 MHz low-power part
     - ``SIGNOFF PASS`` with ``--release`` for all five, nothing pending
     - 1 h 48 min
   * - 1.3
     - ``fc1f91a``
     - baseline, ECO, metal revision 1, speed grade 150
     - ``SIGNOFF PASS`` with ``--release`` for all four, nothing pending
     - 4 h 54 min
   * - 1.2
     - ``5b5d92d``
     - baseline, ECO, metal revision 1
     - ``SIGNOFF PASS`` with ``--release`` for all three, nothing pending
     - 78 min
   * - 1.1
     - ``da01a2d``
     - baseline, ECO
     - ``SIGNOFF PASS`` with ``--release`` for both, nothing pending
     - 57 min
   * - 1.0
     - ``3c98b3d``
     - baseline, ECO
     - ``SIGNOFF PASS`` with ``--release`` for both, nothing pending
     - 36 min

Release 1.5
-----------

Version 1.5 is the latest release, from commit ``2a9e047``. It adds the compact part: the 150 MHz
low-power part's function, RTL, clock, constraints and ports laid out anew in a 3:2 outline of
1,962 x 1,308 um, derived at 62% utilization from its own synthesized netlist and 12.7% smaller than the
block's outline (design plan, section Compact part; run record Compact outline). It draws 34.68 mW at
the sign-off workload against the low-power part's 35.93 mW. The five parts of release 1.4 are
unchanged: their final DEFs and netlists in the release run equal release 1.4's byte for byte, and
their sign-off figures equal release 1.4's. ``make signoff`` built the six parts in 14 min and ran the
six sign-offs three at a time beside the project checks, in 2 h 30 min from an empty build folder.
``make handoff`` wrote 66 views in six sets. The run record Release 1.5 gives the run and its figures,
and a release sign-off that was stopped for memory and run again.

Release 1.4
-----------

Version 1.4, from commit ``70fe438``, added the 150 MHz low-power part, a
drop-in for speed grade 150 with its function, clock, outline and pins, which draws 35.93 mW at the
sign-off workload against the grade's 56.55 mW (run record Power recovery). The four parts of release
1.3 are unchanged: their final DEFs and netlists in the release run equal a rebuild of ``fc1f91a`` byte
for byte, and their sign-off figures equal release 1.3's. ``make signoff`` ran the five sign-offs side
by side, three at a time, beside the project checks, and took 1 h 48 min from an empty build folder,
against 4 h 54 min for four parts one at a time in the 1.3 run. ``make handoff`` wrote 55 views in five
sets. The run record Release 1.4 gives the run, its figures and a first run at ``13d872b`` that failed
one project check by 0.1 ps.

Release 1.3
-----------

Version 1.3, from commit ``fc1f91a``, added speed grade 150, a second part of
the block with ``clk_core`` at 150 MHz (6.6667 ns) and one crossing every 256 cycles. The grade has the
function of metal revision 1 (``REVISION`` reads 1) and the 137.5 MHz part's outline, pins and grid,
and it was laid out anew on all layers on the updated kit. ``make grade150-gds`` runs the block's own
stages in ``build/dundee_pur_150`` on the revision's RTL copy, a max-RC kit folder and
``constraints/func_150_flow.sdc``, which keeps 0.60 ns in hand on the peak list's registers for the
repairs. No RTL change was needed.

The release run built ``fc1f91a`` from a fresh clone with an empty build folder. ``make signoff``
rebuilt all four configurations, gave ``SIGNOFF PASS`` for each and passed every project check, the
grade's included. ``signoff run --release`` gave ``SIGNOFF PASS`` for ``signoff/dundee_pur.toml``,
``signoff/dundee_pur_eco.toml``, ``signoff/dundee_pur_rev1.toml`` and ``signoff/dundee_pur_150.toml``
with nothing open, and ``make handoff`` wrote the four view sets. The 1.1 layouts and the revision's,
rebuilt in that run, are byte-equal to a rebuild of release 1.2's commit ``5b5d92d`` on the same
machine. The outputs of the 1.1 and 1.2 release runs were lost with an earlier machine, so the
comparison is against that rebuild and not against the released files.

``make signoff`` signs the four parts off into ``build/signoff/full``, ``build/signoff/eco``,
``build/signoff/rev1`` and ``build/signoff/g150``, then runs the project's own checks: ``make
check-targets scan-sim xprop-sim counter-sim antenna-strict eco-check eco-scan-sim check-models
scan-enable-timing current-density``, the revision's ``rev1-check-floorplan rev1-scan-sim
rev1-xprop-sim rev1-counter-sim rev1-flag-sim rev1-eco-check equivalence-rev1 rev1-new-paths
rev1-antenna-strict mask-changes`` and the grade's. From an empty build folder it took 4 hours 54
minutes on 8 threads. On this machine the baseline's release sign-off took 1,447 s, against 601 s in
the 1.2 release run, whose ``make signoff`` took 78 minutes before the grade joined it. The four runs of
the stricter antenna deck took most of the project checks' time.

CI's test command, ``bash .ci/run``, took 9 minutes on a clean clone at ``fc1f91a`` on 15 cores with
its tools at 8 threads. It runs the sign-off command's source checks
(lock, design, bench, coverage, mutants), those of metal revision 1 on its patched copy (lock, design,
bench, mutants) and those of speed grade 150 on its copy (lock, design, bench), then synthesis and the
flow through placement, the floorplan and scan check, the early sign-off of the placed design in both
modes, and the equivalence of the placed netlist with the RTL.

The grade's figures are those of the release run, and they equal those of the development run at
``eaf7468`` (run record Speed grade 150).

.. list-table::
   :header-rows: 1

   * - Speed grade 150 target
     - Limit
     - Measured
     - Run, commit
   * - Setup at slow corner, ``func``, 5% OCV, 220 ps uncertainty
     - 0 ns
     - +0.430 ns (vertex input ``vtx_t0[7]``)
     - grade release sign-off slack, ``fc1f91a``
   * - Setup in ``shift``
     - 0 ns
     - +18.61 ns
     - grade release sign-off slack, ``fc1f91a``
   * - Hold at slow and fast corners
     - 0 ns
     - +0.173 ns slow, +0.072 ns fast
     - grade release sign-off slack, ``fc1f91a``
   * - Peak-list merge, macro read (review S1, S3)
     - 0 ns
     - +1.186 ns, +0.824 ns (0.539 to 0.565 ns for wire and skew)
     - ``scripts/grade_budget.tcl`` on the grade, ``eaf7468``
   * - Throughput, latency
     - 256 cycles, 640 cycles
     - 256, 560
     - grade release sign-off bench, ``fc1f91a``
   * - Outline, pins, pin order
     - the 137.5 MHz part's
     - unchanged
     - grade release sign-off frozen, ``fc1f91a``
   * - Banned cells
     - 0
     - 0 in synthesis, placement and the final layout
     - ``make grade150-banned-cells``, release run, ``fc1f91a``
   * - Region utilization before the tree
     - 60%
     - 59.4% at most (centre)
     - ``make grade150-check-targets``, release run, ``fc1f91a``
   * - Spare cells
     - 1% to 2%, every register within about 100 um
     - 712 gates (1.95%) in 89 groups, every register within 101.6 um
     - ``make grade150-check-targets``, release run, ``fc1f91a``
   * - Static IR drop, current density
     - 3% (1% for the block), the kit's limits
     - 0.177%, 22.7% of the limit
     - grade release sign-off ir, ``make current-density``, ``fc1f91a``
   * - Power at the workload
     - recorded
     - 56.55 mW
     - grade release sign-off power, ``fc1f91a``
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0, and 0 markers with the stricter antenna deck
     - grade release sign-off, ``make grade150-antenna-strict``, ``fc1f91a``
   * - Scan through eight chains, revision's flip-flops in them
     - pass
     - 13,332 bits intact
     - ``make grade150-scan-sim``, release run, ``fc1f91a``
   * - Timing models against flat timing
     - within 10 ps and 5 ps
     - 0.2 ps at most
     - ``make check-models``, release run, ``fc1f91a``
   * - Hand-off SDC against the project's constraints
     - equal
     - every endpoint's slack equal, both modes
     - ``make grade150-handoff-sdc``, release run, ``fc1f91a``

The figures of all four parts side by side are in the run record Release 1.3, section Figures of the
four parts.

Release 1.2
-----------

Version 1.2 was released from commit ``5b5d92d``. It adds metal revision 1, a metal-only change on the
spare cells of the 1.1 updated-kit layout: the list-full flag ``STATUS[3]`` and the read-only
``REVISION`` register at 0x03, which reads 1 (0 in release 1.1). The revision's RTL, bench and model
changes are patches in ``eco/rev1`` that make applies to a copy. ``flow/rev1.tcl`` rewires 25 spare
cells of the routed 1.1 database and routes only the 63 nets that change, and
``signoff/dundee_pur_rev1.toml`` signs the revision off on the patched copy with the same limits. No
cell is added, removed, moved or resized, and no layer below Metal1 differs. The frozen 1.1 sources are
unchanged, and make rebuilds both 1.1 layouts byte for byte.

The release run built ``5b5d92d`` from a fresh clone with an empty build folder. ``make signoff``
rebuilt all three configurations in 78 minutes, gave ``SIGNOFF PASS`` for each and passed every
project check. ``signoff run --release`` then gave ``SIGNOFF PASS`` for ``signoff/dundee_pur.toml``,
``signoff/dundee_pur_eco.toml`` and ``signoff/dundee_pur_rev1.toml`` with nothing open, and ``make
handoff`` wrote the three view sets. The baseline's release sign-off took 601 s.

.. list-table::
   :header-rows: 1

   * - Metal revision 1 target
     - Limit
     - Measured
     - Run, commit
   * - Cells added, removed, moved or resized, fill and decap included
     - 0
     - 0, with 63 nets routed again and no other
     - revision sign-off frozen, ``make rev1-eco-check``, ``5b5d92d``
   * - Layers below Metal1
     - unchanged
     - unchanged, with 8 masks to remake, Via1 to Metal5
     - ``make mask-changes``, ``5b5d92d``
   * - Setup and hold, same limits
     - 0 ns
     - setup +0.769 ns, hold +0.069 ns, and +1.717 ns and +0.101 ns on the paths through the change
     - revision sign-off slack, ``make rev1-new-paths``, ``5b5d92d``
   * - Banned cells, hold-buffer area
     - 0, recorded
     - 0, and 11,300.1 um2 as in 1.1
     - revision update record, ``5b5d92d``
   * - Drop, current density, DRC, LVS, antennas, extra rules
     - as the baseline
     - 0.174%, 22.5% of the limit, 0, clean, 0 and 0 with the stricter deck, 0 extra-rule markers and
       the same 11 minimum-density rules as 1.1
     - revision sign-off and project checks, ``5b5d92d``, extra-rules run at ``824cc3b``
   * - Function
     - the interface specification
     - 12 bench runs pass on the patched copy, a set meets a clear 5 times, and the flag is right every
       cycle
     - revision sign-off bench, ``make rev1-flag-sim``, ``5b5d92d``
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 99.7% branches, 28 of 30 and 19 of 20 on the patched RTL
     - revision sign-off, ``5b5d92d``
   * - Timing models against flat timing
     - within 10 ps (outputs), 5 ps (input arcs)
     - 0.1 ps at most, three models
     - ``make check-models``, ``5b5d92d``

Release 1.1
-----------

Version 1.1 was released from commit ``da01a2d``. It adds 83 groups of spare gates, placed after
global placement so that every register lies within about 100 um of one, and 1,542 pF of decap cells
inserted before detailed routing, and carries both through the kit-update ECO. It also adds two
project checks: the current density of every grid segment and via against the kit's limits, and the
timing of ``scan_en`` switching into every scan-enable pin. The RTL stays frozen at ``569e2d3``.

The release run built ``da01a2d`` from a fresh clone with an empty build folder. ``make signoff``
rebuilt the baseline and the ECO from the RTL to GDS in 57 minutes, gave ``SIGNOFF PASS`` for both and
passed every project check. ``signoff run --release`` then gave ``SIGNOFF PASS`` for
``signoff/dundee_pur.toml`` and ``signoff/dundee_pur_eco.toml`` with nothing open, and ``make
handoff`` wrote both view sets. The run records Release 1.1 and Release 1.2 give the figures of the
releases side by side.

The outline is 2,100 x 1,400 um (2,940,000 um2), with a core of 2,059.68 x 1,357.02 um
(2,795,027 um2), fixed from 52% utilization as the design plan derives in section Floorplan. The
figures below are those of the baseline and the ECO at ``da01a2d``, with the later parts' results
where a row covers them.

.. list-table::
   :header-rows: 1

   * - Target (requirements)
     - Limit
     - Measured
     - Run, commit
   * - Throughput
     - one crossing per 256 cycles
     - 256 cycles
     - release sign-off bench, ``da01a2d``
   * - Latency, first hit to last record
     - 640 cycles
     - 560 cycles
     - release sign-off bench, ``da01a2d``
   * - Outline, fixed at RTL freeze
     - 2,940,000 um2
     - 2,940,000 um2 (2,100 x 1,400 um)
     - sign-off goals, ``da01a2d``
   * - Size
     - about 32,000 cells, at most 48,000
     - 34,466 (``NPEAK`` = 12), ECO 35,535
     - sign-off size, ``da01a2d``, design plan, section Size
   * - Setup at slow corner, ``func``, 5% OCV, 220 ps uncertainty
     - 0 ns, 0.36 ns margin for the kit update
     - +0.860 ns
     - sign-off slack, ``da01a2d``
   * - Setup in ``shift``
     - 0 ns
     - +18.79 ns
     - sign-off slack, ``da01a2d``
   * - Hold at slow and fast corners, 50 ps uncertainty
     - 0 ns
     - +0.250 ns slow, +0.074 ns fast
     - sign-off slack, ``da01a2d``
   * - Register clock: 0.75 ns uncertainty
     - in the constraints
     - sign-off sdc passes
     - ``da01a2d``
   * - Port budgets (hits 3.3 ns, vertices 4.7 ns, ``vtx_ready`` 4.7 ns, results 2.9 ns, register port
       12.5 ns)
     - met
     - all port paths met, port registers within 0.07 ns of the mean clock
     - sign-off slack and clocks, ``da01a2d``
   * - Static IR drop
     - 3% per rail (1% for the block)
     - 0.163%, ECO 0.174%
     - sign-off ir, ``da01a2d``
   * - Grid current density
     - the kit's DC limits
     - worst 21.8% of the limit (Metal1), ECO 22.5%
     - ``make current-density``, ``da01a2d``
   * - Utilization at freeze
     - 52%
     - 51.96%
     - ``make check-targets``, ``da01a2d``
   * - Region utilization before the tree
     - 60%
     - 57.9% at most (centre)
     - ``make check-floorplan``, ``da01a2d``
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0, and 0 markers with the stricter antenna deck (baseline and ECO)
     - sign-off drc, lvs, antenna, ``make antenna-strict``, ``da01a2d``
   * - Kit's extra DRC rules
     - clean
     - 0 markers (baseline, ECO, metal revision 1, speed grade 150)
     - extra-rules runs on the 1.1 layouts, on the revision at ``824cc3b`` and on the grade in the 1.3
       release run
   * - Density
     - chip's fill
     - minimum density left to the chip's fill, no maximum broken, Activ above its minimum, the same 11
       minimum-density rules on every layout
     - density runs on the 1.1 layouts, the revision and the grade, integration notes
   * - Spare cells
     - 1% to 2% of the logic cells, every register within about 100 um
     - 664 gates (1.9%) in 83 groups, every register within 101.2 um
     - spare cell table, ``da01a2d``
   * - Decap
     - the design plan's 1,570 pF
     - 1,541.9 pF in 49,279 cells, 307,946 free sites left
     - route stage's decap report, ``da01a2d``
   * - Scan: eight chains, shift through every chain
     - pass
     - 8 chains of 767 or 768, 13,336 bits shifted intact (baseline and ECO), 166 spare flip-flops off
       the chains
     - ``make scan-sim eco-scan-sim``, ``da01a2d``
   * - ``scan_en`` switching, 25 MHz shift period
     - 0 ns
     - setup +23.15 ns, hold +0.282 ns fast, ECO +25.15 ns and +0.196 ns
     - ``make scan-enable-timing``, ``da01a2d``
   * - No control output unknown after reset
     - pass
     - pass
     - ``make xprop-sim``, ``da01a2d``
   * - Counter read, increment and clear in one cycle
     - as specified
     - every counter meets its increments in 3 to 9 reads and writes, no error
     - ``make counter-sim``, ``da01a2d``
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 99.7% branches, 28 of 30 and 19 of 20 mutants
     - sign-off, ``da01a2d``, run record Mutant survivors
   * - Setup and hold after the kit update, same limits
     - 0 ns
     - setup +0.770 ns, hold +0.069 ns (max and min RC)
     - ECO sign-off slack, ``da01a2d``
   * - Hold-buffer area before and after the update
     - recorded
     - 8,446.0 um2 before, 11,300.1 um2 after
     - update record, release run, ``da01a2d``
   * - After the kit update: banned cells, placement kept
     - 0, 90%
     - 0 banned, 99.94% of standard cells kept (36 moved), every spare and decap cell kept
     - ``make eco-check``, ``da01a2d``
   * - Timing models against flat timing
     - within 10 ps (outputs), 5 ps (input arcs)
     - 0.3 ps and 0.1 ps at most, six models
     - ``make check-models``, ``da01a2d``

Release 1.0
-----------

Version 1.0 is rebuilt from commit ``3c98b3d`` (run record Release 1.0). Its release run gave
``SIGNOFF PASS`` with ``--release`` for the baseline and the ECO with nothing pending. The baseline's setup slack
in ``func`` at the slow corner was +0.979 ns and its hold slack at the fast corner +0.092 ns, against
+0.972 ns and +0.077 ns in the ECO. Power at the workload was 49.50 mW and 49.89 mW.

Work closed
-----------

Up to release 1.3 we closed the specification and review table, the RTL at full size with ``NPEAK``
set from the first synthesis, the self-checking bench with every review finding, the constraints for
both modes, synthesis, scan, floorplan, power grid, spare cells, placement, clock trees, decap,
routing, GDS and the whole sign-off of the baseline. Then followed the derived kit, the ECO and its
sign-off, and metal revision 1 on the spare cells with its patched RTL, bench and model, its change
script, mask change list and sign-off. Speed grade 150 at 6.6667 ns, laid out anew with the part's
outline and pins, came with its constraints, flow, project checks and sign-off. The hand-off views of
all four parts are collected by ``make handoff`` with their manifest, the update records and the
grade's record.

Known weaknesses
----------------

None of the requirements' targets is open. The metal fill, and so the density rules, are the chip's
obligation (integration notes, section Metal fill and density). What the sign-off did not check is
listed in the integration notes, section Not checked, and in the run record Release 1.3, section Not
checked.

* Three mutants of the default draw survive. Two of them are proved equal to the RTL from reset at
  their units. The third, in the peak list, stays undecided, because its argument rests on a bound on
  the histogram counts that only the memories hold (run record Mutant survivors). The four survivors of
  a second draw are proved equal to the RTL at their units. ``make mutant-proofs`` runs all of these
  proofs, by the equivalence check and, where it gave no answer, by k-induction.
* The counter check stands outside the sign-off's bench, which may not reach inside the design, and
  runs as a project check on the RTL only.
* The decap is sized from one cycle's charge with estimated macro and N-well capacitance, and no
  dynamic drop analysis was run.
* The Metal1 spacing marker held against decap placed after routing could not be shown on this block
  (run record Decap placed after detailed routing), so inserting the decap before routing avoids no
  marker that was seen here.
* Metal revision 1's two flip-flops stay out of the scan chains, so scan does not test them or the
  logic that only they observe. Its models' minimum ``clk_core`` insertion delay is 0.16 ns lower than
  release 1.1's (integration notes, section Clocks).
* The hand-off SDC of releases 1.0 to 1.2 named other reference pins than sign-off did, which moved
  the slack of up to 515 port paths by up to 58 ps. The copies are now written as sign-off reads them
  (integration notes, section Speed grade 150).
* In speed grade 150 the flow's wires take max RC at both corners, so its fast-corner hold repair sees
  slower wires than sign-off does, and its worst path carries two hold delay cells on a vertex input.
  Only the flush of its scan chains is simulated, and capture at 150 MHz is not.
* The outputs of the 1.1 and 1.2 release runs were lost with an earlier machine, so the 1.3 release
  run's byte comparison of the older layouts is against a rebuild of release 1.2's commit on the
  present machine (run record Release 1.3).
* The outputs of the 1.5 release run were lost with the machine that made it. The run record Release
  1.5 and the committed sign-off excerpts hold its results, and its layouts' hashes stand there for a
  later comparison.
