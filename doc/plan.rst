Dundee-PUR design plan
======================

Dundee-PUR is the pileup resolver of the forward-proton timing trigger. For each bunch crossing it pairs
the hits of the two arms, histograms the pairs in z and time, finds the histogram's peaks and matches
them to the central tracker's vertices. It is one flat block on IHP SG13G2 with eight two-port SRAMs,
closed at 137.5 MHz. What is seen at the ports and registers is in the interface note, which this plan
does not repeat.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pur_ingress`` (``u_ingress_a``, ``u_ingress_b``)
     - Edge registers at the arm's pins, framing checks, 16-hit buffer next to the pair generator, plane
       offsets on the buffer's read port
   * - ``pur_pairgen``
     - Slot controller (crossing start, arm window, held ``sof``, reset sweep, slot end, copy swap,
       crossing context) and the pair sequencer, one A hit with four B hits a cycle
   * - ``pur_binner``
     - ``dt`` and ``sum``, windows and shifts to a 6-bit z and t bin, three stages
   * - ``pur_router``
     - Bank, word and lane of each pair, merge of same-word pairs, one word update a bank a cycle,
       issue window of 228 cycles, written and out-of-window counts
   * - ``pur_bank`` (``u_bank0`` .. ``u_bank3``)
     - Two macros (``u_copy0``, ``u_copy1``). Read-modify-write with forwarding on the fill copy,
       readout and clear on the other, copy tag on every access, reset sweep
   * - ``pur_peakfind``
     - 3x3 local maxima of the readout stream, two-row line buffer, threshold, end-of-histogram marker
   * - ``pur_peaklist``
     - Candidate sorting pipeline, one-cycle merge into the sorted list of ``NPEAK``, hand-over register
   * - ``pur_matcher``
     - Vertex port, distances, two nearest per peak, greedy assignment, records
   * - ``pur_resout``
     - Result output register
   * - ``pur_regs``
     - Register-port front end on ``clk_reg``, request and acknowledge crossing, shadow and active
       settings, commit, counters
   * - ``pur_sram_2p``, ``pur_clock_gate``, ``pur_sync``, ``pur_reset_sync``
     - Wrappers of the macro, the clock-gate cell and the synchronizers

The pipeline of one crossing, in slot cycles, is:

.. list-table::
   :header-rows: 1

   * - Slot cycle
     - Step
   * - 0 to 14
     - Frames arrive, at most 8 beats each, the second arm at most 7 cycles after the first
   * - 16
     - Pair sequencer starts (both frames are complete, missing or malformed by then)
   * - 20 to 247
     - Issue window of 228 cycles. A group reaches the router four cycles after the sequencer forms it
   * - 248
     - Issue stops, the hit buffers are released for the next crossing's frames
   * - 256
     - Copies swap, readout of the filled copy starts, the next slot may start
   * - 256 to 511
     - Readout of 16 bins a cycle, word ``w`` at readout cycle ``w``, clear one cycle later
   * - about 522
     - Row 63 judged, list merged and moved to the hand-over register
   * - about 525
     - Matcher loads the list; ``vtx_ready`` rises at 527 (interface specification, section Vertex
       frames)
   * - about 545
     - Last vertex beat of 16 taken, distances and candidates settled three cycles later
   * - about 560
     - Last of up to 12 records sent

The last record leaves about 560 cycles after the first hit, or about 576 when the previous crossing's
records delay the hand-over, against the limit of 640. A crossing enters every 256 cycles whatever
``NPEAK`` is.

Size
----

The requirements plan about 32,000 cells. We count cells as the sign-off's size check does, buffers and
ties aside, and size the design from its first synthesis:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``NPEAK``
     - Logic cells
     - Against 32,000
   * - First synthesis (``edfc053``)
     - 16
     - 40,743
     - +27%
   * - First synthesis (``edfc053``)
     - 12
     - 34,165
     - +7%
   * - Frozen RTL (``569e2d3``), sign-off of ``04f66ab``
     - 12
     - 34,466
     - +8%
   * - Reference netlist on the updated kit, ECO sign-off of ``04f66ab``
     - 12
     - 35,535
     - +11%

``NPEAK`` is 12, the length nearest the plan that the specification accepts. The design stays above
the plan because the matcher is larger than planned. At the first synthesis it took 15,635 cells at 12,
where scaling the plan's 15,000 at 16 by 1,200 cells a step gives about 12,000, because each peak then
merged a whole beat of four distances into its two kept candidates in one stage. Pipelining that step
added about 700 more (16,323 cells in the netlist signed off at ``04f66ab``). The router and the banks
came out smaller than planned and take back part of it. The sign-off allows 1.5 times the planned size (48,000 cells).
The cell counts by unit are in the first-synthesis run record.

Slot controller
~~~~~~~~~~~~~~~

The controller in ``pur_pairgen`` sees each arm's ``sof`` after its edge register and decides in the
same cycle whether the frame is accepted for the running crossing, held for the next one or
discarded. The ingress writes only accepted and held beats into its buffer. A held frame is written
from slot cycle 249 on, after the buffer is released. The controller keeps the crossing's context
(``xid``, ``arm_missing``, ``pairs_dropped`` and the threshold copy) and hands it to the peak finder at
the swap.

