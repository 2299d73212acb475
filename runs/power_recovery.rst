Power recovery: the 150 MHz low-power part
==========================================

The low-power part is speed grade 150's function, clock, outline and pins laid out anew with less
power (design plan, section Power recovery). Its limits are the grade's with ``power_mw`` at most
45.0 mW, 20% below the grade's 56.55 mW, and the macros' power by access count must fall by 20% as
well. ``make grade150lp-gds`` builds it in ``build/dundee_pur_150lp`` with the grade's rules and
``GRADE=150lp``, and ``signoff/dundee_pur_150lp.toml`` signs it off. Every run below used 8 threads.

Breakdown before any change
---------------------------

The grade's layout was rebuilt from ``e80fb72`` on this machine. Its routed netlist is byte-equal to
the one in release 1.3's hand-off (``05b069fb...``), and the power check on it (``--only power,ir``)
gives 56.552 mW, as release 1.3 did. ``make power-breakdown`` sums the check's instance table by unit.
Repair buffers join the unit that they drive, and the hold delay cells and the clock tree stand apart.

.. list-table::
   :header-rows: 1

   * - Class
     - mW
   * - Macros
     - 17.75
   * - Clock
     - 12.22
   * - Sequential
     - 24.98
   * - Combinational
     - 1.61
   * - Leakage
     - 0.05
   * - Total
     - 56.55

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - Clock tree
     - 1,101
     - 12.13
   * - Eight macros
     - 8
     - 17.75
   * - Peak finder
     - 2,967
     - 6.62
   * - Peak list
     - 6,648
     - 3.59
   * - Matcher
     - 18,203
     - 2.23
   * - Four banks' own logic
     - 5,856
     - 7.29
   * - Router, binner, both ingresses, pair generator, registers, result port
     - 10,017
     - 6.82
   * - Hold delay cells
     - 542
     - 0.05
   * - Fill, decap, spares, reset synchronizers and the rest
     - 50,577
     - 0.09

