Speed grade 150: the block at 150 MHz on the updated kit
========================================================

Speed grade 150 is the metal revision's function laid out anew on the updated kit with ``clk_core`` at
6.6667 ns. The design plan, section Speed grade 150, gives its budget per path class from the 1.1
layout. ``make grade150-gds`` runs the block's own stages in ``build/dundee_pur_150`` on the grade's
RTL copy, kit folder and constraints, and ``signoff/dundee_pur_150.toml`` signs it off. The layout
needed no RTL change: the grade's copy is the revision's, and ``grade150/`` holds no patch. Both layout
attempts below ran on 8 threads, and each took about four minutes from synthesis to GDS.

Set-up
------

* Synthesis at 6.6667 ns on the updated kit gave 37,802 cells, 6,142 of them registers, against
  37,987 for the revision at 7.2727 ns. Sign-off's size check counts 35,535 logic cells.
* The kit folder takes the updated kit's LEF and Liberty, its max-RC extraction rules and a wire RC
  script with every capacitance scaled by 1.12 (``flow/scale_set_rc.py``), so that placement, tree and
  repair estimate the wires as sign-off's slow corner extracts them.
* The repairs keep 0.36 ns of setup in hand, and the peak list's registers 0.60 ns, since
  ``constraints/func_150_flow.sdc`` adds 0.24 ns of setup uncertainty at their clock pins.
* The floorplan is the block's. ``flow/pins_from_def.tcl`` copies all 263 signal pins from the 1.1
  updated-kit DEF, because the pin placer put 245 of them elsewhere on the grade's netlist. The frozen
  check then found ports, pins, pin order and outline unchanged.

Trial placement
---------------

At placement, with scan flip-flops, the clock gates, 5% OCV and 0.22 ns of uncertainty in, ideal clocks
and the slow corner's max-RC wires, ``scripts/placed_class_slack.tcl`` on ``7_place.odb`` with the
grade's sign-off constraints reads:

.. list-table::
   :header-rows: 1

   * - Path class
     - Placed
     - Routed, sign-off extraction
   * - Peak-list merge into the hand-over register
     - +1.140 ns (``list_peaks[159]``)
     - +1.186 ns (``list_peaks[178]``)
   * - Matcher
     - +0.680 ns (``distance[203]``)
     - +0.909 ns (``distance[374]``)
   * - Macro read capture
     - +0.531 ns (``u_bank1.u_copy0.read_data[31]``)
     - +0.824 ns (``u_bank1.u_copy1.read_data[28]``)
   * - Vertex edge registers
     - not listed here
     - +0.431 ns (``edge_vtx_t[7]`` from ``vtx_t0[7]``)

The routed column comes from ``scripts/grade_budget.tcl`` on the grade's netlist and slow SPEF. Even
taken 0.6 ns slower at sign-off, as review finding S1 warns, the merge would keep +0.54 ns, well over
the 0.2 ns that calls for a restructured merge, so the RTL stayed as it was. The highest region fill
before the tree was 59.4% in the centre region, against the limit of 60%.

Attempts
--------

1. The first layout signed off at setup +0.522 ns and hold +0.083 ns (sign-off at ``7557bc6``, every
   check but ``record`` passed). The floorplan check, which now also measures the spare groups, failed
   it: a matcher register (``u_matcher.rec_data[5]``) lay 165.9 um from the nearest group, and seven
   bank capture registers 107 to 128 um. The legalization after the repairs had carried them up to
   380 um from where the groups were placed, towards the east edge and into the bank channels.
2. ``flow/spare_reach.tcl`` now adds a group after the repairs wherever a register lies more than
   105 um from every group. It added three, and the spare cells joined the regions under them, as
   every cell that the flow adds must, since the placer keeps a region closed to cells from outside.
   The grade then had 89 groups of 712 gates, 1.95% of the logic cells, with every register within
   101.6 um. The baseline adds none, so its layouts stay byte-equal to release 1.2's. The flow's own
   slack fell from +0.499 to +0.393 ns, at the vertex edge register that also bounds sign-off.

Sign-off
--------

``signoff run signoff/dundee_pur_150.toml --record`` at ``eaf7468`` gave SIGNOFF PASS: 30 checks
passed, none open, and rebuilt, levels and faults had nothing to judge. The frozen check found the ports,
pins, pin order and outline of the 1.1 updated-kit DEF. The figures went into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=56.552 period_ns=6.6667 setup_slack_ns=0.42993 hold_slack_ns=0.072443 ...
   SIGNOFF PASS dundee_pur_150: 30 passed; not applicable: rebuilt, levels, faults, record

The 137.5 MHz revision against the grade, from both sign-off runs:

.. include:: speed_grade_150_table.rst

