Decap placed after detailed routing
===================================

The final stage fills the rows with plain fill cells, because the kit's decap cells (``sg13g2_decap_8``
and ``sg13g2_decap_4``) placed after routing were held to break the Metal1 spacing rule M1.b (0.18 um)
beside some cells. Before decap moves ahead of detailed routing, we placed it after routing once more
on the released 1.0 routed database and ran the kit's KLayout DRC on the result, to see the marker and
the shapes that make it.

The marker did not appear. With decap after routing, the kit's Metal1 table gives 0 markers of M1.b and
of every other Metal1 rule, and the kit's whole main deck gives 0 markers. The plain-fill GDS of the
release gives 0 as well.

Run
---

A copy of the 1.0 database ``10_route.odb`` was read in the layout tool with the kit's slow Liberty,
and the fill step was run with decap first in the list::

   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
   global_connect
   check_placement -verbose
   write_def dundee_pur_decap.def

It placed 103,172 filler instances in the same 644,991 sites that the release fills. Of these, 8,861
are decap (1,751 ``decap_8`` and 7,110 ``decap_4``). Note that ``decap_8`` is 7 sites wide (3.36 um),
so the 8-site gaps still took ``fill_8`` (71,710, as in the release), and ``decap_4`` took every 4-site
gap, so no ``fill_4`` was placed. The GDS was streamed by ``flow/gds.py`` with the arguments of the
``gds`` rule. The kit's ``run_drc.py`` then ran on it, pinned to 4 threads:

* ``--table=metal1`` on the decap GDS, on the release's plain-fill GDS, and on a seeded copy;
* ``--disable_extra_rules --no_density --mp=4`` (the main deck, 37 tables, 592 rules) on the decap GDS.

The rule values came from the kit's default rule file (``M1_b`` 0.18).

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Time
     - Markers
   * - Decap after routing
     - Metal1 table (M1.a, b, e, f, g, i)
     - 102 s
     - 0
   * - Plain fill, release 1.0
     - Metal1 table
     - 94 s
     - 0
   * - Decap after routing, one ``decap_4`` moved 0.1 um east
     - Metal1 table
     - 103 s
     - 1 (M1.b)
   * - Decap after routing
     - main deck
     - 993 s
     - 0

The seeded copy shows that the table does find the marker when it is there. The ``decap_4`` at
(1812.96, 1232.28) was moved 0.1 um towards its ``and2_1`` neighbour, and the run failed with::

   ERROR   | Violated rules are : {'M1.b'}
   edge-pair: (1814.985,1232.685;1814.985,1233.24)|(1814.85,1233.215;1814.85,1232.566)

This is a space of 0.135 um, where the unmoved layout has 0.235 um.

Nearest shapes
--------------

Since there is no marker, we measured how close the decap's Metal1 comes to everything else. A
KLayout script took every Metal1 polygon near a decap, ran a Euclidian space check at 0.30 um on them,
and kept each edge pair with one edge on a decap's own Metal1 (off the rails) that does not lie
inside that decap. The other edge was then traced to its instance. There are 774 such pairs, and none
is closer than 0.235 um:

.. list-table::
   :header-rows: 1

   * - Neighbour master
     - Closest space (um)
     - Pairs under 0.30 um
   * - ``sg13g2_and2_1``
     - 0.235
     - 101
   * - ``sg13g2_and2_2``
     - 0.235
     - 3
   * - ``sg13g2_o21ai_1``
     - 0.260
     - 368
   * - ``sg13g2_xor2_1``
     - 0.260
     - 89
   * - ``sg13g2_tiehi``
     - 0.265
     - 34
   * - ``sg13g2_buf_2``
     - 0.270
     - 65
   * - ``sg13g2_and3_2``
     - 0.280
     - 2
   * - ``sg13g2_and4_1``, ``nand2b_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1``
     - 0.285
     - 34, 30, 18, 8
   * - ``sg13g2_buf_8``
     - 0.290
     - 22

Every pair is cell to cell, between the decap's VDD or VSS fingers and the neighbour's own Metal1. The
closest is set by the two layouts. ``decap_4`` keeps its Metal1 0.13 um inside its outline on both
sides and ``decap_8`` 0.155 um or more, and the smallest margin of any kit cell is 0.105 um (the west
side of ``and2_1`` and ``and2_2``), so no abutment in the kit can come under 0.235 um. The router's
Metal1 does not come nearer. In this database it is only the Metal1 of 161,016 via1 landings
(``Via1_YY``, ``Via1_XY``, ``Via1_s``), with no Metal1 wires, and the patches are on Metal2 to
Metal4. None of these landings reaches into a fill or decap site off the rails, and the nearest ones
are the 14 on ``xor2_1`` pins at 0.260 um, where the landing lies on the pin's edge.

Decap before routing
--------------------

On this block, with Metal1 left out of the signal layers and every via1 landing inside its cell, decap
placed after routing breaks no rule, so inserting it before detailed routing avoids nothing here. What
the earlier insertion still gives is that the router sees the decap's Metal1 as an obstruction, so a
landing, patch or Metal1 wire that it would put into a free site is kept at spacing from it. Cell to
cell spacing is the same either way, since it is fixed by the cell layouts. We could not reproduce the
marker on this block. It needs a router that puts Metal1 into free sites, which this one did not.

Decap in every gap
------------------

Since ``fill_8`` took the 8-site gaps above, we repeated the run with decap filling every gap that it
fits, the rest taking ``fill_2`` and ``fill_1``::

   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

This placed 90,777 decap cells on the same 1.0 route, about twice what the 1.1 flow inserts. The GDS
was streamed as before and the sign-off's own ``drc`` check ran on it, by a scratch configuration with
the baseline's settings and only the layout files changed, with ``--only drc``::

   PASS  drc          3 of 3 items passed, 528 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

So neither the kit's deck nor the sign-off finds M1.b, or any other rule, with decap placed after
routing on this block. The 1.1 flow inserts decap before detailed routing all the same, since that
keeps any Metal1 of the router clear of it at no cost, and its routed layout is signed off in the
release 1.1 run record.

Not run
-------

* The kit's extra rules, density and antenna decks on the decap GDS, and LVS of it.
* The main deck on the plain-fill GDS, which passed at the release's sign-off.
* Timing and static drop with decap, which no part of this run changes.
