Compact part: bank regions past the channel mouths
==================================================

The compact part's floorplan check held its ``bank0`` region to the 60% fill rule before the clock tree
and failed it: ``FAIL region bank0 60.1% of 57826 um2, over 60%``, so ``make signoff`` ended with exit
2. This record gives the cause, the change to the part's floorplan, and the layout and sign-off runs
made with it. The RTL, the constraints, the limits and the check are unchanged. Every run used 8
threads.

The cause
---------

``make grade150c-place`` at ``41863bb`` on an empty build folder placed the part as the layouts of
``88e0faa`` had. The floorplan stage counts each flip-flop at its scan twin's area and gave the banks
53.2% to 54.5% of their channels; before the tree they held 57.1% to 60.1%:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells at the floorplan
     - Before the tree
     - Room
   * - ``bank0``
     - 31,534 um2, 54.5%
     - 34,757 um2, 60.1%
     - 57,826 um2
   * - ``bank1``
     - 30,774 um2, 53.2%
     - 34,254 um2, 59.2%
     - 57,826 um2
   * - ``bank2``
     - 30,779 um2, 53.2%
     - 33,536 um2, 58.0%
     - 57,826 um2
   * - ``bank3``
     - 30,749 um2, 53.2%
     - 33,040 um2, 57.1%
     - 57,826 um2

A scratch script, not kept, summed the cells whose centres lie in ``bank0``'s region of that placement
by kind: 1,221 cells of the bank, 30,195 um2; 398 buffers and inverters that the placement's repair
and the scan stitch added, 3,492 um2; and five spare groups, 60 cells, 1,070 um2. Many of the repair's
buffers drive nets of six to eight loads, the scan enable, the resets, the select lines into the banks' ``a22oi`` gates and the
macros' data and mask inputs: the trees that the constraints' fanout limit of 8 asks for. The regions
are sized for 55% because placement adds about 5 points, but in the channels it added 3.9 to 6.0
points, and a channel has no size to choose: the macro width, the 20 um halo and the 80 um channel that
the floorplan check holds fix it at 57,826 um2 in every part.

The change
----------

At ``a0071ff`` the floorplan stage reads ``bank_fill`` from a part's settings. Where it is set, each
bank region reaches out of its channel's mouth into the arm, as far as the bank's cells need to fill no
more than ``bank_fill`` at the floorplan, and the region of that arm (the matcher's in the north, the
south region in the south) gives the strip up. ``flow/part_150c.tcl`` sets 52%. No other part sets
it, so their regions are as before. The compact part's floorplan gives:

.. code-block:: text

   bank 0 reaches 35.2 um out of its channel
   bank 1 reaches 16.9 um out of its channel
   bank 2 reaches 17.1 um out of its channel
   bank 3 reaches 16.3 um out of its channel

The matcher's region goes from 529,007 to 524,836 um2 and the south region from 177,775 to
175,104 um2. The macros, halos, channels, pins and grid are unchanged.

The layout
----------

``make grade150c-gds`` at ``a0071ff`` (``place_regions.rpt`` and ``regions.rpt``):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells at the floorplan
     - Before the tree
     - Room
   * - ``bank0``
     - 31,534 um2, 52.0%
     - 34,425 um2, 56.8%
     - 60,643 um2
   * - ``bank1``
     - 30,774 um2, 52.0%
     - 33,510 um2, 56.6%
     - 59,181 um2
   * - ``bank2``
     - 30,779 um2, 52.0%
     - 33,599 um2, 56.8%
     - 59,191 um2
   * - ``bank3``
     - 30,749 um2, 52.0%
     - 33,075 um2, 55.9%
     - 59,132 um2
   * - Matcher
     - 250,117 um2, 47.7%
     - 272,777 um2, 52.0%
     - 524,836 um2
   * - South
     - 53,935 um2, 30.8%
     - 58,308 um2, 33.3%
     - 175,104 um2

The same scratch script split each bank's cells at the halo's edge. The channels themselves hold
56.2% to 58.4% (``bank0`` 33,786 um2, 58.4%) and the mouths 5.3% to 43.6% (``bank0`` 639 of 2,816 um2,
22.7%): the placer spread the banks' cells along their channels rather than crowding the mouths.
``bank0`` keeps its five spare groups, and 2 spare groups were added for reach after the repair (86 in
all, 688 cells).

The flow's stage summaries:

.. code-block:: text

   stage global_route wns_ns 0.637 tns_ns 0.000 hold_ns 0.150 area_um2 837142 hold_buffers 976 hold_area_um2 11315
   edges over the adjusted capacity 4
   stage route drc 0 antennas 0 rerouted 0
   stage final wns_ns 0.668 tns_ns 0.000 hold_ns 0.068 area_um2 837142 hold_buffers 976 hold_area_um2 11315

