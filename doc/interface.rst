Dundee-PUR interface
====================

Dundee-PUR takes the hits of the two arms of the forward-proton timing detector, one frame per bunch
crossing from each arm, and the central tracker's vertices for the same crossing. It returns one record
for each peak that it finds in the crossing's z-time histogram, with the vertex that the peak was
matched to. This note gives everything that is seen at the ports and registers, for release 1.1,
for metal revision 1 and for speed grade 150. Revision 1 differs from 1.1 only in the registers, and
the speed grade from revision 1 only in its core clock, as section Versions describes. Cycle
numbers are rising edges of ``clk_core`` at which the pins are sampled.

Ports
-----

All ports are synchronous to ``clk_core`` except ``reg_*``, which are synchronous to ``clk_reg``. Every
output comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 137.5 MHz (7.2727 ns), or 150 MHz (6.6667 ns) in speed grade 150
   * - ``clk_reg``
     - in
     - 1
     - Register-port clock, 40 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     - Register-clock reset, active low, asserted asynchronously
   * - ``hita_sof``, ``hita_eof``
     - in
     - 1, 1
     - Arm A first and last beat of a frame
   * - ``hita_xid``
     - in
     - 8
     - Crossing number, read with ``hita_sof``
   * - ``hita_valid``
     - in
     - 2
     - Hit 0 and hit 1 of the beat are valid
   * - ``hita_time0``, ``hita_time1``
     - in
     - 12, 12
     - Hit times in TDC counts (unsigned)
   * - ``hita_plane0``, ``hita_plane1``
     - in
     - 2, 2
     - Detector plane of each hit
   * - ``hitb_*``
     - in
     - 40
     - Arm B, the same as arm A
   * - ``vtx_valid``
     - in
     - 1
     - A vertex beat is offered
   * - ``vtx_ready``
     - out
     - 1
     - The beat is taken at an edge where ``vtx_valid`` and ``vtx_ready`` are both high
   * - ``vtx_last``
     - in
     - 1
     - Last beat of the crossing's vertex frame
   * - ``vtx_xid``
     - in
     - 8
     - Crossing number, on every beat
   * - ``vtx_lane``
     - in
     - 4
     - Lanes 0 to 3 of the beat that hold a vertex
   * - ``vtx_z0`` .. ``vtx_z3``
     - in
     - 4 x 8
     - Vertex z of each lane, in histogram bins with 2 fraction bits
   * - ``vtx_t0`` .. ``vtx_t3``
     - in
     - 4 x 8
     - Vertex time of each lane, in histogram bins with 2 fraction bits
   * - ``res_valid``
     - out
     - 1
     - A record is on ``res_data`` in this cycle
   * - ``res_data``
     - out
     - 40
     - Result record
   * - ``reg_req``, ``reg_wr``
     - in
     - 1, 1
     - Register request level and direction (1 = write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 6, 16
     - Register address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 16
     - Acknowledge level and read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains

Hit frames
----------

Each arm sends one frame per crossing. A frame is 1 to 8 consecutive beats, one beat per cycle, with
``sof`` on the first beat and ``eof`` on the last (both on a single-beat frame). ``xid`` is read on the
``sof`` beat. A beat carries 0, 1 or 2 hits, marked by ``valid``. Hits are numbered in the order of
arrival, hit 0 of a beat before hit 1, so an arm holds at most 16 hits for a crossing. Outside a frame
``valid`` and ``eof`` are ignored.

A frame is malformed, and is dropped with its hits, when:

* its eighth beat has no ``eof`` (the frame would need a ninth beat). Beats up to the next ``sof`` are
  then ignored;
* a ``sof`` arrives before its ``eof``. The new ``sof`` is then judged as a new frame.

A malformed frame that was accepted or held adds one to the arm's framing-error counter, and the
crossing that it belonged to proceeds with that arm empty. A discarded frame is counted only in
``FRAMES_DISCARDED``, whether it is malformed or not.

Crossings and fill slots
------------------------

A crossing starts at the first accepted ``sof`` of either arm, which opens a fill slot of 256 cycles.
Slot cycle 0 is the cycle in which that ``sof`` is sampled. The crossing takes the ``xid`` of the
opening frame. The rules for every other ``sof``, judged at the cycle in which it is sampled, are:

.. list-table::
   :header-rows: 1

   * - When
     - Outcome
   * - No slot running and no sweep
     - Opens a slot at once
   * - Slot cycle 0 to 7, the other arm's first ``sof`` of the crossing, same ``xid``
     - Joins the crossing
   * - Slot cycle 0 to 7, the other arm's first ``sof`` of the crossing, different ``xid``
     - Discarded and counted in ``FRAMES_DISCARDED``. The window closes at once and the arm is missing
       from the crossing
   * - Slot cycle 0 to 7, any later ``sof`` of either arm
     - Discarded and counted in ``FRAMES_DISCARDED``
   * - Slot cycle 8 to 248
     - Discarded and counted in ``FRAMES_DISCARDED``
   * - Slot cycle 249 to 255
     - Held. The next slot opens at slot cycle 256 with it
   * - Slot cycle 256 or later
     - The slot has ended. Opens a slot at once

When both arms' ``sof`` are sampled in the cycle that opens a slot, arm A's frame opens it and arm B's
is judged as the other arm's first ``sof`` at slot cycle 0.

For a held ``sof`` the other arm's window counts from the held ``sof``, not from the slot boundary. The
other arm's first ``sof`` sampled 0 to 7 cycles after the held one, in the old slot's last cycles or in
the new slot, is judged by the same rules. Every later ``sof`` is discarded and counted. This keeps a
fixed skew between the arms from shutting one arm out after a single lost frame.

If the other arm's window closes without an accepted frame (no ``sof`` or a different ``xid``), or an
accepted frame turns out to be malformed, the crossing proceeds with that arm empty and the arm's framing-error counter adds one (a
malformed frame is counted once, not twice). The record flag ``arm_missing`` is then set on every
record of the crossing.

