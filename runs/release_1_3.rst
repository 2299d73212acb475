Release 1.3
===========

Version 1.3 hands the chip team speed grade 150 beside the three layouts of release 1.2. The grade is a
second part of the block with ``clk_core`` at 150 MHz (6.6667 ns) and one crossing every 256 cycles,
with the function of metal revision 1 (``REVISION`` reads 1), laid out anew on all layers on the updated
kit inside the 137.5 MHz part's outline, with its pins and pin order, so that the chip can take either
part (design plan, section Speed grade 150). The frozen sources of release 1.1, the ECO and metal
revision 1 are unchanged, and make rebuilds their layouts as they were released.

What changed
------------

* ``constraints/func_150.sdc`` times the grade at 6.6667 ns with one-period crossing and reset bounds;
  shift mode is that of the block. ``constraints/func_150_flow.sdc`` sets 0.46 ns of setup
  uncertainty on the peak list's registers for the flow's repairs only, so that the peak-list merge is
  repaired with 0.60 ns in hand where the other paths keep 0.36 ns (review finding S1).
* ``make grade150-gds`` lays the grade out in its own build folder, ``build/dundee_pur_150``, on the
  revision's RTL copy, with the block's floorplan, macros, grid, scan, spare groups, decap and fill,
  the updated kit with max RC, and the pins copied from the 1.1 updated-kit final DEF. Each stage is
  saved and reruns only when the content of its inputs changes.
* ``flow/spare_reach.tcl`` adds spare groups after the repairs where legalization carried a register
  beyond the reach (3 on the grade, none on the baseline), and the floorplan check now holds the spare
  share to 1% to 2% of the logic cells and every register to 105 um of a group.
* ``signoff/dundee_pur_150.toml`` signs the grade off with the locked limits of the grade, the updated
  kit's corners with max RC at the slow corner and min RC at the fast one, and ``[frozen]`` ports,
  pins, pin order and outline of the 1.1 updated-kit layout. The modes are shared files, one for each
  clock period.
