Release 1.5
===========

Version 1.5 is released from commit ``2a9e047``. Its release run, below, gave ``SIGNOFF PASS`` with
``--release`` for all six parts and passed every project check.

Version 1.5 hands the chip team the compact part beside the five layouts of release 1.4. The part is
the 150 MHz low-power part's function, RTL, clock, constraints and ports laid out anew in a 3:2 outline
of 1,962 x 1,308 um, derived at 62% utilization from its own synthesized netlist, 12.7% smaller than
the block's outline (design plan, section Compact part). Its pins keep the low-power part's edges and
order along each edge at new positions. It draws 34.68 mW at the sign-off workload. The five released
parts are unchanged, and make rebuilds their layouts as they were released.

What changed
------------

* The floorplan and decap stages read a part's settings file where one is named. ``flow/part_150c.tcl``
  gives the compact part's outline, the least size of the matcher's corner and a decap target of
  700 pF. ``flow/pin_order.tcl`` puts the newly placed pins in the released order along each edge.
* ``make grade150c-gds`` lays the part out in ``build/dundee_pur_150c`` with the grade's rules and
  ``GRADE=150c``, and ``signoff/dundee_pur_150c.toml`` signs it off with the locked limits of the part
  (the low-power part's, with the die at most 2,585,000 um2). ``make grade150c-outline`` derives the
  outline from the synthesized netlist.
* New and changed project checks: the utilization check takes a per-part target and reads the part's
  own freeze floorplan at 62%, and ``grade150c-grid-figures`` checks the part's grid against the grid's
  own figures where the other parts' grids are compared with the baseline's. Every check of the
  low-power part runs on the part as well.
* ``make signoff`` runs six sign-offs, three at a time on 4 threads each, beside the project checks.
* ``make handoff`` adds the part's view set, ``6_grade150c``, and its record against the low-power
  part. CI adds the part's source checks.

Release run
-----------

The run started at 16:27 UTC from a fresh clone of ``2a9e047`` with an empty build folder, on a machine
with 15 cores and 47 GB, with the locked limits beside the clone. ``make signoff THREADS=8`` built the six
parts in 14 min and ran their sign-offs side by side, three at a time on 4 threads each, beside the
project checks. The release sign-offs ran one at a time on 4 threads from 16:41 while those sign-offs
ran. At 17:22, with four sign-offs in their drawn-rule runs at once, the machine had 4 GB of its 47 GB
left, and the release sign-off of the ECO, started at 17:06, was stopped at 995 s; it gave no verdict
and is not counted. The rest of the release sign-offs ran three at a time from 17:56, once
``make signoff``'s six sign-offs had ended, the ECO's again from its start.

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
   * - ``make signoff THREADS=8``
     - 0
     - 2 h 30 min (16:27 to 18:56 UTC)
   * - ``signoff run signoff/dundee_pur.toml --release -j 4 --out build/signoff/release_base``
     - 0
     - 24 min (1,466 s)
   * - ``signoff run signoff/dundee_pur_eco.toml --release -j 4 --out build/signoff/release_eco``
     - 0
     - 23 min (1,380 s), the second run
   * - ``signoff run signoff/dundee_pur_rev1.toml --release -j 4 --out build/signoff/release_rev1``
     - 0
     - 24 min (1,413 s)
   * - ``signoff run signoff/dundee_pur_150.toml --release -j 4 --out build/signoff/release_150``
     - 0
     - 26 min (1,558 s)
   * - ``signoff run signoff/dundee_pur_150lp.toml --release -j 4 --out build/signoff/release_150lp``
     - 0
     - 23 min (1,387 s)
   * - ``signoff run signoff/dundee_pur_150c.toml --release -j 4 --out build/signoff/release_150c``
     - 0
     - 20 min (1,211 s)
   * - ``make handoff`` with the six release sign-off folders, after ``make signoff``
     - 0
     - 2 min (147 s)

The six sign-off runs of ``make signoff`` and the six release runs all gave ``SIGNOFF PASS``, the
release runs with the locked limits compared and nothing pending::

   SIGNOFF PASS dundee_pur: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_rev1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dundee_pur_150c: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff_excerpt.txt``, ``signoff_eco_excerpt.txt``, ``signoff_rev1_excerpt.txt``,
``signoff_150_excerpt.txt``, ``signoff_150lp_excerpt.txt`` and ``signoff_150c_excerpt.txt`` hold the six
release runs' check lines and figures.

Every project check of ``make signoff`` passed. The compact part's utilization at freeze was 62.08% of
its own floorplan, its grid met the grid's figures, its scan shift checked 13,948 bits, its hand-off
SDC agreed with the project's constraints within 0.00 ps in both modes, and its models agreed with
flat timing within 0.2 ps. The grids of the ECO, speed grade 150 and the low-power part equal the
baseline's. The current density was 21.8% of the limit for the baseline, 22.5% for the ECO and metal
revision 1, 22.7% for speed grade 150 and the low-power part and 22.4% for the compact part.

The final DEFs and netlists of the five parts of release 1.4 equal release 1.4's byte for byte
(``f1e2755c...``, ``a8ce7158...``, ``da18f2e9...``, ``3ef8987d...``, ``4f0ec69c...``), and the compact
part's equal the development build of ``d24e991`` (``6db83c5d...``). The GDS files carry the time of
their writing and are not compared. ``make grade150c-table`` on this run's sign-off folders wrote the
committed table's figures unchanged, and ``make grade150c-image`` drew a picture byte-equal to
``doc/grade150c_layout.png``. ``make handoff`` wrote 66 views in six sets, from commit ``2a9e047``.
The machine that made the run was later replaced, and the run's build folder went with it: this record
and the six committed excerpts hold its results. A later release compares its layouts with
the hashes above.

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
     - Compact part
   * - ``clk_core`` period
     - 7.2727 ns
     - 7.2727 ns
     - 7.2727 ns
     - 6.6667 ns
     - 6.6667 ns
     - 6.6667 ns
   * - Die
     - 2,940,000 um2
     - 2,940,000 um2
     - 2,940,000 um2
     - 2,940,000 um2
     - 2,940,000 um2
     - 2,566,296 um2
   * - Setup WNS, slow corner
     - +0.860 ns
     - +0.770 ns
     - +0.769 ns
     - +0.430 ns
     - +0.556 ns
     - +0.446 ns
   * - Hold WNS, worst corner
     - +0.074 ns
     - +0.069 ns
     - +0.069 ns
     - +0.072 ns
     - +0.076 ns
     - +0.078 ns
   * - Power at the sign-off workload
     - 50.02 mW
     - 50.43 mW
     - 50.44 mW
     - 56.55 mW
     - 35.93 mW
     - 34.68 mW
   * - Cell area
     - 769,454 um2
     - 791,842 um2
     - 791,842 um2
     - 802,077 um2
     - 842,058 um2
     - 836,660 um2
   * - Wire length
     - 2.508 m
     - 2.535 m
     - 2.540 m
     - 2.566 m
     - 2.668 m
     - 2.673 m
   * - Static drop, worse rail
     - 0.163%
     - 0.174%
     - 0.174%
     - 0.177%
     - 0.144%
     - 0.160%
   * - Current density, of the limit
     - 21.8%
     - 22.5%
     - 22.5%
     - 22.7%
     - 22.7%
     - 22.4%

The figures equal those of release 1.4 for the five released parts and those of the development
sign-off for the compact part.

Not checked
-----------

* The compact part's global route left 9 gcell edges over the flow's adjusted capacity at two spots,
  with tracks free, and detailed routing was clean. No second layout with a fix there was made (run
  record Compact outline). Bank 1's channel holds 59.98% before the tree, 12 um2 under the limit.
* A mutant of the low-power logic survives the held bench as a listed miss, in the low-power and the
  compact part alike: a stuck read-capture clock enable shows only in power. The project's occupancy
  check fails it, but sign-off's mutant check runs the held bench alone.
* The peak list and peak finder stay on their ungated clocks.
* At-speed capture at 150 MHz in scan; only the flush of the chains is simulated, in the 150 MHz parts.
* Dynamic drop and glitch power, as in the earlier releases.
* The items that the integration notes list under Not checked.
* The 0.5 ps tolerance of the hand-off SDC comparison rests on the release runs; this one found no
  difference above 0.00 ps.