Every accepted frame ends at the latest at slot cycle 14, so pairing starts at a fixed point of the
slot.

Histogram fill
--------------

Every hit is corrected by its arm's offset for its plane (12-bit two's complement, added modulo 4096).
For each pair of an arm A hit and an arm B hit, with corrected times ``ta`` and ``tb``::

   dt  = ta - tb                     (signed)
   sum = ta + tb                     (twice the mean time)
   z   = (dt  - ZLO) >> ZSHIFT       in the window when 0 <= dt - ZLO  and z < 64
   t   = (sum - TLO) >> TSHIFT       in the window when 0 <= sum - TLO and t < 64

A pair outside either window is counted in ``PAIRS_OUT_OF_WINDOW`` and does not enter the histogram.
Bin ``(z, t)`` holds an 8-bit count that saturates at 255.

Pairs are formed in groups of up to four, arm A hit ``i`` with arm B hits ``4k`` to ``4k+3``, in the
order ``i`` major, ``k`` minor, for ``i`` below the number of A hits ``nA`` and ``4k`` below ``nB``. The
histogram is stored as four banks of 256 words with four bins each: bank ``t[3:2]``, word
``{z, t[5:4]}``, lane ``t[1:0]``. Pairs of one group that land in the same word are merged into one
word update. A bank takes one word update a cycle. A group therefore needs as many cycles as the
largest number of distinct words that it sends to one bank, and at least one cycle. Within a group a
bank's updates go in the order of the first pair (lowest B hit) of each word.

The fill has 228 issue cycles in each slot. The first group issues in the first, and each group issues
in the cycle after the last update of the group before it. Updates that would issue after the 228th
cycle are dropped, together with every pair that was not yet formed. A crossing's dropped-pair count
is::

   dropped = nA x nB - (pairs in written updates) - (out-of-window pairs of the groups that issued)

where a group that issued is one whose first cycle falls within the 228. ``PAIRS_DROPPED`` adds the
count. The record flag ``pairs_dropped`` is set on every record of a crossing whose count is not 0.
With the hits spread evenly a full crossing of 256 pairs needs about 130 issue cycles. All 256 pairs
in one bank at different words need 256, so 28 pairs are then dropped.

Peaks
-----

