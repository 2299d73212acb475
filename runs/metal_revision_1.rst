Metal revision 1: the change on the spare cells
================================================

This record describes the metal-only change that made metal revision 1 from release 1.2 to release 1.5.
It runs at ``2a9e047``. Since the register port's reset mend, which changes the base layers of every
part, the revision is laid out anew (run record Register port and core reset), and the build no longer
runs the change.

Metal revision 1 adds the list-full flag (``STATUS[3]``) and the ``REVISION`` register on spare cells of
the routed 1.1 updated-kit layout. ``make rev1`` runs ``flow/rev1.tcl`` on
``build/dundee_pur_eco/layout/11_fill.odb``, the database that the 1.1 updated-kit final DEF was written
from, with its fill and decap in place. The script names each spare pin and the net that it joins,
clears the do-not-touch mark only where it rewires, writes the list of used spares and cleared marks,
and routes only the nets whose pins changed. The whole stage takes about a minute on 8 threads. The
figures below are from the stage at ``b7e4acc``.

The change
----------

25 spare cells in 8 groups take part (the spare cell table of release 1.5). The section The logic and
its groups below gives the logic and the reasons for each group.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - 47
     - ``buf_2``
     - takes the hand-over strobe ``u_peaklist.sorted_last`` near its register
   * - 60
     - two ``sdfrbpq_1``, ``a21oi_1``, ``inv_2``
     - delayed strobe; the flag and its next value (set, or kept unless cleared)
   * - 65, 50
     - ``nor2_1``, ``o21ai_1`` or ``a21oi_1`` as a NOR, ``nand2_1``, ``mux2_1`` in each
     - OR of ``list_peaks[227:220]`` (nets ``_0224_`` to ``_0231_``), AND with the delayed strobe
   * - 00, 75, 35, 24
     - 5, 4, 2 and 1 cells
     - access decode of ``STATUS`` and 0x03, the write of data bit 3, the read multiplexers of bits 3
       and 0, and the buffer that takes the flag to the read multiplexer

The stage clears 51 marks: 23 spare gates, 14 tie cells and 14 tie nets. The spare flip-flops carried
none. It then routes 63 nets: the 25 new ``rev1_*`` nets and 38 existing nets whose pins changed. These
are the eight height bits, the strobe, the clock leaf ``clknet_leaf_1_clk_core``, the reset branch
``net5404``, the access strobe ``u_regs._0063_``, address bits 2 to 5, two hold-buffer outputs of
address bits 0 and 1 (``net13661``, ``net13126``), ``u_regs.hold_wr``, ``u_regs.hold_wdata[3]``, the two
old data inputs of the read register (``u_regs._0414_``, ``u_regs._0331_``) and 16 tie nets. Compared
with the 1.1 DEF, exactly these 38 nets differ in their routing and no other net does.

::

   spares used: 25, marks cleared: 51, nets to route again: 63
   [INFO DRT-0199]   Number of violations = 0.
   round 1: 0 nets open to extraction
   antennas 0

No cell is added, removed, moved, resized or reoriented. The stage compares every instance's master,
origin and orientation with the start, 171,986 instances with fill and decap, and stops on any
difference. ``make rev1-eco-check`` finds the same from the DEFs, and sign-off's frozen check agrees.

Two failing cases of the plan review were shown before the change was written. In the 1.1 database a
rewire of a marked spare stops, so the marks must be cleared first::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_65_nor2

and a configuration that takes the 1.1 shared settings, which then named the design file, and names the
patched copy's is refused (``signoff validate``)::

   SIGNOFF ERROR: rev1.toml: design is already set, to another value, by an included file

Each configuration now names its own design file.

Every check that the revision adds was seen to fail on a bad input:

* The floorplan check, given the list of used spares with ``spare_60_inv`` left off:
  ``FAIL spare spare_60_inv takes A from sg13g2_a21oi_1``.
* The scan check, given a list that names a spare flip-flop the netlist lacks:
  ``FAIL 3 used spare flip-flops listed, 2 found``.
* ``make rev1-eco-check`` on a copy of the revision's DEF with one decap cell moved by a site.
* ``make mask-changes`` on a copy of the 1.1 GDS in which ``tests/faults/gds_shift_cell.py`` moved one
  inverter by a site: ``Result: FAIL layers below Metal1 differ: Activ.drawing Cont.drawing
  GatPoly.drawing pSD.drawing``. On the revision it passes, with changes on Via1 to Metal5 alone.
* ``scripts/new_path_slack.tcl`` with the core clock at 2.5 ns: ``setup -2.720 ns`` and exit 1.
* The equivalence of ``make equivalence-rev1``, run on the 1.1 updated-kit netlist against the patched
  RTL, found them different and exited 1.
* ``make rev1-flag-sim`` on a copy of the RTL in which the clear wins (section Function).

Attempts
--------

* **First run.** The buffer for the strobe was in group 30, 56 um from its register. The router cleared
  one short from the buffer's new pin access by jogging a Metal2 segment of a neighbour net
  (``_0643_``), so 39 existing nets changed instead of 38. Group 47's buffer, 118 um from the register,
  routed with no neighbour touched. Shift-mode hold at the fast corner was -0.061 ns from
  ``hold_addr[1]`` into ``core_rdata[0]``, and +0.056 ns from the flag into ``core_rdata[3]``.
* **Hold by routing.** In shift mode the register clock's tree arrives 0.55 ns before the core clock's,
  and the flag's leaf is early as well. Taking address bits 0 and 1 from the hold buffers that the 1.1
  repair had put on them, and the flag through group 00's ``buf_2``, brought the router's figure to
  +0.085 ns.
* **Second hold buffer.** With the views' min-RC extraction the same path read +0.031 ns. Bit 1 now comes
  after the second of its two hold buffers, and the worst new path reads +0.101 ns.