``scripts/macro_energy.py`` counts each macro's reads and writes from the workload's activity (the
enables' duties times 10,086 cycles) and weighs them with the Liberty's 26.006 pJ a read
(``A_MEN & !A_WEN & A_REN``) and 33.4496 pJ a write (``B_MEN & B_WEN & !B_REN``)::

   macro                    reads  writes  idle A  idle B access mW  p x p mW
   u_bank0.u_copy0.u_ram     4774    5035    5312    5052     4.351     2.124
   ...
   u_bank3.u_copy1.u_ram     4830    5090    5256    4996     4.401     2.173
   macros by access count 35.26 mW; duty product of the enables 17.44 mW; power check's macro figure 17.75 mW

``scripts/macro_when_weighting.tcl`` shows the check's weighting on one macro, with ``A_MEN`` and
``A_REN`` on one net at a known duty and every other pin held::

   duty 0.25 on A_MEN and A_REN: macro 0.255 mW; p x E x f 0.975 mW; p x p x E x f 0.244 mW
   duty 0.50 on A_MEN and A_REN: macro 0.991 mW; p x E x f 1.950 mW; p x p x E x f 0.975 mW
   duty 1.00 on A_MEN and A_REN: macro 3.901 mW; p x E x f 3.901 mW; p x p x E x f 3.901 mW

The check thus counts a macro at about p x p x E, half the access count at the workload's duty of
about 0.5 (review P4). Both figures are kept below.

Attempts
--------

1. The patches of ``lp150/`` with an occupancy bit per eight words, a 64-way selector for each of the
   fill and the readout, and a clear of each group as the readout passed it. The bench, coverage and
   design checks passed on the RTL, and the power check gave 35.21 mW. The floorplan failed the
   region limit before the tree: bank0 62.3%, bank1 62.0%, bank2 60.8%, bank3 62.3%, against 42.5% to
   45.6% in the grade. Each bank had grown from 898 to 1,541 synthesized cells, 67 of them flip-flops
   and most of the rest ``o21ai`` and ``nand2`` in the selectors and the per-group set and clear
   logic (review P1).
2. Fix at the cause: the fill and the readout never read one copy in the same cycle, so each copy got
   one 32-way selector, addressed by whichever of them reads it. A copy's bits are cleared together
   once the readout has read word 255, which needs no clear decoder. An assertion holds the fill's
   in-stage off the copy that is being read out. The regions then held 57.4% to 59.0%, and the first
   whole sign-off (``build/signoff/lp_full1``) passed every check but ``record`` at 35.93 mW. The
   second run, with ``--record``, gave ``SIGNOFF PASS`` with 30 checks and wrote the part's row of
   ``runs/signoff.csv``, and a third one on the same layout at ``13d872b`` gave ``SIGNOFF PASS`` with
   31 checks, the record included (``build/signoff/g150lp``). The rebuild after the constraints were
   generated from one body left this layout byte-equal.
3. Downsizing after routing was weighed and not made. With the slow corner's extraction and 0.36 ns
   of setup margin, the resizer could step down 1,132 cells, not counting the hold delay cells. In the
   check's instance table those cells take 0.219 mW together, so the gain is under 0.1 mW, against a
   new detailed routing of their nets.

Each measure's own gain comes from a layout with the first patch alone, built and power-checked in a
scratch clone: 39.58 mW by the check and 10.11 mW by access count. The first patch therefore took
16.97 mW off the check's figure and 25.15 mW off the access count, and the clock gates of the second
took 3.65 mW more, the banks' own logic falling from 7.76 to 4.03 mW. The peak list was left on its
clock, because the figure did not ask for it (review P3).

Trial placement
---------------

``scripts/placed_class_slack.tcl`` on ``7_place.odb`` of the grade and of the level, with scan
flip-flops, clock gates, 5% OCV and the specification's uncertainty in, ideal clocks, placement
parasitics on the max-RC kit folder and the grade's sign-off constraints, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path class
     - Speed grade 150
     - Level
   * - Peak-list merge into the hand-over register
     - +1.140 ns
     - +0.898 ns
   * - Peak-list sort and list
     - +1.036 ns
     - +0.707 ns
   * - Matcher
     - +0.680 ns
     - +0.210 ns (``distance[234]``)
   * - Macro read capture
     - +0.531 ns
     - +0.502 ns
   * - Macro inputs
     - +3.192 ns (``B_DIN[4]``)
     - +0.811 ns (``B_MEN``, the clear of a word that is not zero)
   * - Bank occupancy bits
     - none
     - +3.039 ns

The matcher's placed slack moves with its placement, as in the grade's own attempts, and it closed at
sign-off. The region fills before the tree, from the floorplan check, were west 23.4%, router 23.8%,
centre 59.1%, matcher 43.1%, east 45.2%, south 25.0% and the banks 59.0%, 58.4%, 57.4% and 57.5%.

Verification
------------

* The held bench passes all twelve runs on the level's RTL, with coverage, in sign-off
  (``bench 16 of 16``, ``coverage 3 of 3``).
* Mutants pass (``mutants 2 of 2``). Of the survivors, one is in the new logic and stands as a listed
  miss of the held bench: survivor 10, ``u_bank2.u_copy1.read_done`` stuck at 1. It leaves the
  read-capture clock always on, as in the grade, which changes power and nothing that a port or
  register shows. The project's occupancy check (below) now also fails it. The others are in logic that
  the level did not change (the peak list at position 8, ``u_router.group_valid`` never reset, and
  ``u_pairgen.settings_load`` inverted for ``fill_threshold``).
* Equivalence passes in sign-off (``equiv``, ``rtl``) and in ``make equivalence-grade150lp``
  (``EQUIVALENT (exit 0)``).
* ``make grade150lp-occupancy-sim`` binds ``tests/pur_occupancy_check.sv`` into every bank. It keeps
  its own shadow of each copy from the macro's write pins and fails where the readout or the fill
  skips the read of a word that is not zero. All twelve runs pass with 0 errors. In the workload the
  readout skipped 5,624 to 5,944 of 8,192 word reads a bank and the fill 406 to 458 of 1,358 to 1,634.
  On a copy written by ``tests/faults/occupancy_fault.py``, in which the fill never sets group 10 of
  copy 1, it reports errors in 9 of the 12 runs (42 in bank 0 of the workload) and the target fails.
  The held bench alone passes the ``resets`` run on that copy, where the check fails it.
* The same check counts every pulse of each copy's gated read-capture clock outside scan shift and fails
  one that follows an edge without a read of that copy's macro, which is what survivor 10 does. In the
  workload the capture clocks pulsed 3,200 to 3,746 times a bank, each after a read, and all twelve runs
  pass. On a copy written by ``tests/faults/capture_gate_fault.py``, with the capture enable stuck at 1
  in every copy, the held bench passes all twelve runs and the check fails all twelve, every bank
  (16,934 pulses without a read in bank 0 of the workload); the target fails. The fault sticks the
  enable in every copy, where the mutant sticks it in one.

Project checks
--------------

All passed on the level's layout of attempt 2:

* ``make grade150lp-check-targets``: utilization at freeze 51.96%, every region under 60%, 656 spare
  cells in 82 groups (1.70% of 38,507 logic cells), every register within 102.4 um of a group,
  8 chains of 805 to 806 flip-flops, ``clk_core`` port registers at 1.860 ns insertion with 0.082 ns
  of spread.
* ``grade150lp-scan-sim`` (``SCAN PASS 13948 bits checked``), ``grade150lp-xprop-sim``,
  ``grade150lp-counter-sim``, ``grade150lp-flag-sim`` (``BENCH PASS``).
* ``grade150lp-banned-cells``: 0 banned in the synthesized netlist, the placed and the final DEF.
* ``grade150lp-handoff-sdc``: ``pass func: 35641 lines equal``, ``pass shift: 30988 lines equal``.
* ``grade150lp-antenna-strict``: 0 markers.
* ``grid-check``: the ECO's, the grade's and the level's grids equal the baseline's (126 stripes,
  360 rails, 6,945 fill shapes, 38,273 vias, 54 pin shapes). It fails on a copy with one TopMetal1
  stripe moved by 5 um (``tests/faults/grid_fault.py``). It replaces the checksum comparison of the
  grade's development run.
* ``check-models``: the level's three models within 0.2 ps of flat timing on 67 outputs.
* ``scan-enable-timing``: the level passes at the slow and the fast corner.
* Extra rules and density (``signoff/dundee_pur_150lp_xdrc.toml``), run once with ``--only drc`` on
  the level's GDS, 1,756 s: no marker of the main or the extra rules, and the same 11 minimum-density
  rules broken as in the grade and release 1.1 (M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c), no
  maximum broken. The density is left to the chip's fill.
* ``current-density`` on the level's drop analysis: 22.7% of the limit at worst (VDD, Metal1).

Comparison with speed grade 150
-------------------------------

``make grade150lp-table`` writes this table from the grade's whole sign-off run and the part's, on the
layouts of this record. The grade's run at ``de72f1b`` gave ``SIGNOFF PASS`` with 31 checks, on a layout
byte-equal to release 1.3's.

.. include:: power_recovery_table.rst

Not checked and weaknesses
--------------------------

* Survivor 10 of the mutants (above) stays a listed miss of the held bench, which sign-off's mutant
  check runs: a stuck clock enable of the read capture shows only in power. The project's occupancy
  check fails it, but sign-off does not run that check.
* The peak list's sorting stage and list stay on the ungated clock, and the peak finder's window
  registers (6.6 mW, most of it their clock pins) were not worked on.
* Downsizing after routing was not made (attempt 3).
* The per-measure gains come from a scratch build of the first patch alone, not from a committed
  configuration.
* No dynamic drop analysis, and glitch power is left out, as for the other parts.