The histogram is searched for 3x3 local maxima once the slot ends. Bins are ordered row by row,
index ``z x 64 + t``. Bin ``(z, t)`` with height ``h`` is a peak when ``h > THRESHOLD``, ``h`` is
greater than each of its earlier neighbours ``(z-1, t-1)``, ``(z-1, t)``, ``(z-1, t+1)`` and
``(z, t-1)``, and not less than each of its later neighbours ``(z, t+1)``, ``(z+1, t-1)``,
``(z+1, t)`` and ``(z+1, t+1)``. Neighbours outside the histogram count as 0. No two peaks touch, and
a plateau gives one peak, its first bin.

The crossing keeps the ``NPEAK`` highest peaks (``NPEAK`` is read from the ``ID`` register). Equal
heights are ranked by index, the earlier bin first. Rank 0 is the highest peak.

Vertex frames
-------------

The tracker sends one vertex frame per crossing: 1 to 16 beats with the crossing's ``xid`` on every
beat and ``vtx_last`` on the last. Lane ``l`` of beat ``b`` (counted from 0 within the frame) is vertex
index ``4b + l``; lanes whose ``vtx_lane`` bit is 0 hold no vertex. A frame also ends at its sixteenth
beat. The coordinates are in histogram bins with 2 fraction bits, computed by the tracker with the
same window settings as the crossing (see the commit register).

``vtx_ready`` is high only while the matcher holds a crossing's peak list and has not taken the end of
that crossing's frame. It stays high for one cycle after the end is taken, so the beat behind the end is
taken as well. It rises 527 cycles after the crossing starts, one cycle later for each held beat, and
later still while the previous crossing's records are leaving, so the source must hold its frames until
then. With crossings back to back and each frame offered when its crossing starts, the
frames of three crossings (48 beats) wait upstream when the list is loaded.

Beats are judged against the ``xid`` of the list that the matcher holds, with ``d = (vtx_xid - xid)``
modulo 256: equal when ``d`` is 0, newer when ``d`` is 1 to 127, older when ``d`` is 128 to 255.

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - Equal
     - Taken into the frame
   * - Equal, after the frame's last beat or its sixteenth beat
     - Taken and discarded, counted in ``VTX_BEATS_DISCARDED``
   * - Older
     - Taken and discarded, counted in ``VTX_BEATS_DISCARDED``
   * - Newer, after the frame's last beat
     - Taken and held for the next list, without error
   * - Newer, before the frame's last beat
     - Taken and held for the next list. The crossing closes with the vertices taken so far (none if
       the frame had not started), counts one in ``VTX_FRAMES_MISSING`` and sets ``vtx_missing``
   * - Next list arrives before the frame's last beat
     - The crossing closes as in the row above

Up to two beats are held, because ``vtx_ready`` is registered and the beat behind the one that closes a
frame is already taken. Held beats are judged again against the next list when it is loaded, oldest
first, one a cycle, and ``vtx_ready`` stays low until they are judged. A beat taken in the cycle in which
the next list arrives is judged against the current list first, so a ``vtx_last`` or sixteenth beat in
that cycle still ends the frame normally. A frame of 16 beats without ``vtx_last`` ends normally.

A crossing with no peak still takes its vertex frame by these rules before it sends its empty record.

Matching
--------

The distance between peak ``(z, t)`` and a vertex ``(vz, vt)`` is::

   d = min(255, |vz - (4z + 2)| + |vt - (4t + 2)|)

Each peak keeps its two nearest vertices, ordered by distance and then by vertex index. The peaks are
then assigned by greedy exclusive matching. In each step, among the peaks that are not yet assigned
and still have a free candidate, the one with the smallest distance to its first free candidate wins,
with ties going to the better-ranked peak. The winner is assigned its vertex, and that vertex is no
longer free for any other peak. A peak whose two candidates are both taken stays unmatched.

Records
-------

A crossing emits one record per peak, one per cycle and contiguous, ``last`` set on the final one.
Assigned peaks come first, in the order of assignment; the unmatched peaks follow in rank order. A
crossing with no peak emits one record with ``empty`` set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:32
     - ``xid``
     - Crossing number
   * - 31
     - ``last``
     - Last record of the crossing
   * - 30
     - ``empty``
     - The crossing has no peak. Fields 28:3 are 0
   * - 29
     - ``matched``
     - The peak was assigned a vertex. Otherwise field 8:3 is 0
   * - 28:23
     - ``z``
     - Peak z bin
   * - 22:17
     - ``t``
     - Peak time bin
   * - 16:9
     - ``height``
     - Peak bin count
   * - 8:3
     - ``vertex``
     - Assigned vertex index within its frame
   * - 2
     - ``vtx_missing``
     - The crossing closed without the end of its vertex frame
   * - 1
     - ``pairs_dropped``
     - Pairs of the crossing were dropped at the end of its slot
   * - 0
     - ``arm_missing``
     - An arm had no accepted, well-formed frame for the crossing