At each slot start the controller pulses ``slot_start`` with the crossing's ``xid`` to ``pur_regs``,
which applies a pending commit at that edge. Two cycles later ``settings_load`` has the ingress copy its
arm's offsets, the binner the windows and shifts and the controller the threshold. These copies stay
fixed until the next slot start, so the crossing is binned and searched with one set.

Pair sequencer, binner and router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer reads one A hit and four B hits a cycle from the buffers, whose read ports add the plane
offsets in a registered stage. The binner forms ``dt``, ``sum``, the window tests and the shifted bins in
three registered stages. The router forms the group's word updates, merging pairs of one word, and
holds the group while a bank has more than one update left. Its stall freezes the sequencer and the
binner in the same cycle. The router counts the 228 issue cycles from the first group of the slot and
stops issuing at the last, reports the crossing's written increments and out-of-window pairs, and the
controller adds ``nA x nB`` minus both to ``PAIRS_DROPPED``.

Bank
~~~~

Port A of both copies only reads and port B only writes. A fill update reads its word on port A of the
fill copy, captures the read data in flip-flops at the macro's pins one cycle later, selects the
forwarded value if an earlier update of the same word was written at or after the read, adds the four
lane increments with saturation, and writes the sum on port B at the next edge. Two forwarding
registers hold the sums written in the last two cycles, which covers every write from the read's own
edge up to the update's own write (two ports on one address in one cycle give undefined read data).
This read-modify-write is a one-cycle loop.

The readout reads word ``w`` of the readout copy on port A and writes 0 to it on port B one cycle
later. Every access carries the copy tag set when it is issued, so the clear of word 255, which lands in
the first cycle of the next slot, still goes to its own copy. The fill's first access comes at least 20
cycles after the swap.

After reset a sweep writes 0 to every word of both copies on port B, 256 cycles, before any crossing
is accepted.

Peak finder and peak list
~~~~~~~~~~~~~~~~~~~~~~~~~

Readout cycle ``w`` delivers the 16 bins of row ``z = w >> 2``, ``t = 16 (w & 3)`` to
``16 (w & 3) + 15``, bank ``b`` lane ``l`` holding ``t[3:0] = 4b + l``. A row takes four cycles. The
peak finder keeps the two previous rows and judges a segment of row ``z - 1`` once the matching and the
next segment of row ``z`` have arrived, so the right-hand neighbours are known. The stream's last word
carries an end-of-histogram marker, on which row 63 is judged against a zero row. With crossings back to
back this overlaps the next histogram's row 0, and otherwise it runs by itself for four cycles.

At most 8 of one cycle's 16 bins are peaks, because no two peaks touch. The candidates are sorted by
height in a pipeline ahead of the list. The merge of up to 8 sorted candidates into the sorted list of
``NPEAK`` is a one-cycle loop. Candidates arrive in index order, so an equal height never displaces an
entry already in the list. On the marker the finished list moves to the hand-over register, which
holds one list until the matcher takes it.

Matcher
~~~~~~~

``vtx_*`` are registered at the north edge with no logic in front of the first flip-flop, and
``vtx_ready`` comes from a flip-flop. A hold register keeps up to two beats that belong to a newer
crossing, since the beat behind the one that ends a frame early is already taken when ``vtx_ready``
falls. The choice between the edge registers and a held beat is itself registered.

A taken beat goes through three stages: 4 x ``NPEAK`` distances, then the best two of the beat's four
lanes for each peak, then the merge of those two into the peak's two kept candidates.

The greedy step is the second one-cycle loop. Each peak's head is its first free candidate, so the
minimum over all candidates is the minimum over the ``NPEAK`` heads. The heads are compared all against
all (distance, then rank), which gives a one-hot winner. The heads' vertices are compared with each
other in the same cycle, so the winner's row of that matrix marks every other head that names the
winner's vertex, and those heads advance at once. A second candidate that names the winner's vertex
is dropped one cycle later, from the record stage, which is in time because a peak's two candidates
never name the same vertex. The winner is registered and its record formed in the next cycle. A tree
over 2 x ``NPEAK`` distances would take about 8.5 ns at the slow corner and is not used.

Register port
~~~~~~~~~~~~~

The front end on ``clk_reg`` captures address, direction and write data into holding registers when
it sees ``reg_req`` high while idle, and raises its request level. The core sees the level through a
two-flop synchronizer, performs the access, puts read data into a holding register and raises its
acknowledge level. The front end sees the acknowledge through another synchronizer, and at the same
edge loads ``reg_rdata``, raises ``reg_ack`` and drops its request level. It then waits for ``reg_req``
to fall and for the acknowledge to be seen low before it returns to idle. The
holding registers have no reset, so a reset of either side cannot change a value that the other side
is sampling.

