Dundee-PUR design review
========================

The plan was reviewed before design work against the requirements alone.
Every finding below was shown with a failing case and is fixed in the plan and the specification.
Findings R1 to R12 come from the first review of the plan, S1 to S4 from a second one, P1 from
the project's own bench runs, M1 to M3 from the review of metal revision 1, and S1 to S3 of section
Speed grade 150 from the review of that part, and P1 to P4 of section 150 MHz low-power part from the
review of the power recovery plan, and C1 to C5 of section Compact part from the review of that
part's plan. Each is covered by the bench run or layout run named in the last column. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Crossings back to back: the readout reads word 255 at slot cycle 255 and clears it at 256, the
       cycle of the swap. Steered by the copies' new roles, the clear is lost or zeroes the copy just
       handed to readout.
     - high
     - Every bank access carries its copy tag from issue. The readout starts at the swap. The fill's
       first access comes 20 cycles after the swap.
     - ``test=row63`` (20 crossings back to back, peaks at z = 63 and in row 0 after a tall row 63)
   * - R2
     - All 256 pairs to one bank at different words. Only the router queue was dropped and counted, and
       the stalled pair generator ran on into the next crossing's hits.
     - high
     - At slot cycle 248 the pair sequencer, binner and router stop together and the hit buffers are
       released. The dropped-pair count covers every pair not written.
     - ``test=contention`` (every pair in bank 0, 28 dropped, then an ordinary crossing)
   * - R3
     - The vertex frame of crossing K-1 is missing with crossings back to back. The matcher still holds
       K-1 when K's list is finished, and one list is lost.
     - high
     - One hand-over register. A list that arrives while the matcher waits closes the waiting crossing
       with its peaks unmatched.
     - ``test=vertex`` (missing frame, late frame closed by the next list), ``test=random1``
   * - R4
     - Core reset while a read's acknowledge is in the synchronizer: ``reg_ack`` rises with wrong data.
       Register-clock reset during a write: the core samples a cleared address.
     - high
     - The crossing's holding registers have no reset. A core reset also clears the front end's
       acknowledge synchronizer at once and releases it on ``clk_reg``, so an acknowledge raised before
       the reset never reaches ``reg_ack`` and the access is performed again after the reset. One clock
       gate clocks the request level, ``reg_ack`` and ``reg_rdata`` together, so the request to the core
       falls at the edge that raises ``reg_ack`` and an acknowledged access is not performed again after
       a core reset. The front end's state follows ``reg_ack``.
       The interface specification states each reset's outcome.
     - ``test=resets`` (core resets at 9 offsets of a read and 48 more from 4 to 9 cycles after a read's request, register-clock reset at 5 offsets of a write, an access in the first cycle after each reset, a core reset in a readout; no ``reg_ack`` may rise at a ``clk_reg`` edge that sees the core in reset); ``make reg-reset-sim`` (writes of every setting and ``COMMIT`` with a core reset at each core cycle from 0 to 20 after the request, 2 to 8 and 120 cycles long, and of every setting plane and ``COMMIT`` with a core reset 0 to 25 ns after the edge that raised ``reg_ack``, 0.5 to 12 ns long, each read back after the reset)
   * - R5
     - The greedy step as a tree over 2 x 16 distances takes about 8.5 ns at the slow corner.
     - high
     - Minimum over the ``NPEAK`` heads, compared all against all with a one-hot winner.
     - Placed timing at the slow corner, ``test=ties`` (distance and greedy ties)
   * - R6
     - The centre and the north arm held 75% and 91% of their placeable area before the tree.
     - high
     - Units assigned to regions at no more than 60% cell area, from the first synthesis.
     - Floorplan check, per-region utilization
   * - R7
     - A setting written in mid-crossing bins one crossing with two settings, and the tracker can't
       know from which crossing the new window holds.
     - medium
     - Settings copied at each slot start and carried with the crossing. See also S3.
     - ``test=registers`` (all 13 settings written in mid-traffic)
   * - R8
     - The matcher and total cell estimates were low by about 25%.
     - medium
     - Estimates corrected. The first synthesis sets ``NPEAK`` within 12 to 16.
     - First synthesis, cell count per unit
   * - R9
     - The ECO reserve sat on the vertex port, while the loops and the macro read path had none.
     - medium
     - The baseline is closed with 0.36 ns of setup margin on every ``clk_core`` path group.
     - Baseline and ECO slack records
   * - R10
     - Vertices offered promptly wait about 500 cycles, and the source's duty to hold them was not
       stated.
     - medium
     - The intake window and the source's obligation (48 beats, see P1) are stated. The bench's vertex
       source holds 64 beats and reports its peak.
     - ``test=workload`` (64 vertices a crossing, offered at the slot start, source peak of 48 beats),
       ``test=vertex``
   * - R11
     - A registered ``vtx_ready`` admits one beat after ``vtx_last``, and the newer-xid rule closed every
       crossing of a steady stream unmatched.
     - medium
     - A newer beat after the frame's last beat is held without error.
     - ``test=workload`` (frames back to back, each offered while the previous crossing is matched), ``test=vertex`` (crossings 7 and 8 behind a late frame)
   * - R12
     - Row 63 can only be judged when row 0 of the next histogram arrives, so after a gap the last
       record came about 700 cycles after the first hit.
     - medium
     - End-of-histogram marker with the last word. Row 63 is judged against zeros.
     - ``test=row63`` (isolated crossings with peaks in row 63 after gaps of 900 and 1,300 cycles, latency checked)
   * - S1
     - Arm B runs 5 cycles behind arm A and one arm A frame is lost. B's ``sof`` opens every later slot
       and A's ``sof`` always falls inside it, so every later crossing loses arm A.
     - high
     - A ``sof`` in the last 7 cycles of a slot or of the reset sweep is held and opens the next slot
       at the boundary. The other arm's window counts from the held ``sof``.
     - ``test=framing`` (skew of 5 cycles back to back with one lost frame)
   * - S2
     - A vertex frame loses its ``vtx_last``. The next beat, of a newer crossing, is held until the
       current records are out, which wait for the end of the frame, so the matcher hangs.
     - high
     - A newer beat, or the next list, also ends a started frame. The crossing is matched with the
       vertices taken so far and flagged.
     - ``test=vertex`` (a frame that loses its ``vtx_last``)
   * - S3
     - A change of window and shift takes two writes, which can fall on two crossings. The tracker learns
       of the change only after the crossing has started.
     - medium
     - Settings are written to a shadow set and applied as a whole from a crossing number given in the
       ``COMMIT`` register.
     - ``test=registers`` and ``test=random1`` (``COMMIT`` pending, replaced, past and far ``N``)
   * - S4
     - The dropped-pair counter also counted pairs outside the window, so it reported contention where
       there was none.
     - medium
     - The crossing's out-of-window pairs are subtracted as well.
     - ``test=contention`` (crossing 0x48: 105 pairs outside the window, none dropped, both counters read before and after it)
   * - P1
     - The plan's figure of 40 beats waiting upstream assumed that frames trickle in. A source that
       offers each frame in full when its crossing starts has three frames (48 beats) waiting when the
       list is loaded, about 525 cycles in, and a 40-beat buffer would stall the link.
     - medium
     - The obligation is stated as 48 beats, or 40 for a source that offers each frame 100 cycles late.
     - ``test=workload`` (source peak of 48 beats measured)

Metal revision 1
----------------

Metal revision 1 adds the list-full flag ``STATUS[3]`` and the ``REVISION`` register on spare cells of
release 1.1 (Dundee-PUR interface, sections Registers and Versions). Findings M1 to M3 come from the
review of that change. The revision's own sign-off configuration runs every functional check on the
patched copy of the RTL, bench and model. Since the register port's reset mend the revision is laid out
anew, and the metal-only change with the targets that M1 and M2 name runs at ``2a9e047``; M1's flag logic
is the RTL patch's, and its timing is the revision's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Setting the flag in the load cycle needs the merge nets, the D side of ``list_peaks``. These end
       the block's worst setup path (+0.770 ns on the updated kit), and the spare gates would add about
       1.0 to 1.2 ns to it and load eight of its nets. Taken from the outputs of ``list_peaks`` in the
       load cycle instead, the flag pairs crossing N's load strobe with crossing N-1's list, so a full
       crossing with no crossing behind it never sets the flag.
     - high
     - The flag is set in the cycle after the load, from the hand-over register's outputs and the load
       strobe delayed by a second spare flip-flop.
     - ``make rev1-new-paths`` (every path through the change, both modes, slow and fast corners, in
       the run record Metal revision 1: the change on the spare cells), ``test=registers`` (a full
       crossing then a pause, 11 peaks right behind a full crossing), ``test=resets`` (a full crossing
       then a pause)
   * - M2
     - Release 1.1 marks every spare gate, tie cell and tie net do-not-touch. The router's database
       then refuses to rewire them, and the floorplan check would fail the spare flip-flops that the
       revision uses.
     - high
     - The change script clears the mark only on the spare cells, tie cells and tie nets that it uses,
       and writes their list. The floorplan and scan checks read that list.
     - The run record Metal revision 1: the change on the spare cells (ODB-0370 on a marked spare, and
       the cleared marks), ``make rev1-check-floorplan``, seen to fail on a used spare left off the list
   * - M3
     - The shared sign-off settings name the design file of the frozen RTL and bench, and included
       settings files cannot override one another. A revision configuration would therefore hold the
       changed netlist to the 1.1 RTL.
     - high
     - Every sign-off configuration names its own design file. The revision's names the patched copy.
     - Revision sign-off: rtl, bench, gatesim, coverage and mutants on the patched copy. A
       configuration under the 1.1 shared settings that names another design file is refused.

Speed grade 150
---------------

Speed grade 150 runs the function of metal revision 1 at 150 MHz, laid out anew on the updated kit
(design plan, section Speed grade 150). Findings S1 to S3 of this section come from the review of the
grade's plan and are separate from S1 to S4 of the first table. The grade's own sign-off configuration
runs the held bench on the grade's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The merge into the hand-over register keeps about +0.16 ns at 150 MHz only if the new layout
       times it as 1.1 did. A new layout moves endpoint slack by about 0.25 ns, max RC costs the merge
       about 0.2 ns, and the flow's repair sees it 0.25 to 0.6 ns better than sign-off does. Placed, it
       reads +0.7 to +1.2 ns, so a rule that changes the RTL only where a placed path misses never
       fires, and sign-off lands near +0.16 ns, give or take 0.25 ns.
     - high
     - Repairs on max-RC parasitics with 0.36 ns of setup margin on ``clk_core`` and 0.60 ns on the
       peak list's registers. RTL changes are decided on routed slack at the slow corner with max RC.
       The merge is restructured within its cycle at the grade's first placement if its projected
       routed slack is under 0.2 ns.
     - The run record Speed grade 150 (trial placement and routed run, merge and matcher paths at
       the slow corner with max RC), the grade's sign-off slack
   * - S2
     - A timing patch that adds a register between the pair sequencer and the router keeps throughput
       and latency, but the issue window falls from 228 to 227 cycles. The crossing with every pair in
       one bank then writes 227 updates and ``PAIRS_DROPPED`` reads 29, and the moved counter events
       miss the accesses that the counter case aims at them. The held bench, model and cases fail and
       may not change.
     - high
     - A timing patch keeps every cycle that the specification and the held model fix: the 228-cycle
       issue window, the counter event cycles, the hand-over window, the 8-cycle margin after the swap
       and the port timing. It retimes within the existing stages, and a stage that must be added is
       made up in the same pipeline, with the bank drain shown to end before the swap.
     - The held bench on the grade's RTL (``test=contention``, ``test=saturate``,
       ``test=counters``), ``make grade150-counter-sim``
   * - S3
     - The plan left 0.76 ns for wire and skew on the macro read path, and a ceiling near 170 MHz,
       from a setup of 0.1 ns. The capture flip-flops are scan flip-flops with 0.22 to 0.34 ns of setup
       at the slow corner.
     - medium
     - 0.54 to 0.66 ns is left at 150 MHz, and the ceiling is about 163 to 166 MHz.
     - The grade's sign-off slack of the macro read path