Records of successive crossings leave in crossing order. ``res_data`` keeps the last record while
``res_valid`` is low, and is 0 from a core reset to the first record. ``RECORDS`` counts the cycles with
``res_valid`` high. Without bank contention, and with the crossing's vertex frame offered without gaps
from the cycle in which ``vtx_ready`` rises, the last record of a crossing leaves at most 640 cycles
after its first hit, and one crossing can enter every 256 cycles.

Register port
-------------

The register port is a four-phase request and acknowledge on ``clk_reg``. The master sets
``reg_addr``, ``reg_wr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack``
rises. ``reg_rdata`` is valid while ``reg_ack`` is high, and on a write it holds the register's value
before the write. The master then drops ``reg_req``, and ``reg_ack`` falls at the first edge that sees
``reg_req`` low. A new request may start once ``reg_ack`` is low. ``reg_ack`` rises at the third
``clk_reg`` edge after the one that takes the request, unless a core reset falls before it (section
Resets). The port takes a request at the first ``clk_reg`` edge that sees ``reg_req`` high, and no
earlier than the fifth edge after the one at which the previous ``reg_ack`` rose or the second after the
one at which it fell. Reads of unused addresses return 0, and writes to them or to read-only registers
are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0xD5, ``NPEAK``
     - [15:8] block code 0xD5, [7:0] peak-list length ``NPEAK``
   * - 0x01
     - ``STATUS``
     - RO, [3] W1C
     - 1
     - [15:8] ``xid`` of the crossing that first used the last committed set, [3] ``list_full``, a
       crossing has filled its peak list (revision 1, 0 in release 1.1), [2] a commit is pending,
       [1] a commit has been applied since reset, [0] the reset sweep is running, from the core reset
       until the slot rules apply at cycle 258
   * - 0x02
     - ``COMMIT``
     - RW
     - 0
     - [7:0] crossing number ``N``. A write requests that the written settings apply from crossing
       ``N``
   * - 0x03
     - ``REVISION``
     - RO
     - 1
     - [15:0] metal revision number, 1 in revision 1. Unused in release 1.1, where it reads 0
   * - 0x08 .. 0x0B
     - ``OFFSET_A0`` .. ``OFFSET_A3``
     - RW
     - 0
     - [11:0] arm A time offset of planes 0 to 3, two's complement
   * - 0x0C .. 0x0F
     - ``OFFSET_B0`` .. ``OFFSET_B3``
     - RW
     - 0
     - [11:0] arm B time offset of planes 0 to 3, two's complement
   * - 0x10
     - ``ZLO``
     - RW
     - 0xFF00
     - [15:0] lower edge of the ``dt`` window, two's complement
   * - 0x11
     - ``ZSHIFT``
     - RW
     - 3
     - [3:0] ``dt`` bin width as a power of two
   * - 0x12
     - ``TLO``
     - RW
     - 0
     - [13:0] lower edge of the ``sum`` window
   * - 0x13
     - ``TSHIFT``
     - RW
     - 7
     - [3:0] ``sum`` bin width as a power of two
   * - 0x14
     - ``THRESHOLD``
     - RW
     - 2
     - [7:0] a peak must be higher than this
   * - 0x20
     - ``CROSSINGS``
     - RC
     - 0
     - Crossings started
   * - 0x21
     - ``FRAME_ERR_A``
     - RC
     - 0
     - Arm A frames missing from their crossing or malformed
   * - 0x22
     - ``FRAME_ERR_B``
     - RC
     - 0
     - The same for arm B
   * - 0x23
     - ``FRAMES_DISCARDED``
     - RC
     - 0
     - Frames discarded by the slot rules or during the reset sweep
   * - 0x24
     - ``PAIRS_OUT_OF_WINDOW``
     - RC
     - 0
     - Pairs outside the z or time window, in groups that issued
   * - 0x25
     - ``PAIRS_DROPPED``
     - RC
     - 0
     - Pairs dropped at the end of a slot
   * - 0x26
     - ``VTX_BEATS_DISCARDED``
     - RC
     - 0
     - Vertex beats older than the matcher's crossing
   * - 0x27
     - ``VTX_FRAMES_MISSING``
     - RC
     - 0
     - Crossings closed without the end of their vertex frame
   * - 0x28
     - ``RECORDS``
     - RC
     - 0
     - Records sent