A core reset clears the core's acknowledge, and it also clears the front end's acknowledge synchronizer
at once, through a reset synchronizer on ``clk_reg`` that releases it two ``clk_reg`` edges after
``rst_core_n`` rises. An acknowledge raised before the reset therefore never reaches ``reg_ack``, and
after the release the synchronizer shows only the acknowledge of an access performed after the reset,
whose read data is then stable. The cleared acknowledge can fall at any moment against ``clk_reg``, so
each use of it has a single element to sample it: the latch of the clock gate that clocks the request
level, ``reg_ack`` and ``reg_rdata`` together, and one flip-flop that tells the front end the
acknowledge is low. The gate also opens when the idle front end takes ``reg_req``, which raises the
request level. The front end's state follows ``reg_ack``, so no reset instant can leave these disagreeing.
This gives the reset outcomes of the interface specification. An access that ``reg_ack`` acknowledged
before a core reset completes with the value read before it, and the core, which finds the request
level already low when it leaves reset, does not perform it again. A core reset before ``reg_ack`` rises
leaves the request level high, and the core performs the access after its reset, in the first cycles
of the sweep, and acknowledges it then. The edges at which the port takes a request and raises
``reg_ack`` are given in the interface specification, section Register port.

Memories and bin mapping
------------------------

Each bank ``b`` holds the bins with ``t[3:2] = b`` in two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
(702.83 x 136.97 um, pins on one long edge, Metal1 to Metal4 blocked). Word ``{z, t[5:4]}`` holds lanes
``t[1:0]`` 0 to 3 in bits 7:0 to 31:24. ``pur_sram_2p`` ties the BIST inputs inactive, ``A_DLY`` and
``B_DLY`` to 1 and the bit masks to all ones, and captures ``A_DOUT`` in flip-flops at the pins.

The macro's clock to output is 5.32 ns at the slow corner, which leaves about 1.1 ns of the 7.05 ns
(period less uncertainty) for wire and skew to the capture flip-flops after 5% derate and setup. Hold on
the macro's data inputs is about 1.0 ns at the slow corner, so every input pin needs delay on its hold
path.

Clocks, resets and test
-----------------------

``clk_core`` clocks everything except the register-port front end, which runs on ``clk_reg``. Clock gates
(``sg13g2_slgcp_1`` in ``pur_clock_gate``, test enable on ``scan_en``) cover the matcher, the pair
pipeline, the hit buffers and the register file.

``rst_core_n`` and ``rst_reg_n`` are released through ``pur_reset_sync`` in their own domain. In test
mode (``test_mode`` high) the reset pins drive the flip-flops past the synchronizers, so scan controls
them.

Scan is full, in eight chains of 767 or 768 flip-flops stitched by location after global placement.
The ``clk_reg`` flip-flops sit at the head of one chain, followed by a lockup latch
(``sg13g2_dllrq_1``). No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is 3:2 and is fixed at RTL freeze from 52% utilization::

   core area = (synthesized cell area with scan + 8 x 96,268 um2 of macros) / 0.52

The trial placement used the planned 640,000 um2 of cells, a die of 2,070 x 1,380 um. At RTL freeze the
synthesized netlist, with every flip-flop counted as the scan flip-flop that replaces it, has
682,282 um2 of cells, and the macros 770,133 um2::

   core area = (682,282 + 770,133) / 0.52 = 2,793,106 um2

With the core 20 um inside a 3:2 die, ``(1.5 h - 40)(h - 40) = 2,793,106`` gives ``h`` = 1,398 um. We
take a die of 2,100 x 1,400 um (2.94 mm2). Rows of 3.78 um and sites of 0.48 um leave a core of
2,059.68 x 1,357.02 um (2,795,027 um2), so the frozen netlist fills it to 51.96%. Taps, the clock tree
and repair come on top of that.

* Each bank takes a corner of the core (bank 0 north-west, 1 north-east, 2 south-west, 3 south-east).
  Its two macros are stacked with their pin edges facing an 80 um channel (copy 0 in R0 above, copy 1
  in MX below), and the bank's logic is placed in that channel. A stack is 703 x 354 um with a 20 um
  halo.
* The rest is a cross of a horizontal spine about 620 um high and a vertical spine about 610 um wide.
* Units are assigned to regions so that no region's cell area exceeds 60% of its placeable area before
  the clock tree. The arm A ingress, both hit buffers, the pair sequencer, the binner and the router are
  in the west arm, the router at its inner end. The peak finder and peak list are at the centre. The
  arm B edge registers are at the east edge. The matcher covers the north arm and the inner end of the
  east arm, with its vertex edge registers and distance stage under the vertex pins. The result
  register, register port and test logic are in the south arm.
* Arm A pins are on the west edge and arm B pins on the east edge, within the horizontal spine. Vertex
  pins are on the north edge. Results, register port, clocks, resets and scan are on the south edge,
  within the vertical spine.

Power grid
----------

Metal1 carries the followpins. TopMetal1 vertical stripes over the whole core are the block's supply
pins. Metal5 horizontal stripes over the macros reach their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins and cross the spines where the drop needs them. ``VDDARRAY!`` is on ``VDD``. TopMetal2 belongs to
the chip, which feeds the grid with its TopMetal2 straps. Static IR drop is held to 3% on each rail.

Decoupling capacitance
----------------------

