Compact outline: the low-power part in a 3:2 outline at 62%
===========================================================

The compact part is the low-power part's RTL, clock, constraints and ports laid out anew in a smaller
3:2 outline (design plan, section Compact part). Its limits are the low-power part's with the die at
most 2,585,000 um2. ``make grade150c-gds`` builds it in ``build/dundee_pur_150c`` with the grade's rules
and ``GRADE=150c``, reading ``flow/part_150c.tcl`` for its outline, matcher corner and decap target, and
``signoff/dundee_pur_150c.toml`` signs it off. Every run below used 8 threads.

Outline from the part's netlist
-------------------------------

The part's synthesis (``make grade150c-synth``) is byte-equal to the low-power part's: 39,664 cells.
``make grade150c-outline`` counts each flip-flop at its scan twin's area and gives::

   cells with scan 735861 um2, macros 770133 um2, site 0.48 x 3.78 um
   core at 62.0%: 2429022 um2
   outline 1962 x 1308 um (2566296 um2, aspect 1.5000), core 1921.44 x 1262.52 um (4003 sites by 334 rows, 2425856 um2), utilization 62.08%

The low-power part's own floorplan reads 53.88% by the same count. Its utilization check reads 51.96%,
because it holds the block's freeze netlist to the block's floorplan.

Trial placement and global route
--------------------------------

One layout was built on this outline. The floorplan gave the centre 55.0% of its region at synthesis
and let it reach 255.7 um into the west arm, and the matcher's corner kept 204.6 x 304.6 um, where the
block's rule would have made it 158.5 x 257.3 um. 230 of the 263 signal pins moved to keep the released
order along their edges.

Placed timing at the slow corner, with scan flip-flops, clock gates, OCV and uncertainty in and ideal
clocks, was +0.33 ns setup WNS (low-power part +0.21 ns), TNS 0. The region fills before the tree
(``place_regions.rpt``) were:

.. list-table::
   :header-rows: 1

   * - Region
     - Low-power part
     - Compact part
   * - West, router
     - 23.4%, 23.8%
     - 42.7%, 43.0%
   * - Centre
     - 59.1%
     - 59.0%
   * - Matcher, east
     - 43.1%, 45.2%
     - 51.7%, 54.0%
   * - South
     - 25.0%
     - 32.3%
   * - Banks 0 to 3
     - 59.0%, 58.4%, 57.4%, 57.5%
     - 58.8%, 60.0% (59.98%), 57.8%, 57.9%

Bank 1's channel holds 34,686 um2 in 57,826 um2, 59.98%, under the 60% limit by 12 um2. It has 50
more ``buf_2`` cells than in the low-power part (305 against 255) from the placement's repair, and the
same logic otherwise. The channel is the released one and was not changed. Since ``a0071ff`` each
bank region also reaches out of its channel's mouth into the arm (run record Compact part: bank
regions past the channel mouths).

After the tree the setup WNS was +0.483 ns and hold +0.100 ns. The first global route ended with 11
gcell edges over the capacity that the flow's layer adjustments leave, and none short of tracks::

   [INFO GRT-9038] Overflow: 11 tracks on 11 gcell edges, 0 edges short of tracks.

After the repairs and their incremental routes the congestion report lists 9 such edges (low-power
part 1)::

   stage global_route wns_ns 0.418 tns_ns 0.000 hold_ns 0.150 area_um2 836660 hold_buffers 913 hold_area_um2 10874
   edges over the adjusted capacity 9

They lie in two places:

* Three horizontal edges at x = 713 to 720 um, y = 381 to 425 um, just west of the vertical spine
  and above the south-west stack's halo. That corner carries the peak finder's window nets and the
  wires between the south arm and the west arm round the stack.
* Six edges at x = 936 to 950 um, y = 497 to 540 um, five horizontal and one vertical, in the centre's
  peak list, the densest logic of the part.

Neither is at the matcher's corner, which the review had named as the risk. The tightest area, at the
peak list, reached 113% of the adjusted capacity (low-power part 106%), and 0.6% of the die was over
100% (0.1%). Every edge still had free tracks, so we routed this layout as it stood. Detailed routing
ended with 0 violations after four passes and 0 antenna violations, in 7 s of routing. No fix was put
into a second run, because no report asked for one. The centre's fill could be lowered by reaching
further into the west arm, which holds 42.7%, if a later change crowds the peak list.

Decap
-----

The decap stage took 700 pF from ``flow/part_150c.tcl`` and placed 13,635 ``decap_8`` and 10,663
``decap_4`` cells, 674.7 pF, limited by the 32-site pieces' whole cells. 393,035 free sites before
decap left 254,938 after it (low-power part 593,527 and 283,761, with 1,534.4 pF).
``make decap-capacitance DECAP_NETLIST=build/dundee_pur_150c/final/dundee_pur.v`` simulates the kit's
netlists and sums 483.70 pF for the ``decap_8`` and 191.09 pF for the ``decap_4`` cells, 674.8 pF, and
1,136.0 pF for every cell of the netlist at 1.20 V. The other cells give 461.2 pF when static, and
less the 166 pF that a cycle switches about 295 pF. With the plan's 225 pF of N-well and 550 pF of
macros the rails hold about 1,745 pF, above the 1,660 pF that a 10% droop needs.

