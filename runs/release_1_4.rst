Release 1.4
===========

Version 1.4 is released from commit ``70fe438``. Its release run, below, gave ``SIGNOFF PASS`` with
``--release`` for all five parts and passed every project check. A first release run, at ``13d872b``,
had failed one project check by 0.1 ps and made no release; it is kept at the end of this record.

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
* New project checks: ``grade150lp-occupancy-sim`` (a check bound into every bank, on all twelve runs,
  which also fails a read-capture clock pulse without a read, the mutant that survives the held bench),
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

The run started at 06:32 UTC from a fresh clone of ``70fe438`` with an empty build folder, on a
machine with 15 cores and 47 GB, with the locked limits beside the clone. ``70fe438`` is the fixed
commit of the first run with one more test: the occupancy check also fails a pulse of a read-capture
clock that follows no read. ``make signoff THREADS=8`` built the five parts and ran their sign-offs
side by side, three at a time on 4 threads each, beside the project checks. The release sign-offs ran
two at a time on 4 threads each from 07:01, once the first three parts' ``make signoff`` runs had ended.

At 07:37, with four sign-offs, the drawn-rule runs and the stricter antenna deck running at once, the
machine had 2 GB of its 47 GB left. The release sign-off of speed grade 150, the last started, was
stopped at 624 s and the release runs went on one at a time; it ran again whole from 07:58, once
``make signoff``'s sign-offs had ended. Its first, stopped run gave no verdict and is not counted.

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
   * - ``make signoff THREADS=8``
     - 0
     - 1 h 48 min (06:32 to 08:20 UTC)
   * - ``signoff run signoff/dundee_pur.toml --release -j 4 --out build/signoff/release_base``
     - 0
     - 25 min (1,493 s)
   * - ``signoff run signoff/dundee_pur_eco.toml --release -j 4 --out build/signoff/release_eco``
     - 0
     - 26 min (1,552 s)
   * - ``signoff run signoff/dundee_pur_rev1.toml --release -j 4 --out build/signoff/release_rev1``
     - 0
     - 24 min (1,439 s)
   * - ``signoff run signoff/dundee_pur_150.toml --release -j 4 --out build/signoff/release_150``
     - 0
     - 17 min (1,041 s), the second run
   * - ``signoff run signoff/dundee_pur_150lp.toml --release -j 4 --out build/signoff/release_150lp``
     - 0
     - 18 min (1,088 s)
   * - ``make handoff`` with the five release sign-off folders, after ``make signoff``
     - 0
     - 3 min (163 s)

The five sign-off runs of ``make signoff`` and the five release runs all gave ``SIGNOFF PASS``, the
release runs with the locked limits compared and nothing pending::

   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150lp: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff_excerpt.txt``, ``signoff_eco_excerpt.txt``, ``signoff_rev1_excerpt.txt``,
``signoff_150_excerpt.txt`` and ``signoff_150lp_excerpt.txt`` hold the five release runs' check lines
and figures.

Every project check of ``make signoff`` passed, the grade's and the part's included. In the hand-off
SDC comparison the largest difference between the project's constraints and the hand-off SDC was
0.00 ps in both modes for speed grade 150, and 0.00 ps in ``func`` and 0.10 ps in shift mode for the
low-power part, as in the first run: a second observation of the 0.1 ps that the 0.5 ps tolerance
allows. ``grade150lp-occupancy-sim`` passed all twelve runs with no skipped read of a word that is
not zero and no capture pulse without a read (3,200 to 3,746 capture pulses a bank in the workload).
The current density was 21.8% of the limit for the baseline, 22.5% for the ECO and metal revision 1,
and 22.7% for speed grade 150 and the low-power part.

The final DEFs and netlists of the four released parts equal, byte for byte, a rebuild of release
1.3's commit ``fc1f91a`` made on this machine at 8 threads, and the low-power part's equal the
development build of ``73c240c``. ``make grade150-table`` and ``make grade150lp-table`` on this run's
sign-off folders wrote the committed tables unchanged, and ``make grade150lp-image`` drew a picture
byte-equal to ``doc/grade150lp_layout.png``. ``make handoff`` wrote 55 views in five sets, from commit
``70fe438``.

Figures
~~~~~~~

From the release sign-offs (``--release``), the drop from the same runs and the current density from
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - ECO
     - Metal revision 1
     - Speed grade 150
     - Low-power part
   * - ``clk_core`` period
     - 7.2727 ns
     - 7.2727 ns
     - 7.2727 ns
     - 6.6667 ns
     - 6.6667 ns
   * - Setup WNS, slow corner
     - +0.860 ns
     - +0.770 ns
     - +0.769 ns
     - +0.430 ns
     - +0.556 ns
   * - Hold WNS, worst corner
     - +0.074 ns
     - +0.069 ns
     - +0.069 ns
     - +0.072 ns
     - +0.076 ns
   * - Power at the sign-off workload
     - 50.02 mW
     - 50.43 mW
     - 50.44 mW
     - 56.55 mW
     - 35.93 mW
   * - Cell area
     - 769,454 um2
     - 791,842 um2
     - 791,842 um2
     - 802,077 um2
     - 842,058 um2
   * - Wire length
     - 2.508 m
     - 2.535 m
     - 2.540 m
     - 2.566 m
     - 2.668 m
   * - Static drop, worse rail
     - 0.163%
     - 0.174%
     - 0.174%
     - 0.177%
     - 0.144%
   * - Current density, of the limit
     - 21.8%
     - 22.5%
     - 22.5%
     - 22.7%
     - 22.7%

The figures equal those of release 1.3 for the four released parts and those of the development
sign-off for the low-power part.

Not checked
-----------

* The 1.1 to 1.3 release outputs themselves, lost with an earlier machine: the four released parts are
  compared with a rebuild of release 1.3's commit ``fc1f91a`` on this machine.
* A mutant of the new logic survives the held bench as a listed miss (run record Power recovery): a
  stuck read-capture clock enable shows only in power. The project's occupancy check fails it, but
  sign-off's mutant check runs the held bench alone.
* The peak list stays on its ungated clock, and downsizing after routing was weighed and not made.
* At-speed capture at 150 MHz in scan; only the flush of the chains is simulated, in both 150 MHz parts.
* Dynamic drop and glitch power, as in the earlier releases.
* The items that the integration notes list under Not checked.
* The 0.5 ps tolerance of the hand-off SDC comparison rests on two runs, each 0.10 ps apart.

First release run, at ``13d872b``
---------------------------------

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

The check was fixed in ``6668705``, and the release run above repeats the whole run at a later commit.