150 MHz low-power part
----------------------

The low-power part is speed grade 150's function laid out anew for at least 20% less power (design
plan, section Power recovery). Findings P1 to P4 of this section come from one review of that section,
by reading, against the requirements, the release 1.3 RTL, model and run records and the kit's Liberty
files. They are separate from P1 of the first table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One occupancy bit per word, placed with its bank, puts 512 scan flip-flops (about 32,500 um2)
       into a bank channel of 57,826 um2 that already holds 23,000 to 24,300 um2. The channel reaches
       96% to 98% before any selector or clock gate, against the 60% region limit. The plan's 56% to
       61% was the whole core's fill, not a region's.
     - high
     - The grain follows from the room in the channel: one bit per eight words, 64 flip-flops a bank,
       with one selector per copy and one clear of the whole copy after the readout.
     - The floorplan check's region fills on the level before the tree; run record Power recovery
       (trial placement)
   * - P2
     - The plan moved the fast-corner hold repair from max RC to min RC to remove over-repair. Slower
       wires make hold look better, so max RC can only under-repair, and sign-off at min RC reads
       +0.072 ns. The slow corner's macro hold (1.03 ns on ``B_DIN``) needs the delay anyway, and about
       690 delay cells switching a few pins a cycle take about 0.3 mW.
     - medium
     - The grade's hold flow is kept. Useful skew on the macros is used only if a timing report asks
       for it.
     - The level's sign-off hold slack and hold-buffer area against the grade's (run record Power
       recovery)
   * - P3
     - Clock-gating the peak list from its input stream: after an isolated crossing the matcher takes
       the list near cycle 525 while the stream is idle, the list's valid is not cleared on the gated
       clock, the matcher closes the next crossing unmatched and reloads the same list, and the
       list-full flag misses its strobe or keeps a set over a write-one clear.
     - medium
     - The list's valid, last-row strobe, hand-over control and the flag's strobe stay on ungated
       ``clk_core``. Only the sorting stage and the list may be gated, and only if the power figure
       asks for it.
     - ``test=framing`` and ``test=registers`` on the level's RTL, ``make grade150lp-flag-sim``
   * - P4
     - The plan counted the macros at 4 x 59.4 pJ x 150 MHz, about 36 mW. The power check weighs a
       ``when`` state by the product of its pins' duties, and ``MEN`` shares a net with ``REN`` or
       ``WEN``, so it reports about p x p x E, about 18 mW, and the gain of skipping empty words is
       about 16 to 17 mW in its terms.
     - medium
     - Macro figures come from the check's breakdown, the weighting is shown on one macro, and a
       project figure by access count stands beside the check's. The 20% fall applies to both, and
       each macro's enables stay paired on one net.
     - Run record Power recovery (breakdown before and after, both figures)