Sign-off
--------

The first sign-off run (``--out build/signoff/g150c``, 8 threads) passed every check but the record,
which had no row for the part yet::

   PASS  drc          3 of 3 items passed, 1812 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dundee_pur_150c: run once with --record, and commit it

The layout was then rebuilt by ``make grade150c-gds`` at ``d24e991``, byte-equal to the first
(DEF ``6db83c5d...``), and ``signoff run signoff/dundee_pur_150c.toml --record`` gave
``SIGNOFF PASS dundee_pur_150c: 30 passed; not applicable: rebuilt, levels, faults, record`` and wrote
the part's rows of ``runs/signoff.csv``. No ECO was needed: setup WNS +0.446 ns at the slow corner,
hold +0.078 ns at the fast corner, 34.68 mW at the workload against the 45.0 mW limit, 0.160% static
drop, and the die 2,566,296 um2 against the 2,585,000 um2 limit. The held bench, coverage, mutants
(the same survivors as the low-power part, survivor 10 among them) and equivalence ran in that run.

Project checks
--------------

Every project check of the low-power part ran on this part at ``d24e991`` and ``0a19211`` and passed:

* ``grade150c-check-targets``: utilization at freeze 62.08% of the part's own floorplan (target 62%),
  outline 1,962 x 1,308 um at 1.500, the floorplan check (stacks, halos, region fills up to 60.0%, pin
  sides, signal layers, 632 spares within 102.4 um of every register, 8 chains of 805 to 806), and
  the port clocks. With ``G150_FREEZE_DEF=build/dundee_pur/layout/1_floorplan.def`` the same target
  fails: ``FAIL utilization at freeze 51.96% ... not 62.0% within 0.5 points`` and ``FAIL the layout's
  outline differs from the floorplan's``.
* ``grade150c-grid-figures`` (new, ``scripts/check_grid_figures.py``) stands where the comparison with
  the block's grid stood: 335 rails, 51 core stripes and their 51 pin shapes, 72 Metal5 stripes all
  over the macros, 6,379 crossings each with its via stack. On a copy with one ``VDD`` TopMetal1
  stripe moved by 5 um (``tests/faults/grid_fault.py``) it fails with 171 faults. The low-power
  part's grid passes it too.
* ``grade150c-scan-sim`` (13,948 bits), ``grade150c-xprop-sim``, ``grade150c-counter-sim``,
  ``grade150c-flag-sim``, ``grade150c-banned-cells`` (0 in the synthesized, placed and routed files),
  ``grade150c-handoff-sdc`` (35,648 and 30,993 lines equal within 0.5 ps, largest difference 0.00 ps),
  ``equivalence-grade150c`` (``EQUIVALENT (exit 0)``), ``grade150c-occupancy-sim`` (twelve runs,
  0 errors) and ``grade150c-antenna-strict`` (0 markers).
* ``check-models``: the part's three models within 0.2 ps of flat timing on 67 outputs.
* ``scan-enable-timing``: the part passes at the slow and the fast corner.
* ``current-density`` on the part's drop analysis: 22.4% of the limit at worst (``VDD``, Metal1).
* Extra rules and density (``signoff/dundee_pur_150c_xdrc.toml``), run once with ``--only drc``
  on the part's GDS, 1,563 s: no marker of the main or the extra rules, and the same 11 minimum-density
  rules broken as in the low-power part (M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c), no maximum
  broken. The density is left to the chip's fill.

The five released layouts were rebuilt from an empty build folder in a fresh clone at ``d24e991``,
with the changed floorplan and decap scripts, and their final DEFs and netlists are byte-equal to
release 1.4's (``f1e2755c...``, ``a8ce7158...``, ``da18f2e9...``, ``3ef8987d...`` and ``4f0ec69c...``).
Their sign-offs were not run again in this session.

Comparison with the low-power part
----------------------------------

``make grade150c-table`` writes this table from both parts' sign-off runs and layouts. The low-power
part's figures are those of its release 1.4 sign-off, on a layout byte-equal to the one here.

.. include:: compact_outline_table.rst

The part is 12.7% smaller than the low-power part and draws 1.25 mW less, 1.20 mW of it in the clock,
which is shorter in the smaller outline. The setup WNS at the slow corner fell from +0.556 to
+0.446 ns, hold stayed at +0.078 ns, and the drop rose from 0.144% to 0.160% with 13% fewer feed
points. Wire length is within 0.2%, because the cells sit about as close as before and only the empty
room went.

Not checked
-----------

* The five released parts' sign-offs after the script changes. Their layouts are byte-equal, and the
  release run will sign them off again.
* Dynamic drop, glitch power, the inside of the macros and density after fill, as for the other parts.
* A second layout with a fix at the two congestion spots, since detailed routing was clean without one.