The rails need enough capacitance on the die to supply one core clock cycle's charge with a small
droop, since the package cannot follow a current step within 7.3 ns. We size the decap from the
workload's power at the typical corner (49.50 mW in the release 1.0 sign-off) and allow the charge of
a whole cycle to droop the rails by at most 10% of VDD:

* Charge of one cycle: ``Q = P / (VDD f) = 49.50 mW / (1.2 V x 137.5 MHz) = 0.300 nC``.
* Droop allowed: 10% of 1.2 V, 120 mV, so the rails need ``0.300 nC / 0.120 V = 2.50 nF``.
* The cells give at most 406 pF between the rails when all are static (each master simulated at its
  static inputs, ``scripts/decap_capacitance.py``). A cycle switches ``P / (VDD^2 f) = 250 pF`` at the
  workload, which we take off in full, so the cells count for 156 pF.
* The N-well junction adds about 225 pF, estimated from the kit's well-diode values over 1.07 mm2 of
  well and 525,000 um of well edge.
* The eight macros give about 550 pF, estimated from one simulated bit cell, the macro's own fill
  capacitors and its periphery's gate area (69 pF a macro).
* Together these give about 930 pF, so the decap must add about 1,570 pF.

``sg13g2_decap_8`` gives 35.5 fF (5.07 fF a site) and ``sg13g2_decap_4`` 17.9 fF at 1.2 V, from AC
simulation of the kit's netlists with its typical models. 1,570 pF is about 44,000 ``decap_8`` cells
or 310,000 sites, half of the roughly 630,000 free sites after global routing. Decap goes in before
detailed routing, so that the router sees it:

* Each region gets decap in proportion to the cell area that it holds, since the charge is drawn
  there, but never more than 70% of its free sites. What a full region cannot take goes to the others.
* Within a region the decap is spread over every gap in pieces of 32 sites.
* The sites east and west of each drive-1 buffer and inverter stay free, so that the ECO's drive-2
  replacements keep their places. At least 30% of every region's other free sites stay free for the
  ECO's repair buffers, which took about 2,100 sites in all in release 1.0.

The leakage of the decap cells is about 0.8 nW each at the typical corner, some 40 uW in all. The
placed capacitance by region is in the route stage's decap report and the release 1.1 run record.

Spare cells
-----------

A late functional change must be possible in the metal layers alone, so the baseline carries groups of
spare gates. We size them from two rules: spare gates make up 1% to 2% of the logic cells, and every
register lies within about 100 um of a group, so that a change's new wires stay short.

* Reach sets the number of groups. The rows outside the macro stacks cover 1.98 mm2. A group
  reaches a disc of 100 um radius (31,400 um2), and discs overlap at about 83% efficiency, so at least
  about 76 groups are needed. The flow places 64 groups by k-means over the registers' places after
  global placement, which puts them where logic is dense, and adds a group on the register that reaches
  most of those still out of reach until none is left. The present layout has 81 groups (spare cell
  table).
* The logic budget sets the size of a group. At 34,466 logic cells, 2% allows 689 spare gates, about 8
  a group. A group holds what a change of a few gates needs: ``nand2_1``, ``nor2_1``, an AND-OR
  (``a21oi_1``) in even groups or an OR-AND (``o21ai_1``) in odd ones, ``mux2_1``, ``inv_2``, ``buf_2``
  and two ``sdfrbpq_1``. 81 groups then hold 648 spare gates, 1.9% of the logic cells.
* The kit has no scan flip-flop without a reset. A spare flip-flop with ``RESET_B`` left on its tie-high
  cell is one without a reset, and one whose ``RESET_B`` is moved to a reset net is one with it.
* Every input is tied through tie cells of the group's own, each loaded with at most 8 pins, the
  kit's fanout limit: four tie cells a group, 324 in all. Outputs stay open.
* Every master is one that the kit update keeps, so the ECO leaves the spares as they are. No
  four-input multiplexer, delay cell or drive-1 buffer or inverter is used.
* Spare flip-flops take ``D``, ``SCD``, ``SCE`` and ``CLK`` from a tie-low cell. They are in no chain and
  on no clock net, and the scan checks count them apart. The gates and their ties are ``dont_touch``
  so that no repair step uses them. The flip-flops are not, because the clock tree builder stops on a
  ``dont_touch`` flip-flop.

The placed groups are listed in the spare cell table, which ``make spare-table`` generates from the
routed layout. The integration notes say how a change uses them.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``clk_core`` setup
     - 7.2727 ns less 0.22 ns uncertainty and 5% derate on both sides, at ``slow_1p08V_125C``
   * - ``clk_reg`` setup
     - 25 ns less 0.75 ns uncertainty
   * - Hold
     - 0.05 ns at the slow and fast corners
   * - Hit inputs
     - 3.3 ns outside, about 3.7 ns inside to the edge registers
   * - Vertex inputs and ``vtx_ready``
     - 4.7 ns outside, about 2.35 ns inside, so edge registers with no logic
   * - Results
     - 2.9 ns outside
   * - Register port
     - 12.5 ns both ways on ``clk_reg``
   * - ``clk_reg`` to ``clk_core`` crossings
     - Bounded to one ``clk_core`` period, with no hold check