The worst path is the vertex input ``vtx_t0[7]`` into its edge register at the north edge, +0.430 ns,
with two more vertex inputs within 3 ps. Of the 1.75 ns that the port leaves inside the block, the
input buffer takes 0.12 ns and two delay cells that the hold repair put on the input take 0.65 ns, so
the path is bound by the port's 0 ns minimum delay as much as by its maximum. The grade's worst path
would reach 0 ns at a period of 6.237 ns (160.3 MHz). Because the vertex port's budget is the link
receiver's and stays in nanoseconds, its slack falls one for one with the period, and it bounds the
next grade first. The macro read path comes next: it keeps +0.82 ns here, with 0.539 to 0.565 ns for
wire and skew, and the design plan puts its ceiling at about 163 to 166 MHz. Internal paths keep at
least +0.89 ns (the register block's clock crossing into ``u_regs.count[128]``).

The released parts
------------------

The grade changed four scripts that the released layouts share: ``flow/load.tcl`` pads the drive-1
buffer and inverter only where the kit has them, ``flow/floorplan.tcl`` copies the pins when a pin DEF
is given, ``flow/spares.tcl`` builds each group in a procedure that ``flow/spare_reach.tcl`` calls
again, and ``flow/place.tcl`` runs that step, which adds nothing on the baseline. Rebuilt with them in
the development build, the baseline's placed and routed DEFs, the ECO's final DEF and the revision's
final DEF are byte-equal to release 1.2's. The sign-off files of the three now take their modes from
``signoff/dundee_pur.modes.toml``, with the same constraints as before.

Checks on the grade
-------------------

Each project check ran on the final grade at ``eaf7468`` and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make grade150-check-targets``
     - utilization at freeze 51.96% and the 2,100 x 1,400 um outline (read from the block's floorplan),
       every region at most 59.4% before the tree, 712 spare gates in 89 groups (1.95%), every register
       within 101.6 um of a group, 8 chains of 767 to 768 flip-flops, port registers' clocks within
       0.098 ns
   * - ``make grade150-scan-sim``
     - 13,332 bits through the eight chains, with ``u_regs.list_full`` and ``u_peaklist.list_loaded``
       in them
   * - ``make grade150-xprop-sim``, ``grade150-counter-sim``, ``grade150-flag-sim``
     - pass on the grade's RTL and bench
   * - ``make grade150-banned-cells``
     - 0 banned cells in the synthesis netlist, the placed DEF, the final DEF and the final netlist
   * - ``make equivalence-grade150``
     - the placed netlist equivalent to the grade's RTL
   * - ``make check-models`` (grade's three models)
     - 67 outputs and 192 inputs, largest difference 0.2 ps
   * - ``make scan-enable-timing`` (grade)
     - 6,177 pins, setup +24.36 ns, hold +0.165 ns at the fast corner
   * - ``make current-density`` (grade)
     - 22.7% of the limit at worst (VSS, Metal1)
   * - ``make grade150-antenna-strict``
     - 0 markers on the grade's GDS
   * - ``make grade150-handoff-sdc``
     - every endpoint's slack equal with the hand-off SDC in both modes
   * - Extra rules and density (``signoff/dundee_pur_150_xdrc.toml``)
     - run once with ``--only drc`` on the grade's GDS of the 1.3 release run (``fc1f91a``), 3,042 s:
       0 markers of the main and extra rules; the same 11 minimum-density rules broken as in release
       1.1 (M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c), no maximum broken; Activ 35.82%,
       Metal1 32.67%, Metal2 14.96%, Metal3 17.54%, Metal4 16.27%, Metal5 8.93%, left to the chip's fill

The new checks were each seen to fail once. The floorplan check failed the grade's first layout (a
register 165.9 um from a group) and a copy of the grade's placement with 60 groups renamed (0.63%).
``scripts/check_banned.py`` failed the baseline's DEF (11,377 banned cells). The hand-off SDC
comparison failed on copies written without the slow corner's extraction and on a copy with one input
delay moved by 0.1 ns. ``scripts/grade_budget.tcl`` and ``scripts/grade_comparison.py`` stopped on a
missing SPEF or folder, an unmatched class and an unparsed report.

Not checked or weak
-------------------

* Scan now reaches the list-full flag and the delayed strobe, but only through the flush of the chains.
  At-speed capture at 150 MHz was not simulated.
* The flow's wires take max RC at both corners, so the fast corner's hold repair sees slower wires than
  sign-off's min-RC extraction. Sign-off's fast-corner hold slack is the judge.
* The merge never came near its 0.2 ns line, so a restructured merge was neither designed nor tried.
* The default mutant draw is the revision's, and its two survivors stand as in metal revision 1.
* Dynamic drop was not analysed.
