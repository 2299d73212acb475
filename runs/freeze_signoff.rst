Sign-off at the final outline
=============================

With the RTL frozen at ``569e2d3`` and the outline at 2,100 x 1,400 um, ``make signoff`` rebuilt the
design to GDS and ran the whole sign-off. The first run, on the flow of ``f4efe6c``, failed two checks.
On the flow of ``64b5483`` every check but ``record`` passed, and so did the project's own checks in
the same ``make signoff``. A run with ``--record`` then passed whole and wrote this outline's figures to
``runs/signoff.csv``.

A net open to extraction
------------------------

Parasitics failed at every corner on one net of the reset tree that timing repair had built::

   fail slow_1p08V_125C: 1 of 45272 loaded nets have no or partial parasitics (unrouted or open?): net5862

``net5862`` runs from ``rebuffer5862/X`` to two buffers and the ``RESET_B`` pins of six peak-finder
flip-flops. In sign-off's SPEF the branch to ``u_peakfind.window[162]`` ends in a node that joins
nothing else, and the timer, reading that DEF as sign-off does, lists the load as unannotated::

   13 *182535:RESET_B *8863:85 23.2296
   Found 1 partially unannotated drivers.
    rebuffer5862/X
     u_peakfind.window\[162\]$_DFF_PN0_/RESET_B

The wire itself was whole. Each of the nine pins had a Via1 inside its pin shape, sign-off's trace of
the metal found 0 of 45,528 signal nets open, and neither the router's checker nor its wiring check
found a fault. The break comes from extraction, which first rebuilds each net's tree from the DEF's
unordered segments. At (867.84, 879.06) um a Via1 down to ``rebuffer5859/A`` met four Metal2 segment
ends: the vertical trunk in two pieces and a horizontal branch to either side. The ordering step left
the upper trunk piece, which leads to ``window[162]``, as a tree of its own. In a scratch copy of the
DEF, writing the two horizontal pieces as one segment made the net whole, which places the fault in
that joint. The flow's own extraction saw the net whole, so its report listed no partial net. We did
not see the joint on the trial outline, whose placement differed.

A plain reroute of the net, with three different router seeds, drew the same joint. Rerouted with
Metal3 as its lowest layer, the net came out whole.

Fix
---

After detailed routing, the route stage now writes the DEF and reads it back in OpenROAD as sign-off
does. It extracts the design with the kit's rules, reads the SPEF back, and takes the timer's list of
unannotated loads (``flow/open_nets.tcl``). Every net with a load on that list is rerouted with a lowest
routing layer one higher each round (Metal3, then Metal4). If a net is still open after three rounds,
the stage stops with an error. The final DEF goes through the same check before the GDS is made, and
the target fails and deletes the DEF if any net is open. Each check takes about 20 s.

The check failed on the DEF of the failing run, with exit status 1 and ``net5862`` listed. In the
passing build the route stage logged::

   round 1: 1 nets open to extraction net5862
   round 2: 0 nets open to extraction

``net5862`` now has its trunk on Metal4 and its branches on Metal3, with short Metal2 stubs at the
pins. The total wire grew by 3 um and the vias by 15. The router's checker and the antenna check found nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Failing run (``f4efe6c``)
     - Passing run (``64b5483``)
   * - Setup WNS, ``func``, slow corner
     - +0.924 ns
     - +0.924 ns (peak list, ``sorted_height`` to ``list_peaks``)
   * - Hold WNS over both modes and corners
     - +0.058 ns
     - +0.058 ns (fast corner, bank 1 into its SRAM's ``B_DIN``)
   * - Static drop
     - 0.145% (1.74 mV)
     - 0.145% (1.74 mV)
   * - Power (workload)
     - 49.36 mW
     - 49.36 mW
   * - Utilization (cells, taps and macros over the core)
     - 54.36%
     - 54.36%
   * - DRC markers, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Nets open to extraction
     - 1
     - 0
   * - Signal wire
     - 2,464,294 um
     - 2,464,297 um

Timing and power did not move, as the one rerouted net lies on none of the worst paths. Against the trial
outline's passing run, setup went from +0.949 to +0.924 ns, hold from +0.077 to +0.058 ns and power
from 50.07 to 49.36 mW, and the die grew from 2.857 to 2.940 mm2. The second failing check,
``record``, compared the die and core areas with the trial outline's figures, and ``--record`` wrote
the new ones.

The utilization check at freeze passes (51.96% against 52.0%), so its row in ``signoff/pending`` has
been removed and the list now holds no rows.

Not checked
-----------

* The kit's extra DRC rules, which sign-off leaves out for a design of over 10,000 cells, and metal
  and active density. Both were run later on the GDS of ``04f66ab`` (run record Closure under the
  updated limits).
* The inside of the SRAM macros, which DRC and LVS read as black boxes.
* Current density on the supply nets.
* Glitch power, because the workload's activity comes from a run without cell delays.
* The open-net check reads the DEF at the nominal extraction corner only. Joints do not depend on the
  corner, and sign-off found no open net at any of its three corners.

Rebuild on another machine
--------------------------

``make signoff`` was run again from an empty build folder on a newly installed machine, at ``cabf38c``,
whose bench has the added row 63 and reset cases and the check of the first acknowledge after a
register-clock reset. It gave ``SIGNOFF PASS`` with 30 checks and the same figures as the recorded run
(setup +0.924 ns, hold +0.058 ns, drop 0.145%, 49.36 mW, 34,466 logic cells). The scan shift, four-state
and target checks passed in the same run.

Stricter antenna deck
---------------------

Sign-off's antenna check reads the router's wires, and the kit's antenna deck counts any diffusion on a
net as a diode, so a gate whose driver is joined only by a higher metal passes both. ``make
antenna-strict`` runs a copy of the kit's deck, made at run time, that counts no diode. On the GDS of
``cabf38c`` it found no marker in about ten minutes. On a layout with one inverter whose input carries
500 um of Metal1 (``tests/faults/antenna_fault.py``) it gave 14 markers, from ``Ant.b_Metal1`` to
``Ant.b_TopMetal2``, and failed. The check is now one of the project checks of ``make signoff``.

Room for the kit update
-----------------------

The first ECO on this baseline (run record ECO for the kit update) found a free site east of only 4,634 of the 11,189
drive-1 buffers and inverters that it grows by one site, and it moved 5,784 cells. Every layout stage
now pads ``sg13g2_inv_1`` and ``sg13g2_buf_1`` with one site on their east side, which the plan asks
of the baseline. ``make signoff`` on the re-placed baseline at ``04f66ab`` (RTL unchanged) passed
whole:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cabf38c``
     - ``04f66ab``, padded
   * - Setup WNS, ``func``, slow corner
     - +0.924 ns (peak list, ``sorted_height`` to ``list_peaks``)
     - +0.979 ns (peak list, ``list`` to ``list_peaks``)
   * - Hold WNS
     - +0.058 ns
     - +0.092 ns (bank 1's ``clear_word`` into its SRAM, fast corner)
   * - Static drop
     - 0.145%
     - 0.133%
   * - Power (workload)
     - 49.36 mW
     - 49.50 mW
   * - Utilization after routing
     - 54.36%
     - 54.34%
   * - Drive-1 cells without a free site east
     - 6,555 of 11,189
     - 0 of 10,973

Every project check of that commit passed in the same run. A run with ``--record`` then wrote the
re-placed baseline's figures to ``runs/signoff.csv``, and its excerpt is ``runs/signoff_excerpt.txt``.
