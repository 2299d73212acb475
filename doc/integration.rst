Dundee-PUR integration notes
============================

Dundee-PUR is one flat hard block with eight SRAM macros inside. The chip carries one instance. These
notes give what the chip and its neighbours must provide, in addition to the port list and the
register map of the interface note.

Clocks and resets
-----------------

* ``clk_core`` runs at 137.5 MHz and ``clk_reg`` at 40 MHz. They are asynchronous to each other, and the
  block synchronizes every signal that crosses between them.
* ``rst_core_n`` and ``rst_reg_n`` may be asserted at any time, asynchronously, and each may be asserted
  alone. Each is released through a synchronizer inside the block, so release needs no timing from the
  chip.
* In scan shift both clock pins are driven at 25 MHz in phase by the tester, with ``test_mode`` and
  ``scan_en`` high. ``test_mode`` and ``scan_en`` must be held low in functional operation.

Port budgets
------------

The block is timed with every input driven by ``sg13g2_buf_2`` and every output loaded with 10 fF,
because the neighbouring blocks abut its edges. Delays count from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, max
     - Min
   * - ``hita_*``
     - west
     - ``clk_core``
     - 3.3 ns in
     - 0 ns
   * - ``hitb_*``
     - east
     - ``clk_core``
     - 3.3 ns in
     - 0 ns
   * - ``vtx_*`` inputs, ``vtx_ready``
     - north
     - ``clk_core``
     - 4.7 ns in, 4.7 ns out
     - 0 ns
   * - ``res_*``
     - south
     - ``clk_core``
     - 2.9 ns out
     - 0 ns
   * - ``reg_*``
     - south
     - ``clk_reg``
     - 12.5 ns in, 12.5 ns out
     - 0 ns
   * - clocks, resets, ``test_mode``, ``scan_*``
     - south
     - 
     - 
     - 

The vertex inputs and ``vtx_ready`` have 65% of the period outside the block, because the link receiver
to the north spends most of the cycle on alignment and its elastic buffer. They are therefore
registered at the north edge with no logic in front of the first flip-flop.

Vertex source
-------------

The matcher raises ``vtx_ready`` only while it holds a crossing's peak list, about 525 cycles after
the crossing starts. The vertex source must hold each frame until then. With crossings back to back,
and each frame offered when its crossing starts, crossings K+1 and K+2 have started by the time K's list
is loaded, so 48 beats (three frames) wait upstream. The link receiver's buffer must hold at least 48
beats of 78 bits. A source that offers each frame 100 or more cycles after its crossing starts needs 40. A frame that is late by more than one crossing is discarded as stale and
counted. The source must keep ``vtx_xid`` equal to the crossing number on every beat and may offer the
next frame's first beat right after ``vtx_last``.

Crossing numbers and settings
-----------------------------

Both arms and the tracker number the crossings with the same 8-bit ``xid``. Software changes the
window settings as follows, so that the block and the tracker switch on one agreed crossing:

#. Write the new offsets, windows, shifts and threshold. They go to the shadow set.
#. Write ``COMMIT`` with a crossing number ``N`` far enough ahead that the write reaches the block
   before crossing ``N`` starts. One register access takes about 10 ``clk_reg`` cycles, so 8 crossings
   (2,048 ``clk_core`` cycles) ahead is ample.
#. Tell the tracker to convert its vertices with the new settings from crossing ``N``.
#. ``STATUS[1]`` and ``STATUS[15:8]`` confirm the crossing that first used the set.

Power
-----

The block's supply pins are the TopMetal1 vertical stripes over the whole core. TopMetal2 belongs to
the chip. The chip feeds ``VDD`` and ``VSS`` through its TopMetal2 straps at the crossings with the
block's TopMetal1 stripes. The static IR-drop limit of 3% per rail is shared between the chip's grid
and the block's, because their drops add. We give the block 1% and leave 2% to the chip. The block was
analysed with the chip's TopMetal2 straps every 75.6 um on each net, fed at every crossing with a
TopMetal1 stripe, and its own drop is given in the run records. A chip grid with a wider strap pitch
must be analysed again with the block's current map.

Physical
--------

* The outline is a 3:2 rectangle, fixed at RTL freeze.
* Signals route on Metal1 to Metal5 inside the block. The chip may route over the block on TopMetal2
  only.
* Pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges, placed
  within the spines of the floorplan.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/dundee_pur/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``dundee_pur.gds``, merged with the kit's cell and SRAM layouts
   * - Abstract
     - ``dundee_pur.lef``, pins and obstructions on Metal1 to TopMetal1
   * - Timing models
     - ``dundee_pur_slow.lib``, ``dundee_pur_typ.lib`` and ``dundee_pur_fast.lib``
   * - Netlist
     - ``dundee_pur.v``, with scan and the clock trees
   * - Parasitics
     - ``dundee_pur.spef``, nominal extraction
   * - Constraints
     - ``dundee_pur_func.sdc`` and ``dundee_pur_shift.sdc``

Each timing model is written in a session that loads only its own corner's libraries, with routed
parasitics and propagated clocks, so the clock insertion delay is part of every arc. The models leave
out the block's input driver and derates, because the top applies its own. Each model carries the clock
tree's insertion delay apart from its arcs (``max_clock_tree_path``), so the top must time the block
with propagated clocks, or every output arrives early by that delay (1.49 ns on ``clk_core`` at the
slow corner). The chip's timing at the
block's ports is expected to be checked against these models, and against flat timing with the SPEF
where margins are small.

``make check-models`` holds every model to flat timing of the routed block at its corner. Output
arrivals must agree within 10 ps or 2%. The setup and hold slack of every input, switching at the edge
of the clock that captures it, must agree within 5 ps, because the chip times its hold into the block
from these arcs and the block's own hold margin is only 0.088 ns (ECO). All six models agree within
0.3 ps. The input arcs are scalar and were taken at an ideal input transition. With a 0.2 ns transition
the flat block's setup slack at the slow corner is up to 0.11 ns smaller, and its hold slack larger by
as much, so the chip must allow for its drivers' transitions. Every input arc counts the block's clock
insertion delay, so the reset arcs too must be timed against the clock. Through a model, the block's own
reset budget (a maximum delay that ignores clock latency) reads up to 1.47 ns optimistic.

``make eco-views`` writes the same set for the ECO on the updated kit into
``build/dundee_pur_eco/views``. Its GDS and LEF read with the updated kit's cell LEF, which has no
banned cell, and its timing models come from the updated kit's Liberty and extraction rules. A chip
on the updated kit takes these.