The settings registers (0x08 to 0x14) are a shadow set. A write changes the shadow value and a read
returns it. The crossings use an active set, which takes the whole shadow set at the start of the first
slot whose ``xid`` is ``N`` or newer (``(xid - N)`` modulo 256 below 128) after ``COMMIT`` is written,
and keeps it until the next commit. A commit is judged at a slot start by the ``COMMIT`` value and
pending state from before that cycle, so a ``COMMIT`` write in the same cycle waits for the next slot,
while a shadow write in that cycle is part of the applied set. Bits outside a register's listed fields
read 0 and ignore writes. The tracker converts its vertices with the same settings from the
same crossing. Software writes the shadow registers, then ``COMMIT`` with a crossing number far enough
ahead to reach the core before that crossing starts. A shadow write that reaches the core while a commit
is pending is part of the set that the commit applies. A second ``COMMIT`` replaces a pending one.

Counters (RC) are 16 bits and hold at 0xFFFF. A write of any value clears a counter. A read returns the
value before the increments of the cycle in which the core performs it. When a clear and an increment
fall in the same cycle, the counter holds that cycle's increment, so no event is lost.

In revision 1, ``STATUS[3]`` (``list_full``) tells software that a crossing found at least ``NPEAK``
peaks. The rules are:

* The flag is set in the cycle after a crossing's finished peak list is loaded into the matcher's
  hand-over register, if the list holds ``NPEAK`` peaks (its lowest rank has a height other than 0).
  The list is loaded about 525 cycles after the crossing starts, whether or not the matcher has taken
  the list before it, so a full crossing with no crossing behind it sets the flag.
* A write to ``STATUS`` with data bit 3 at 1 clears the flag. A write with bit 3 at 0 changes nothing,
  and no write changes the other ``STATUS`` bits.
* A set and a clear in the same cycle leave the flag set, as a counter keeps an increment that meets
  its clear. The clear then returns the flag at 0, the value from before the write.
* ``rst_core_n`` clears the flag. ``rst_reg_n`` alone leaves it as it is.

The flag does not tell a crossing with exactly ``NPEAK`` peaks from one that lost peaks to the list's
length, since the block does not count the peaks that it finds.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own domain.

After ``rst_core_n`` is released both histogram copies are cleared in a sweep. Counting cycle 0 as the
first edge at which ``rst_core_n`` is sampled high, a ``sof`` sampled at cycle 250 or earlier is
discarded and counted, one at cycles 251 to 257 is held and opens a slot at cycle 258, and from cycle
258 the slot rules above apply. ``STATUS[0]`` is set during the sweep.

A reset of one domain alone:

* ``rst_core_n`` returns the registers, counters, settings and commit state to their reset values,
  drops every crossing in flight and every held vertex beat, and holds ``vtx_ready`` and ``res_valid``
  low. No hit, vertex or register access is taken while the core is in reset. A register access that
  the port has already acknowledged completes with the value read before the reset. Any other access
  waits and is performed once the core is out of reset, in the first cycles after the release, during
  the sweep: at cycle 4, counting as above, so a waiting read of ``STATUS`` shows bit 0 set. Its
  ``reg_ack`` follows, and no ``reg_ack`` rises at a ``clk_reg`` edge at which the core is in reset.
* ``rst_reg_n`` returns the register port to idle with ``reg_ack`` low. Counting as edge 1 the first
  rising edge of ``clk_reg`` at which ``rst_reg_n`` is high, the port leaves reset at edge 2 and waits
  at edges 3 to 6 for its acknowledge synchronizer to settle, so it takes a request at edge 7 at the
  earliest. An acknowledge rises at the third edge after the one that takes its request at the
  earliest, so no ``reg_ack`` rises before edge 10. An access that the core has
  already taken completes in the core with its own address and data. The port takes no new request
  until the core's acknowledge of that access has fallen.

