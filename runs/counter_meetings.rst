Counter reads, clears and increments in one cycle
=================================================

The nine counters of the register block are 16 bits and hold at 0xFFFF. A write clears a counter, a
read returns its value from before the increments of the cycle in which the core performs the access,
and a clear keeps the increment of its own cycle (Dundee-PUR interface, sections Registers and Order of
concurrent events). The pins cannot show this, because they do not tell in which core cycle an access
was performed.

Check
-----

``tb/pur_counter_check.sv`` is bound into ``pur_regs``. From the first core reset on, it requires in
every cycle:

* each counter to equal its saturated sum with the last cycle's increment, or that increment alone
  after a write to it;
* the read data of a counter access to equal the counter's value in the access cycle.

It counts, for each counter, the reads and the writes that fall in a cycle with a non-zero increment.
In ``+test=counters`` (or with ``+counter_meetings``) the run fails at its end when a counter has no
such read or no such write.

A write is also a read in this design, since ``reg_rdata`` returns the value from before the write.
Every write that meets an increment is therefore a meeting of read, clear and increment, and its
returned value is judged as well. A read and a clear cannot be separate accesses in one cycle, because
the port performs one access at a time.

Case
----

``counters`` has 165 crossings, 768 core cycles apart, each with one to three accesses aimed at
increments. The core performed an access 3 to 7 cycles after its time in the case, depending on the
``clk_reg`` phase. Each one-cycle event is therefore aimed at with lags of 4, 5 and 6 cycles, 8 times
each, as reads and as writes. The event cycles below are those of this RTL, which the interface leaves
open.

.. list-table::
   :header-rows: 1

   * - Counter
     - Increment
     - Access aimed at
   * - ``CROSSINGS``
     - slot cycle 3
     - the increment's cycle
   * - ``FRAME_ERR_A``, ``FRAME_ERR_B``
     - slot cycle 10, the arm missing
     - the increment's cycle
   * - ``PAIRS_DROPPED``
     - slot cycle 251, 28 pairs dropped
     - the increment's cycle
   * - ``VTX_FRAMES_MISSING``
     - 2 cycles after a newer beat is offered to a frame without ``vtx_last``
     - the increment's cycle
   * - ``FRAMES_DISCARDED``
     - single-beat frames on both arms in slot cycles 20 to 240
     - slot cycles 60 and 150
   * - ``PAIRS_OUT_OF_WINDOW``
     - 256 pairs outside the window, 4 a cycle from slot cycle 23
     - slot cycle 45
   * - ``VTX_BEATS_DISCARDED``
     - 24 older beats ahead of the newer one
     - 6 cycles after the beats are offered
   * - ``RECORDS``
     - 12 records
     - the middle of the records, give or take a cycle

The aimed reads are left unjudged at the pins, since the model cannot tell their values. After the last
crossing every counter is cleared in a quiet spell and read after two more crossings, and these 12
reads are judged at the pins. Regenerating the cases with ``python3 -m model.gen_cases`` left every
existing case file unchanged.

Results
-------

Verilator and the simulator gave the same counts, from all ones and from all zeros. The run took 0.7 s
of simulation in Verilator.

.. list-table::
   :header-rows: 1

   * - Counter
     - Reads that met
     - Writes that met
   * - ``CROSSINGS``
     - 8
     - 3
   * - ``FRAME_ERR_A``
     - 5
     - 8
   * - ``FRAME_ERR_B``
     - 8
     - 8
   * - ``FRAMES_DISCARDED``
     - 3
     - 3
   * - ``PAIRS_OUT_OF_WINDOW``
     - 3
     - 3
   * - ``PAIRS_DROPPED``
     - 7
     - 8
   * - ``VTX_BEATS_DISCARDED``
     - 3
     - 3
   * - ``VTX_FRAMES_MISSING``
     - 7
     - 9
   * - ``RECORDS``
     - 3
     - 3

The check failed on each bad input below, while all 13 runs passed at the pins on both faulty RTL
copies:

.. list-table::
   :header-rows: 1

   * - Bad input
     - ``+test=counters`` with the check
   * - RTL copy whose clear drops the increment (``count <= '0``)
     - fails at 20213 ns: ``FRAMES_DISCARDED is 0000, expected 0002``
   * - RTL copy whose read returns the incremented value
     - fails at 2360 ns: ``access to CROSSINGS returned 0001, expected 0000``
   * - case with every one-cycle aim 40 cycles late
     - fails at the end: no read or no write met an increment of ``CROSSINGS``, ``FRAME_ERR_A``,
       ``FRAME_ERR_B``, ``PAIRS_DROPPED`` and ``VTX_FRAMES_MISSING``

The run in Verilator::

   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
       -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module dundee_pur_tb -Mdir OBJ \
       $(CELL_MODELS) $(RTL_FILES) tb/dundee_pur_tb.sv tb/pur_counter_check.sv
   OBJ/Vdundee_pur_tb +verilator+rand+reset+1 +test=counters

A failure found by the final check prints ``%Error`` after ``BENCH PASS``, which the sign-off's bench
check counts as a failure, but Verilator still exits with 0. A script that runs it must read the log.

Not in the sign-off bench
-------------------------

``design.json`` keeps its 12 runs and its one bench file. The sign-off's design check allows 12 runs at
most and fails a bench that reaches inside the design, a ``bind`` included. A scratch copy with the
check and ``+test=counters`` added passed all 13 bench runs but failed the design check::

   fail bench/runs: 13 runs (at most 12)
   fail bench/inside: 1 places where the bench reaches inside the design: tb/pur_counter_check.sv:108 bind pur_regs

The gate-level runs use the same bench on a flat netlist, where Verilator drops a ``bind`` to a missing
module without a warning. The check and the counters case therefore run as a project check of their
own, ``make counter-sim``, which ``make signoff`` runs with the others. It runs the simulator on the RTL
with the check bound in and fails on a non-zero exit, on any ``ERROR`` or ``%Error`` line and on a log
without ``BENCH PASS``. It passed on the RTL and failed on the scratch copy whose clear drops the
increment (``FRAMES_DISCARDED is 0000, expected 0002``). CI does not run it.