The critical paths are the macro read into its capture flip-flops, the three one-cycle loops (bank
read-modify-write, peak-list merge, greedy step) and the long runs between the bank channels and the
units that feed and read them, which get a pipeline stage each way.

Kit update and ECO
------------------

The kit update bans ``sg13g2_mux4_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``
and raises the wire capacitance of Metal1 to Metal5 by 10%. ``make kit`` derives the updated kit from
the installed one into ``build/kit_eco``: the three standard-cell Liberty files and the cell LEF
without the banned cells, and the technology LEF, the extraction rules and the layer RC with the
capacitance of Metal1 to Metal5 scaled by 1.10. The resistance tables of the extraction rules hold no
capacitance and stay as shipped, as do the DRC and LVS decks. ``scripts/check_kit.py`` compares the
result with the installed kit cell by cell and value by value.

The ECO is a script on the baseline's routed database, whose RTL and flow stay as they are:

* Every banned cell is replaced in place: ``inv_1`` by ``inv_2`` and ``buf_1`` by ``buf_2``, each one
  site wider, and ``dlygate4sd3_1`` by the shorter ``dlygate4sd2_1``, whose missing delay hold repair
  adds back. The baseline holds no four-input multiplexer, and the script stops if it finds one.
* A grown cell keeps its origin where the site east of it is free, or steps west by one site where
  that site is free, so that it still covers its old sites. The rest are left to the detailed placer,
  with every unchanged cell held in place. Every stage of the baseline pads each ``inv_1`` and
  ``buf_1`` with one free site on its east side, so nearly every replacement keeps its origin.
* Setup and hold are repaired on the updated kit at global route, with 0.1 ns of setup margin and
  0.15 ns of hold margin as in the baseline's global route stage.
* Only the nets of changed cells lose their wires and are routed again. The open-net check of the
  baseline's route stage follows.

A standard cell counts as kept in place when it stands at its old origin, or in its old row with a
footprint that covers its old one, so a cell that grew west by one site or shrank counts as kept. ``make eco-check`` holds the ECO to no banned
cell and at least 90% of the baseline's standard cells kept, and also gives the share at their exact
old origin. The ECO has its own sign-off configuration, ``signoff/dundee_pur_eco.toml``, with the same
limits and settings, the updated kit's Liberty, rules and LEF, a reference netlist synthesized on the
updated kit, and a frozen table that keeps the ports, pins, outline and logic of the baseline. Its slow
and fast corners take the updated rules with max and min RC (capacitance times 1.12 and 0.88), as the
baseline's corners take the installed kit's.

Metal revision 1
----------------

Metal revision 1 follows release 1.1, so that running data can show whether a peak list of ``NPEAK`` =
12 limits the resolver and software can tell the versions apart. The interface specification gives the
function: ``STATUS[3]`` (``list_full``) is set in the cycle after a full list is loaded into the hand-over
register and cleared by writing one to it, and ``REVISION`` at 0x03 reads 1. The frozen RTL, bench and
scripts stay as they are. The revision's RTL, bench and model changes are the patches in ``eco/rev1``,
which ``make rev1-source`` applies to a copy under ``build/dundee_pur_rev1/src`` with a design file of
its own. The patches set the flag from a register behind the hand-over strobe, off the merge path, and
decode ``STATUS`` and ``REVISION`` in the register block's read multiplexer.

The revision was first a metal-only change of the 1.1 updated-kit layout on 25 spare cells (run record
Metal revision 1). The register port's reset mend changes the base layers of every part, so the
revision is laid out anew: the block's stages and constraints at 137.5 MHz, on the updated kit with max-RC
wires for the flow's estimates as for speed grade 150, with the kit-update part's ports, pins, pin order
and outline, so that it is a drop-in replacement of that part. Its two flag flip-flops are scanned like
every other register.

The revision has its own sign-off configuration, ``signoff/dundee_pur_rev1.toml``, with the same limits
and the updated kit's corners with max and min RC. Its design file names the patched copy, so that the
bench, gate simulation, coverage, mutants and the comparison with the RTL judge the revision's
function. Its frozen table starts from the kit-update part's DEF and keeps the ports, pins, pin order and
outline.

Speed grade 150
---------------

Speed grade 150 is a second part of the block that runs ``clk_core`` at 150 MHz (6.6667 ns). At one
crossing every 256 cycles it takes 585,938 crossings a second against the trigger's 500 kHz. It has the
function of metal revision 1, so ``REVISION`` reads 1, and the 137.5 MHz part's outline, pins and pin
order. Every layer is laid out anew on the updated kit. Port budgets in nanoseconds, ``clk_reg``,
uncertainty and derates are the block's, and the crossing and reset bounds are one period
(``constraints/func_150.sdc``).

We took the budget from the routed 1.1 updated-kit layout, its netlist and max-RC SPEF at
``slow_1p08V_125C``, timed by ``scripts/grade_budget.tcl`` against the block's constraints and the
grade's. No endpoint fails at 6.6667 ns, but 398 come under 0.7 ns, against none at 7.2727 ns.