The global route left 4 gcell edges over the capacity that the flow's layer adjustments leave, by one
track each and none short of tracks (``88e0faa``: 1). Three are horizontal edges at x = 713 to 720 um,
y = 389 to 410 um, at the south-west stack's halo corner where the peak finder's window nets pass, and
one is vertical at (922, 482) um in the peak list: neither place is in a bank or its mouth. Detailed
routing ended with 0 violations and 0 antenna violations.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_THREADS="4 --record" SIGNOFF_SIDE_BY_SIDE=2`` at ``a0071ff`` brought
the six layouts up to date, on a build folder that held the compact part's layout from ``make
grade150c-gds`` and some of the baseline's and the ECO's stages from the runs before it, and signed each
off, two at a time, with the project checks beside them. Every part gave ``SIGNOFF PASS``, with the held
bench at its tenth-edge bound. The baseline, the ECO, metal revision 1, speed grade 150 and the
low-power part wrote their rows of ``runs/signoff.csv`` unchanged, so their layouts give the figures of
``88e0faa``. The compact part's new rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``88e0faa``
     - ``a0071ff``
   * - Setup slack, slow corner
     - +0.524 ns
     - +0.708 ns
   * - Hold slack, fast corner
     - +0.100 ns
     - +0.055 ns
   * - Power at the workload
     - 35.38 mW
     - 34.77 mW
   * - Static drop, ``VDD``
     - 0.139%
     - 0.158%
   * - Cell area
     - 839,418 um2
     - 837,142 um2
   * - Wire length
     - 2.704 m
     - 2.694 m

The compact part's smallest hold slack is ``u_bank1.clear_word[6]`` into the macro's ``B_ADDR[6]``
at the fast corner. Its mutant check caught 26 of 30 and 19 of 20, with the survivors of ``88e0faa``.

The run wrote each sign-off's check lines to ``runs/bank_mouths_signoff.txt``. Its project checks,
all of which passed, gave for the compact part:

.. code-block:: text

   pass utilization at freeze 62.12% (cells with scan 736772 um2, macros 770133 um2, core 2425856 um2)
   pass region matcher   52.0% of 524836 um2
   pass region south     33.3% of 175104 um2
   pass region bank0     56.8% of 60643 um2
   pass region bank1     56.6% of 59181 um2
   pass region bank2     56.8% of 59191 um2
   pass region bank3     55.9% of 59132 um2
   pass 688 spare cells in 86 groups, 1.79% of 38506 logic cells
   pass every register within 99.7 um of a spare group (u_matcher.distance\[178\]$_DFF_PN0_ the farthest)
   pass 8 chains of 805 to 806 flip-flops
   floorplan check: pass
   port clock check: pass
   SCAN PASS 13942 bits checked
   pass build/dundee_pur_150c/final/dundee_pur.def: 335 rails, 51 core stripes, 51 pin shapes, 72 macro stripes, 6379 crossings, each as the grid's figures give
   current density PASS: 0 over the limit, 0 errors, 825242 rows checked, 12.0 s

Its hand-off SDC comparison found 35,665 and 31,008 lines equal within 0.5 ps (largest difference
0.00 ps), equivalence of the placed netlist gave ``EQUIVALENT (exit 0)``, the occupancy check ran its
twelve runs with 0 errors, the strict antenna deck found 0 markers and its four netlists and layouts
hold 0 banned cells. The other five parts' floorplan checks passed with their regions as before (the
baseline's banks 41.2% to 44.0%). The eighteen models of the six parts agree with flat timing within
0.3 ps on the 67 outputs and 0.1 ps on the setup and hold arcs. The run took 1 h 58 min and at most
29 GB of memory (sampled once a minute).

After it, ``make grade150c-image`` drew ``doc/grade150c_layout.png``, and ``make decap-capacitance
DECAP_NETLIST=build/dundee_pur_150c/final/dundee_pur.v`` summed 500.09 pF in 14,097 ``decap_8`` and
176.74 pF in 9,862 ``decap_4`` cells, 676.8 pF, and 1,138.6 pF for every cell of the netlist at 1.20 V.
``scripts/macro_energy.py`` on the compact part's sign-off gives 10.11 mW for the eight macros by access
count, as before.

Not checked
-----------

* The banks' local density was judged by the region rule and the global route's congestion report
  only; no congestion map or picture of the channels was drawn.
* No other value of ``bank_fill`` was laid out, and no other part was laid out with it.
* These layouts are not a release: no release run from a fresh clone and no ``signoff run --release``
  was made of them.
