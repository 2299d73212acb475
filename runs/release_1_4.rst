Release 1.4
===========

Version 1.4 is not released yet: its first release run, below, passed every sign-off but failed one
project check by 0.1 ps, and the fixed check has still to pass in a release run of its own.

Version 1.4 hands the chip team the 150 MHz low-power part beside the four layouts of release 1.3. The
part has speed grade 150's function, clock, constraints, outline, pins and pin order, laid out anew
with the banks skipping every word known to be zero and clock gates on the banks' fill pipelines and
read capture, so that the chip can take it in place of the grade (design plan, section Power
recovery). It draws 35.93 mW at the sign-off workload against the grade's 56.55 mW. The 137.5 MHz part,
the ECO, metal revision 1 and speed grade 150 are unchanged, and make rebuilds their layouts as they
were released.

What changed
------------

* ``lp150/`` holds the part's two RTL patches on the grade's copy, each with the figure that asked for
  it. ``make grade150lp-gds`` lays the part out in ``build/dundee_pur_150lp`` with the grade's rules,
  which now take the part as the variable ``GRADE``, and ``signoff/dundee_pur_150lp.toml`` signs it
  off with the locked limits of the part (the grade's, with ``power_mw`` at most 45.0).
* New project checks: ``grade150lp-occupancy-sim`` (a check bound into every bank, on all twelve runs),
  ``grid-check`` (every part laid out anew keeps the baseline's grid), and the grade's checks on the
  part. ``make power-breakdown`` gives both parts' power by class, unit and access count.
* The functional constraints of both clocks are written from one body, ``constraints/func.sdc.in``,
  and every layout stage now restarts when the constraints change.
* ``make signoff`` runs the five sign-offs side by side, three at a time on 4 threads each, beside the
  project checks.
* ``make handoff`` adds the part's view set, ``5_grade150lp``, and its record against the grade.
* The README was cut to the design, one picture, one table of targets and the status; the release
  history moved to the run record Releases.

Release run
-----------

The run started at 03:56 UTC from a fresh clone of ``13d872b`` with an empty build folder, on a
machine with 15 cores and 47 GB, with the locked limits beside the clone. ``make signoff THREADS=8``
built the five parts and ran their sign-offs side by side, three at a time on 4 threads each, beside the
project checks. The release sign-offs ran two, then three at a time on 4 threads each, from 04:56, once
the first three parts' ``make signoff`` runs had ended.

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
   * - ``make signoff THREADS=8``
     - 2, one project check failed
     - 1 h 56 min (03:56 to 05:52 UTC)
   * - ``signoff run signoff/dundee_pur.toml --release -j 4 --out build/signoff/release_base``
     - 0
     - 26 min (1,583 s)
   * - ``signoff run signoff/dundee_pur_eco.toml --release -j 4 --out build/signoff/release_eco``
     - 0
     - 23 min (1,383 s)
   * - ``signoff run signoff/dundee_pur_rev1.toml --release -j 4 --out build/signoff/release_rev1``
     - 0
     - 25 min (1,499 s)
   * - ``signoff run signoff/dundee_pur_150.toml --release -j 4 --out build/signoff/release_150``
     - 0
     - 27 min (1,591 s)
   * - ``signoff run signoff/dundee_pur_150lp.toml --release -j 4 --out build/signoff/release_150lp``
     - 0
     - 27 min (1,634 s)
   * - ``make handoff`` with the five release sign-off folders, after ``make signoff``
     - 0
     - 4 min (211 s)

The five sign-off runs of ``make signoff`` and the five release runs all gave ``SIGNOFF PASS``, the
release runs with the locked limits compared and nothing pending::

   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150lp: 31 passed; not applicable: rebuilt, levels, faults

The final DEFs and netlists of the four released parts equal, byte for byte, a rebuild of release
1.3's commit ``fc1f91a`` made on this machine at 8 threads, and the low-power part's equal the
development build of ``73c240c``. ``make handoff`` wrote 55 views in five sets.

Every project check passed but one. ``grade150lp-handoff-sdc`` failed in shift mode on two endpoints
of the matcher::

   fail shift: the hand-off SDC times the grade differently
   < setup endpoint u_matcher.g_kept[5].next_distance[0]$_DFF_PN0_/D 35.3873
   > setup endpoint u_matcher.g_kept[5].next_distance[0]$_DFF_PN0_/D 35.3872

The hand-off SDC, the netlist and the parasitics were the same files as in the development build,
where the check had passed, and there the project's constraints gave 35.3872 ns. Two timing runs of
the same files thus differed in the fourth decimal, and the check compared the printed slacks for
exact equality. The check now compares each slack within 0.5 ps (``scripts/compare_sdc_figures.py``),
far below the 58 ps shift and the 0.1 ns input delay that it was written to find. On this run's files it
passes with a largest difference of 0.10 ps in shift mode and none in ``func``. Rerun on the development
build it passed in both modes, and it failed on a copy of the hand-off SDC with the ``hita_eof``
maximum input delay moved from 3.3 to 3.4 ns (``u_ingress_a.edge_eof``: 2.2644 against 2.1644 ns).

The release is made when a release run of the fixed commit passes whole.

Not checked
-----------

* The 1.1 to 1.3 release outputs themselves, lost with an earlier machine: the four released parts are
  compared with a rebuild of release 1.3's commit ``fc1f91a`` on this machine.
* A mutant of the new logic survives as a listed miss (run record Power recovery): a stuck read-capture
  clock enable shows only in power.
* The peak list stays on its ungated clock, and downsizing after routing was weighed and not made.
* At-speed capture at 150 MHz in scan; only the flush of the chains is simulated, in both 150 MHz parts.
* Dynamic drop and glitch power, as in the earlier releases.
* The items that the integration notes list under Not checked.