.. list-table::
   :header-rows: 1

   * - Path class
     - 1.1 at 7.2727 ns
     - At 6.6667 ns
     - The grade's flow
   * - Peak-list merge into the hand-over register
     - +0.770 ns
     - +0.164 ns, 121 under 0.7 ns
     - 0.60 ns repair margin, restructured if needed (below)
   * - Matcher edge and greedy paths
     - +1.013 ns
     - +0.407 ns, 234 under 0.7 ns
     - 0.36 ns repair margin
   * - Vertex edge registers and ``vtx_ready``
     - +1.010 ns
     - +0.404 ns, 39 under 0.7 ns
     - Edge registers with no logic, as in the block
   * - Macro read into its capture flip-flops
     - +1.411 ns
     - +0.805 ns
     - Capture flip-flops at the pins, checked at sign-off
   * - Bank read-modify-write
     - +2.541 ns
     - +1.935 ns
     - 0.36 ns repair margin
   * - Hit inputs, result outputs
     - +2.674, +3.175 ns
     - +2.068, +2.569 ns
     - None
   * - Register port (``clk_reg``)
     - +10.092 ns
     - +10.092 ns
     - None
   * - Clock crossings, resets
     - +1.603, +6.571 ns
     - +0.997, +5.965 ns
     - None
   * - Everything else
     - +1.196 ns
     - +0.590 ns, 4 under 0.7 ns
     - 0.36 ns repair margin

These are the 1.1 layout's figures. A new layout of the same RTL moves endpoint slack by about 0.25 ns,
and sign-off reads the merge 0.25 to 0.6 ns slower than the flow's own estimates, so a layout that
only keeps the merge as it was would fail. The grade's flow therefore differs from the block's:

* Repairs aim at 0.36 ns of setup margin on ``clk_core`` and 0.60 ns on the peak list's registers.
  ``constraints/func_150_flow.sdc`` adds 0.24 ns of setup uncertainty at those registers' clock pins
  for the repairs only. Sign-off and the hand-off read ``constraints/func_150.sdc``.
* The flow's estimates and extraction use max-RC wires. The grade's kit folder scales the updated kit's
  wire capacitance by 1.12.
* No region exceeds 60% utilization before the tree.
* RTL changes are decided on routed slack at the slow corner with max RC. The merge is restructured
  within its cycle (rank compares prepared a cycle ahead, for example) at the first placement if its
  projected routed slack is under 0.2 ns.
* A timing patch keeps every cycle that the specification and the held model fix: the 228-cycle issue
  window, the cycles of the counter events, the hand-over window, the 8-cycle margin after the swap and
  the port timing. It retimes within the existing stages. A stage that must be added is made up in the
  same pipeline, and the bank drain is shown to end before the swap at cycle 256.

The macro read path leaves 0.54 to 0.66 ns for wire and clock skew at 150 MHz: 6.447 ns less the
derated clock to output of about 5.57 ns and the capture flip-flops' setup of 0.22 to 0.34 ns. On the
1.1 layout the worst read of each macro leaves 0.54 to 0.57 ns (clock to output 5.557 to 5.583 ns,
setup 0.319 to 0.328 ns) and uses under 1 ps of wire, and the late capture clock adds 0.25 to 0.41 ns.
With nothing left for wire and skew the path closes at 6.01 to 6.13 ns, so any later grade is bound
to about 163 to 166 MHz.

Power is about 55 mW at the workload, static drop about 0.19% and grid current density about 25% of
the limit, the 1.1 updated kit's sign-off figures (50.43 mW, 0.174%, 22.5%, run record Release 1.1)
scaled by the clock. The grid is not changed.

Power recovery
--------------

The 150 MHz low-power part is speed grade 150 laid out anew with less power, so that the chip can take
it in place of the grade. Function, clock, outline, pins and constraints are the grade's, and its RTL
is the grade's copy of metal revision 1 with the patches in ``lp150/``. Its power at the sign-off
workload must be at most 45.0 mW, 20% below the grade's 56.55 mW, and the macros' power by access
count must fall by 20% as well. Every other limit is the grade's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off power check gives the grade 56.55 mW at the typical corner. The macros take 17.75 mW,
the clock 12.22 mW, the sequential cells 24.98 mW, the combinational cells 1.61 mW and leakage
0.05 mW. Summed by unit (``make power-breakdown``), the clock tree takes 12.13 mW, the eight macros
17.75 mW, the four banks' own logic 7.29 mW, the peak finder 6.62 mW, the peak list 3.59 mW, the
matcher 2.23 mW and every other unit together about 7 mW. The hold delay cells take 0.05 mW.

A read on port A costs 26.0 pJ and a write on port B 33.4 pJ at the typical corner. In the workload
each copy reads in about 48% and writes in about 50% of the 10,086 cycles, 35.26 mW for the eight
macros by access count. The power check weighs a ``when`` state by the product of its pins' duties,
and each macro's ``MEN`` shares a net with ``REN`` (or ``WEN``), so it reports about p x p x E:
17.44 mW from the enables' duties, 17.75 mW with the pins' own energies. On one macro with its read
enables at a duty of 0.5 the check gives 0.99 mW, against 1.95 mW for p x E and 0.98 mW for
p x p x E. Both figures are kept, and each macro's enables stay on one net.