Order of concurrent events
--------------------------

* Pairs of one group in the same word are merged into one update, and the bin adds them all at once
  with saturation. Updates to one word in consecutive cycles see each other's results.
* The fill and the readout of a bank never share a macro, because each bank has two copies and every
  access carries the copy that it addresses. The last clear of a readout completes on its own copy after
  the copies swap.
* A setting written while a crossing runs changes only the shadow set. The running crossing keeps its
  active set to its last record.
* A counter read, increment and clear in one cycle behave as stated above.
* A ``list_full`` set and a clear in one cycle leave the flag set (revision 1).
* Older vertex beats are discarded and newer ones held, as the vertex frame table says.
* Frames during the reset sweep are discarded and counted, except those held in its last 7 cycles.

Versions
--------

Metal revision 1 is built on the spare cells of release 1.1 and changes only metal and via masks. It
adds ``STATUS[3]`` and the ``REVISION`` register. Ports, the record format, the other registers and
every cycle rule above are the same in both.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Revision 1
   * - ``REVISION`` (0x03)
     - Unused, reads 0
     - Reads 1
   * - ``STATUS[3]``
     - Reads 0, writes are ignored
     - ``list_full``, write one to clear

Software tells the versions apart by reading ``REVISION``, which is 0 in release 1.1 and 1 in
revision 1. Software that uses ``list_full`` must check ``REVISION`` first, because release 1.1
reads ``STATUS[3]`` as 0 however many peaks its crossings find.

Speed grade 150
~~~~~~~~~~~~~~~

Speed grade 150 is a second part of the block with the function of metal revision 1. It runs
``clk_core`` at 150 MHz (6.6667 ns) and has the same ports and pins as the 137.5 MHz part.

* ``REVISION`` reads 1 and ``STATUS[3]`` is ``list_full``, exactly as in revision 1. ``REVISION``
  counts function revisions, not parts, so software cannot tell the speed grade from revision 1 by its
  registers.
* Every cycle rule above holds unchanged. A crossing can enter every 256 cycles, 585,938 crossings a
  second, and without bank contention the last record leaves within 640 cycles of the first hit.
* The port budgets stay in nanoseconds: hits 3.3 ns, vertex data and ``vtx_ready`` 4.7 ns, results
  2.9 ns and the register port 12.5 ns, as the integration notes give them for the 137.5 MHz part.
* ``clk_reg`` and the register port's handshake are unchanged.

150 MHz low-power part
~~~~~~~~~~~~~~~~~~~~~~

The 150 MHz low-power part takes the place of speed grade 150 at the chip. Its function is speed grade
150's exactly: every port shows the same values in the same cycles, and every register reads and
writes as in the grade, ``REVISION`` reading 1. Clock, ports, pins, pin order, outline and port
budgets are the grade's. Software cannot tell the two parts apart.

What differs lies inside the histogram banks, and matters only to a reader of the layout, of the
scan chains or of the macros' contents in a test:

* Each copy of a bank keeps an occupancy bit for each group of eight words (64 bits a bank, 512 in
  all), set when the fill writes a word of the group and cleared when the readout passes the group's
  last word. Reset clears them, and the 256-cycle sweep after reset still writes zero into every word
  of both copies.
* The readout reads a word from its macro only where the word's group is occupied, and clears a read
  word only where its data is not zero. A word that is not read is delivered as zero, selected after
  the read-capture flip-flops, in the same cycle as a read word would be. A clear lands two cycles
  after its read, one cycle later than in the grade, so the last clear of a histogram falls two cycles
  after the next swap, well inside the 20 cycles before the fill's first access.
* The fill reads its word only where the word's group is occupied, and otherwise adds its increments
  to zero, unless a write of the same word in the last two cycles is forwarded as before.
* A macro's address and write data are held at zero while its port is idle.
* The occupancy bits, the read-capture registers and the fill pipeline's data registers run on
  clocks gated by their own enables. All of them are scan flip-flops in the eight chains, which are
  therefore longer than the grade's (the chain lengths are in the integration notes).

The macros therefore hold exactly the data that they hold in the grade at every swap, and a word
that the readout skips is zero in both.