Compact part
------------

The compact part is the low-power part laid out anew in a 3:2 outline at 62% utilization (design
plan, section Compact part). Findings C1 to C5 come from one review of that section, by reading,
against the requirements, the release 1.4 plan, integration notes, floorplan, decap and grid scripts,
utilization check, run records and the macro LEF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline was sized from 51.96% of 2,795,027 um2, the block's freeze netlist of 682,282 um2,
       which the low-power part's check reads from the block's floorplan. The low-power part has
       39,664 synthesized cells against 37,028, so its netlist with scan is about 715,700 to
       746,400 um2, 63.4% to 64.7% of the planned 1,887 x 1,242 um core.
     - high
     - The outline is derived at 62% from the part's own synthesis with scan on the updated kit, the
       die is held to 2,585,000 um2 from the upper estimate, and the region budget is redone from the
       part's own unit areas.
     - ``make grade150c-outline`` (735,861 um2, 1,962 x 1,308 um, 62.08%);
       ``make grade150c-check-targets``; the sign-off's die area
   * - C2
     - The utilization check has a fixed 52% target and fails when the layout's outline differs from
       the freeze floorplan's, so it fails either way on this part.
     - medium
     - The part has its own freeze floorplan and a 62% target in the check, and the plan lists the
       checks that change for this outline.
     - ``make grade150c-check-targets``, and the same check seen to fail on the block's freeze
       floorplan (``G150_FREEZE_DEF``)
   * - C3
     - Decap scaled by the switched charge (about 1,047 pF) takes about 58% of the part's free sites,
       while the plan's own method asks for about 0.7 nF. The decap stage holds 1,570 pF as a constant.
     - medium
     - About 0.7 nF from the method, as a setting of the decap stage per part.
     - The part's decap report (674.7 pF) and ``make decap-capacitance`` on its netlist; the
       sign-off's drop
   * - C4
     - Metal5 stripes across the spines leave the rails within about 8 um of each without vias to
       TopMetal1 and take about 20% of the crossing's horizontal Metal5 tracks, for a drop that is
       already far under its share.
     - medium
     - Metal5 over the macros only, as released.
     - ``make grade150c-grid-figures``; the part's drop and current-density runs; the trial global
       route at the crossing
   * - C5
     - The matcher's north-east corner, sized as a third of the crossing's width and half its height,
       shrinks while every wire between the matcher's arms still passes through it, and its edges were
       already the block's fullest.
     - medium
     - The corner keeps at least its released 204.6 x 304.6 um and its join blockage, and a trial
       global route on the new outline comes before the region plan.
     - The trial global route and the placement record's congestion at the corner (run record Compact
       outline)