Measures
~~~~~~~~

The readout reads and clears all 256 words of its copy in every slot, although a crossing writes at
most 256 updates into 1,024 words and the workload's stacked hits leave about three quarters of them
zero. The level skips every word known to be zero:

* An occupancy bit for each group of eight words of each copy is set by the fill's write and cleared
  once the readout has passed the copy's last word. The readout reads only occupied groups and the
  fill reads its word only in an occupied group. A skipped read adds to zero, unless a write of the
  same word in the last two cycles is forwarded as before.
* A read word is cleared only where its data is not zero. The clear moves from one to two cycles after
  the read, so the last clear lands two cycles after the next swap, within the 20 cycles before the
  fill's first access.
* Zeros for skipped words are selected after the read-capture flip-flops, never in front of them,
  because the macro read path keeps only 0.54 to 0.66 ns for wire and skew.
* A macro's address and write data are held at zero while its port is idle.
* The fill pipeline's data registers (139 a bank) run on a clock gated by any valid of the pipeline,
  and the read-capture registers (64 a bank) on a clock gated by the read of the cycle before, since
  the macro holds its output between reads.

The grain follows from the room in the bank channels. Each channel is 57,826 um2 and held 24,591 to
26,396 um2 of placed cells in the grade, which leaves 8,300 to 10,100 um2 under the 60% region limit.
One bit per word (512 scan flip-flops, about 32,500 um2 a bank) cannot fit, and one bit per four words
needs 8,100 um2 for its flip-flops alone. One bit per eight words with a 64-way selector for each of
the fill and the readout and a clear of each group as the readout passed it added 9,400 to 9,700 um2
and took the channels to 60.8% to 62.3%. With one 32-way selector per copy, addressed by whichever of
the fill and the readout reads that copy, and one clear of the whole copy after the readout, the
channels hold 57.4% to 59.0%. A model of the workload's accesses gives about 7.5 mW by access count at
four words a bit, 9.3 mW at eight and 11.7 mW at sixteen.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated gain
     - Measured gain (power check; by access count)
   * - Empty words skipped, idle pins held (``lp150/1_empty_words.patch``)
     - 16 to 17 mW; a third or more
     - 16.97 mW (56.55 to 39.58 mW); 25.15 mW (35.26 to 10.11 mW)
   * - Clock gates on the fill pipelines and read capture (``lp150/2_bank_clock_gates.patch``)
     - up to 1.9 mW; none
     - 3.65 mW (39.58 to 35.93 mW), the banks' own logic falling from 7.76 to 4.03 mW; none
   * - Sorting stage and list of the peak list on a gated clock
     - under 1 mW
     - not made, since the level is 9 mW under its limit without it
   * - Downsizing after routing where setup slack allows
     - small
     - not made: 1,132 cells could step down at 0.36 ns of setup margin, and they take 0.22 mW
       in all, so the gain is under 0.1 mW for another routing of their nets

The grade's hold flow is kept (review P2), and no useful skew was needed. The list's valid, its
last-row strobe, the hand-over control and the list-full flag's strobe stay on ungated ``clk_core``
(review P3). Leakage is 0.05 mW and is not worked on.

Budget
~~~~~~

The level's figures are from its sign-off run (run record Power recovery).

.. list-table::
   :header-rows: 1

   * - Class or unit
     - Speed grade 150
     - Budget
     - Level
   * - Macros (check; by access count)
     - 17.75 mW; 35.26 mW
     - 2 mW; 12 mW
     - 1.65 mW; 10.11 mW
   * - Clock
     - 12.22 mW
     - 12 mW
     - 11.04 mW
   * - Sequential
     - 24.98 mW
     - 23 mW
     - 21.59 mW
   * - Combinational
     - 1.61 mW
     - 2 mW
     - 1.65 mW
   * - Leakage
     - 0.05 mW
     - 0.1 mW
     - 0.05 mW
   * - Clock tree (unit)
     - 12.13 mW
     - 12 mW
     - 10.89 mW
   * - Banks' own logic
     - 7.29 mW
     - 5 mW
     - 4.03 mW
   * - Peak finder, peak list, matcher
     - 12.44 mW
     - 12.5 mW
     - 12.44 mW
   * - Total (check)
     - 56.55 mW
     - 45.0 mW
     - 35.93 mW

Compact part
------------

The compact part (``dundee_pur_150c``) is the low-power part laid out anew in a smaller outline, for a
chip with less room. Function, RTL, clock, modes, constraints and port list are the low-power part's.
Every pin stays on its edge and in its order along that edge, and the pins' positions are new. The
die must be at most 2,585,000 um2. Every other limit is the low-power part's.

The low-power part leaves room unused in the block's outline. Before the tree its west arm holds 23.4%
cells, the router region 23.8% and the south arm 25.0%, against 59.1% at the centre, and about half of
its free sites after routing hold decap sized for the 137.5 MHz part's charge.

Outline
~~~~~~~