* New project checks: ``grade150-check-targets`` (regions at most 60% before the tree, spare share and
  reach, chains, port registers' clocks), ``grade150-banned-cells``, ``equivalence-grade150`` and
  ``grade150-handoff-sdc``; the scan, four-state, counter, flag, antenna, model, scan-enable and current
  density checks also run on the grade.
* ``make handoff`` adds the grade's view set, ``4_grade150``, and its record. The hand-off SDC of every
  view set is now written with the reference pins that sign-off reads (integration notes, section
  Speed grade 150).
* CI also runs the grade's source checks (lock, design, bench).

Release run
-----------

The run started from a fresh clone of the repository at ``fc1f91a``, with an empty build folder, on a
machine with 15 cores, all tools at 8 threads. The locked limits were present beside the clone and
were compared. The commands and their times were:

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
   * - ``make signoff THREADS=8``
     - 0 (no error line in its log)
     - 4 h 54 min (18:55 to 23:49 UTC)
   * - ``signoff run signoff/dundee_pur.toml --release -j 8 --out build/signoff/release_base``
     - 0
     - 24 min (1,447 s)
   * - ``signoff run signoff/dundee_pur_eco.toml --release -j 8 --out build/signoff/release_eco``
     - 0
     - 27 min (1,631 s)
   * - ``signoff run signoff/dundee_pur_rev1.toml --release -j 8 --out build/signoff/release_rev1``
     - 0
     - 25 min (1,478 s)
   * - ``signoff run signoff/dundee_pur_150.toml --release -j 8 --out build/signoff/release_150``
     - 0
     - 26 min (1,578 s)
   * - ``make handoff`` with the four release sign-off folders
     - 0
     - 6 min (339 s)

``make signoff`` built the baseline, the ECO, the revision and the grade, gave ``SIGNOFF PASS`` for all
four configurations and passed every project check, the grade's included. Once its four sign-off runs
had ended, the release sign-off runs began, one at a time, beside its project checks; ``make handoff``
waited for its end. The script that timed the run was ended then to change that order, so the exit of
``make signoff`` is read from its log, which holds no error line, and its time from the log's first and
last lines. The release runs applied the release bars, compared the locked limits (both limits files
where a configuration includes them), and found nothing pending (excerpts in ``runs/signoff_excerpt.txt``,
``runs/signoff_eco_excerpt.txt``, ``runs/signoff_rev1_excerpt.txt`` and ``runs/signoff_150_excerpt.txt``)::

   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150: 31 passed; not applicable: rebuilt, levels, faults

The machine of the earlier releases had been replaced, and the 1.1 and 1.2 release runs' outputs were
lost with it. Release 1.2's commit ``5b5d92d`` was therefore built again on this machine from a fresh
clone at 8 threads (``make final eco-final rev1``, 8 minutes). Against that rebuild, this run's baseline
floorplan, placed, routed and final DEFs and final netlist, the ECO's final DEF and netlist and the
revision's final DEF and netlist are byte for byte equal. The 1.2 release run had found the 1.1 DEFs and
netlists equal to release 1.1's, so the chain holds only as far as this machine builds as the last one
did; that is not shown.

The grade's figures equal those of the development run at ``eaf7468``: ``scripts/grade_comparison.py``
on this run's sign-off folders wrote a table identical to ``runs/speed_grade_150_table.rst``.

The project checks' own lines for the grade in the ``make signoff`` log included::

   pass utilization at freeze 51.96% (cells with scan 682282 um2, macros 770133 um2, core 2795027 um2)
   pass region centre    59.4% of 314993 um2
   pass 712 spare cells in 89 groups, 1.95% of 36575 logic cells
   pass every register within 101.6 um of a spare group (u_matcher.first_vertex\[51\]$_DFFE_PN0P_ the farthest)
   pass 8 chains of 767 to 768 flip-flops
   pass clk_core port registers: insertion delay 1.799 ns, spread 0.098 ns
   SCAN PASS 13332 bits checked
   67 outputs compared, largest difference -0.2 ps at res_data[8]
   setup  6177 pins timed, worst slack 24.357 ns at u_bank1.last_data[1]$_DFF_P_/SCE
   hold   6177 pins timed, worst slack 0.165 ns at u_bank2.in_increment[8]$_DFF_P_/SCE
   current density PASS: 0 over the limit, 0 errors, 1110242 rows checked, 44.0 s
   0 antenna markers in build/dundee_pur_150/final/dundee_pur.gds
   pass build/dundee_pur_150/final/dundee_pur.def: 0 banned of 170966 cells
   BANNED CELLS PASS
   eqcheck exit 0 (only 0 passes); log in .../build/dundee_pur_150/equivalence/eqcheck.log
   pass func: 33857 lines equal
   pass shift: 29476 lines equal

The counter, four-state and flag checks passed on the grade's RTL in the same run. The stricter
antenna deck gave 0 markers on all four GDS files, every timing model was within 0.3 ps of flat timing,
and the grid's current density passed on all four layouts.

``make handoff`` wrote 44 views into ``build/handoff`` (``1_baseline``, ``2_eco``, ``3_rev1`` and
``4_grade150``, 892 MB) with the manifest, the two update records and the grade's record, all from
commit ``fc1f91a`` with no local change. The grade's first manifest lines read::

   4_grade150/dundee_pur.gds          afd440c1774448037a10115e9bd378dcc985fb8869b748879cbd049305c8e6fc
   4_grade150/dundee_pur.v            05b069fbaa0cd5deaf059ad1b94dce0a4e002f62fcd4bb5a03f1340e8e589259
   4_grade150/dundee_pur_func.sdc     422237f13417cdae35943ce7c221d5a38f3044882cd5e97949eb2f8562dd8ad1

Figures of the four parts
-------------------------

All from this run's release sign-off reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Updated kit (ECO)
     - Metal revision 1
     - Speed grade 150
   * - ``clk_core`` period
     - 7.2727 ns
     - 7.2727 ns
     - 7.2727 ns
     - 6.6667 ns
   * - Setup WNS, ``func``, slow corner
     - +0.860 ns
     - +0.770 ns
     - +0.769 ns
     - +0.430 ns
   * - Hold WNS, worst corner
     - +0.074 ns
     - +0.069 ns
     - +0.069 ns
     - +0.072 ns
   * - Standard-cell area
     - 769,454 um2
     - 791,842 um2
     - 791,842 um2
     - 802,077 um2
   * - Wire length
     - 2,507,958 um
     - 2,535,397 um
     - 2,540,298 um
     - 2,565,873 um
   * - Power at the workload
     - 50.02 mW
     - 50.43 mW
     - 50.44 mW
     - 56.55 mW
   * - Throughput, latency
     - 256, 560 cycles
     - 256, 560 cycles
     - 256, 560 cycles
     - 256, 560 cycles

The grade's worst path, ``vtx_t0[7]`` into the matcher's vertex edge register, carries two hold delay
cells; its slack would reach 0 ns at 6.237 ns (160.3 MHz). The run record Speed grade 150 gives the
per-group table of the revision against the grade and what bounds a next grade.

Extra rules and density
-----------------------

The kit's extra rules and density ran once on the grade's GDS of this run, by
``signoff/dundee_pur_150_xdrc.toml`` with ``--only drc`` and its own ``--out``, beside ``make signoff``
(3,042 s). They gave 0 markers of the main and extra rules and the same 11 minimum-density rules broken
as releases 1.1 and 1.2 (M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c); no maximum is broken, and
Activ is at 35.82% against its minimum of 35%. The 1.1 layouts and the revision, byte-equal as above,
were not run again.

Not checked
-----------

* The 1.1 and 1.2 release outputs themselves, lost with the earlier machine: the byte comparison is
  against a rebuild of ``5b5d92d`` on this machine.
* At-speed capture at 150 MHz in scan; only the flush of the chains is simulated.
* The grade's flow takes max RC at both corners, so its fast-corner hold repair sees slower wires than
  sign-off's min-RC extraction; sign-off's fast-corner hold slack is the judge.
* The restructured merge of review finding S2: the merge never came near its 0.2 ns line, so it was
  neither designed nor tried.
* Dynamic drop, as in the earlier releases.
* The grade's grid is the block's: equal SPECIALNETS were found by comparing checksums during the
  grade's development, not by a project check.
* The items that the integration notes list under Not checked.
