Clock tree on the placed design
===============================

The first clock trees were built on the placed database of ``63bfc2c`` (NPEAK 12, 41,228 cells) with
trial copies of the stage that later landed as ``flow/cts.tcl`` in ``2c5f505``. Timing is at
``slow_1p08V_125C`` and ``fast_1p32V_m40C`` in ``func``, with placement parasitics, after the SDC was read
again behind the tree. Two questions were settled here: whether the unit regions can stay on through
the tree and its repairs, and where the macros' clock pins belong.

Regions
-------

With the placement regions kept, the hold repair stopped short of its 0.1 ns margin::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The placer keeps every region closed to cells of no region, and the new cells of the tree, the repairs
and the split tie cells belong to none. The regions cover nearly all rows, so these cells found no
room, and 2,023 tie pins stayed on shared tie cells. The stage now ends the regions before the tree.
The cells stay where placement put them, and the region fills are reported at placement.

.. list-table::
   :header-rows: 1

   * - Regions
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - Tie cells added
   * - kept
     - +0.59 ns
     - +0.005 ns
     - 68
     - 0
   * - ended before the tree
     - +0.98 ns
     - +0.100 ns
     - 254
     - 2,023

Macro clock pins
----------------

The tree builder clocks the macros about 0.45 ns ahead of the bank registers (A_CLK at 1.11 to 1.19 ns,
register mean 1.62 ns at the slow corner). We compared that with the macros' clock pins disconnected
before the tree and hung after it, through one buffer per macro, on the net that drives the leaf buffer
of the macro's own read data registers.

.. list-table::
   :header-rows: 1

   * - Macro clocks
     - A_CLK arrival
     - Hold TNS before repair
     - Hold buffers
     - Read path slack
     - Setup WNS
   * - on the tree
     - 1.11 to 1.19 ns
     - -2.64 ns
     - 297
     - +1.37 ns
     - +0.90 ns
   * - hung on the register tree
     - 1.70 to 1.80 ns
     - -89.74 ns
     - 711
     - +0.83 ns
     - +0.83 ns

The early edge helps both paths that bind at a macro: the read from the macro into its capture
registers gains the 0.45 ns, and hold at the macro inputs (about 1 ns at the slow corner) is mostly
met by the same skew. It costs setup at the macro inputs, which had 2.8 ns to spare. The macros stay on
the tree. With them the tree's own skew is 0.5 ns, all of it at the macros; among registers alone it
was 77 ps when the macros were off the tree.

Port registers were within 35 ps of their clock's mean arrival at both corners, against sign-off's
0.5 ns (0.75 ns for ``clk_reg``). Leaves drive at most 8 pins, the kit's fanout limit.

Not checked here: routed and extracted timing, and the shift mode, which the stage did not time yet.