The outline is 3:2 from 62% utilization by the freeze rule, applied to the part's own netlist: the
low-power RTL synthesized at 150 MHz on the updated kit, each flip-flop counted as its scan twin.
That netlist has 735,861 um2 of cells, 7.9% more than the block's 682,282 um2 at freeze::

   core area = (735,861 + 770,133) / 0.62 = 2,429,022 um2

The smallest 3:2 die in whole microns whose core of whole rows and sites holds that area, with the
block's 20 um core margins, is 1,962 x 1,308 um (2,566,296 um2). Its core is 1,921.44 x 1,262.52 um,
4,003 sites by 334 rows (2,425,856 um2), and the netlist fills it to 62.08%. ``make grade150c-outline``
derives the outline from the synthesized netlist, and the utilization check reads it back from the
part's freeze floorplan. The settings of the floorplan and decap stages for this part are in
``flow/part_150c.tcl``.

Floorplan
~~~~~~~~~

The macro stacks keep their corners, orientation and 80 um channels, so the cross between them
shrinks. The vertical spine is 475.4 um wide and the horizontal spine 514.5 um high, 1,344,300 um2 of
room in all, against 663,600 um2 of placed cells outside the channels before the tree (49%).

* The matcher's north-east corner of the centre joins its north and east arms, and every wire between
  them passes through it. It keeps at least the released 204.6 x 304.6 um and its join blockage, where
  the block's rule (a third of the spine's width, half its height) would give 158.5 x 257.3 um.
* The centre shrinks, so the peak finder and peak list reach 255.7 um into the inner west arm, at 55%
  of their region as in the block.
* The router and the west arm share the rest of the horizontal spine in proportion to their areas.
* Each bank region reaches out of its channel's mouth into the arm, as far as the bank's cells need
  to fill 52% at the floorplan: 35.2 um for bank 0 and 16.3 to 17.1 um for the others, taken from the
  matcher's north arm and the south region. In the channels alone the placement's repair and spare
  groups had taken the banks from 53.2% to 54.5% at the floorplan to 57.1% to 60.1% before the tree,
  bank 0 over the 60% limit (run record Compact part: bank regions past the channel mouths).
* Pins are placed on the same edges as before, within the spines, at four tracks' least spacing, and
  then dealt out along each edge in the released order: 40 on the west and east edges each, 79 on
  the north edge and 104 on the south edge.

The region plan comes from the unit areas of the part's synthesis (``units.rpt`` of the floorplan
stage). The fills before the tree are the trial placement's, but for the bank regions, which are
those of the layout of ``a0071ff``.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cells at synthesis
     - Room
     - Fill at synthesis
     - Fill before the tree
   * - West
     - ingress A, pair sequencer, binner
     - 74,829 um2
     - 186,874 um2
     - 40.0%
     - 42.7%
   * - Router
     - router
     - 21,421 um2
     - 53,495 um2
     - 40.0%
     - 43.0%
   * - Centre
     - peak finder, peak list
     - 172,606 um2
     - 313,828 um2
     - 55.0%
     - 59.0%
   * - Matcher
     - matcher
     - 250,237 um2
     - 529,193 um2
     - 47.3%
     - 51.7%
   * - East
     - ingress B
     - 39,276 um2
     - 83,061 um2
     - 47.3%
     - 54.0%
   * - South
     - result register, register port, test
     - 53,470 um2
     - 177,775 um2
     - 30.1%
     - 32.3%
   * - Bank channels and mouths
     - one bank each
     - 30,749 to 31,534 um2
     - 59,132 to 60,643 um2
     - 52.0%
     - 55.9% to 56.8%

The channels are the released ones and hold the same logic. Within them the banks' cells fill 56.2% to
58.4% before the tree, and the mouths 5.3% to 43.6%.

Decap
~~~~~

We size the decap again from this part's charge by the method above. The low-power part draws
35.93 mW at the workload, so a cycle takes ``35.93 mW / (1.2 V x 150 MHz) = 0.200 nC`` and the rails
need about 1,660 pF for a 10% droop. The cells, the N-well and the macros give about 1,000 pF, so the
decap adds about 0.7 nF. The decap stage reads its target from the part's settings, and spreads the
decap by region as before. The part takes 676.7 pF in 14,097 ``decap_8`` and 9,862 ``decap_4``
cells, and 254,642 free sites remain after decap, against 283,761 in the low-power part (layout of
``a0071ff``).

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the released one on the new outline: Metal1 followpins, Metal5 stripes over the macros
only and TopMetal1 stripes 4 um wide at a 75.6 um pitch over the whole core, which are the supply pins.
A Metal5 stripe in a spine would leave the rails within about 8 um of it without vias to TopMetal1 and
take horizontal tracks from the crossing. The chip must run its TopMetal2 straps across the block at a
75.6 um pitch on each net, ``VDD`` from y = 40.0 um and ``VSS`` from y = 77.8 um. They cross the part's
25 ``VDD`` and 26 ``VSS`` stripes at 425 and 416 feed points (``signoff/dundee_pur_150c.power.toml``,
generated by ``flow/power_sources.py``).