Slack of the new paths
----------------------

``make rev1-new-paths`` times every path through a ``rev1_*`` net from the revision's routed netlist and
the views' extraction, worst first for each endpoint (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, new paths
     - Setup, whole block
     - Hold, new paths
     - Hold, whole block
   * - func, slow
     - +1.717
     - +0.769
     - +0.380
     - +0.234
   * - func, fast
     - +5.184
     - +1.811
     - +0.101
     - +0.069
   * - shift, slow
     - +34.780
     - +18.788
     - +0.380
     - +0.234
   * - shift, fast
     - +37.928
     - +19.063
     - +0.101
     - +0.069

The worst new setup path runs from ``hold_addr[1]`` through the decode into ``core_rdata[0]`` under the
clock crossing's 7.27 ns maximum delay. The set path from the hand-over register through groups 65, 50
and 60 has more than 2 ns. The worst new hold path runs from the flag into ``core_rdata[3]``. The
strobe's own net gained the buffer's pin, and the worst path through it went from +3.407 to +3.265 ns at
the slow corner, far from the block's worst.

Function
--------

The patched model and bench put the revision's cases into two of the twelve runs, so the bench keeps
its twelve. ``test=registers`` holds a full crossing followed by a pause, a crossing of 11 peaks right
behind a full one with a clear between, write-one-to-clear and writes with bit 3 at 0 while the flag is
set, 24 back-to-back full crossings each with a clear aimed at its set, the values returned on writes,
``REVISION`` read and written, ``STATUS[2:0]`` and ``[15:8]`` under writes of all zeros and all ones, and
full lists whose lowest height is 16, 8, 4, 2 and 1. ``test=resets`` holds ``rst_reg_n`` alone, which
keeps the flag, and then ``rst_core_n``, which clears it. All twelve runs pass on the revision, and the
frozen bench passes on the 1.1 RTL. A copy of the RTL in which the clear wins fails ``test=registers``
(10 errors, such as ``expected c00a, seen c002``), and so does the load-cycle design that finding M1
rejects, in both runs.

The pins show a set meeting a clear only where the two happen to fall in one cycle. ``make
rev1-flag-sim`` binds a check into the register block on the registers run, judges the flag every
cycle and requires at least one meeting::

   list_full set 34 times, cleared 57 times, 5 sets met a clear
   BENCH PASS

It fails on the clear-wins copy with ``list_full is 0, expected 1``.

The default draw of sign-off's mutants on the patched RTL catches 28 of 30 (19 of 20 in control
logic), with the three survivors that the run record Mutant survivors already treats. It draws no
mutant in the new logic, so 35 mutants of the new lines were written by hand and run on the bench, and
33 were caught once the lowest-height cases were added. The two that survive change no output. One
resets the delayed strobe to 1, but the hand-over register resets to an empty list at the same time, so
the set stays 0. The other holds bit 5 of the lowest-rank height check at 0, and a full list with a
lowest height of 32 or more needs 384 increments where a crossing makes at most 256 pairs.

Not checked
-----------

* Scan does not reach the two new flip-flops or the logic that only they observe, as the section The
  logic and its groups states. The bench covers their function.
* Only paths through a new net are reported here. The block's other paths are judged by the
  revision's sign-off.
* The hand-written mutants were run in a scratch copy and are not part of ``make``.

The logic and its groups
------------------------

The change uses 25 spare cells in 8 groups, each piece in the group nearest the nets it joins:

* A ``buf_2`` of group 47 takes ``u_peaklist.sorted_last``, the hand-over strobe, near its register, so
  that the strobe's own net gains one short branch. The first flip-flop of group 60 delays it by one
  cycle.
* Groups 65 and 50 sit over the lowest rank's height bits (``list_peaks[227:220]``, register outputs off
  the merge path). Two NOR-NAND trees and a multiplexer form their OR, and a second multiplexer ANDs it
  with the delayed strobe into the set signal.
* Groups 00, 75, 35 and 24, beside the register block, decode a core-side access to ``STATUS`` and to
  0x03 from the held address and the access strobe, and the write of data bit 3 from the held write
  flag and data. Two multiplexers feed bits 3 and 0 of the read data register: the flag on a
  ``STATUS`` read and a 1 on a ``REVISION`` read. The 1.1 read value of both bits is 0 there.
* In group 60 an AND-OR gate and an inverter form the next flag value, set or else kept unless
  cleared, and the second flip-flop holds it.
* Both flip-flops clock from ``clknet_leaf_1_clk_core``, an ungated ``clk_core`` leaf between the peak
  unit and the register block that drives only the settings clock gate and so has room for two more
  sinks within the fanout limit of 8. The leaves at the strobe's register and at the register block
  already drive 8. Their resets join a buffered branch of the synchronized core reset.

The choice of leaf makes the flag's register clock about 0.55 ns early against the read data register
in shift mode, and the register clock's tree arrives about 0.55 ns before the core clock's there too.
Hold is therefore met with routing and one spare buffer: address bits 0 and 1 are taken after the hold
buffers that the 1.1 repair put on them, and the flag reaches the read multiplexer through the ``buf_2``
of group 00. No cell is added, removed, moved or resized, fill and decap included, and only the 38 nets
whose pins change and the 25 new ones are routed again.

The two flip-flops stay out of the scan chains. Their ``SCE`` and ``SCD`` stay on their tie-low cell, and
the chains keep their 1.1 lengths. Scan then cannot load or observe the flag and the delayed strobe,
so the stuck-at faults of the two flip-flops and of the set, clear and read logic that only they
observe go untested by scan. The functional bench covers them. Joining a chain would have rewired a
chain in the dense centre and the register block for two bits.
