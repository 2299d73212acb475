Bench from an arbitrary start state
===================================

The banks' copy checks (the immediate assertions at the end of ``pur_bank``) compare the fill and
readout enables of each copy at every ``clk_core`` edge. When the design starts in two states from all
ones, both enables of a copy are high at the first edges, before the bench asserts the resets, so every
run failed. An arbitrary start state is not an error. The bench therefore turns all assertions off at
time 0 and on again once it has asserted both ``rst_core_n`` and ``rst_reg_n`` (``$assertoff`` and
``$asserton``, which Verilator and the simulator both honour). The bench's own checks already waited
for that point. The gate-level runs of sign-off passed from all ones before, because the netlists
carry no assertions.

Runs
----

In Verilator the bench was built with the flags that sign-off uses (its ``bench/build.log.cmd``) and
each run of ``design.json`` was started with ``+verilator+rand+reset+1`` or ``+verilator+rand+reset+0``.
In the simulator, ``$(call SIMULATE,dundee_pur_tb)`` ran the bench with the RTL and ``CELL_MODELS``,
with the design started in two states. Its command lines and messages are kept in
``tools/logs/bench_start_state.txt``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Start
     - Verilator, 12 runs
     - Simulator, 12 runs
   * - ``5a63773``
     - all ones
     - all fail at the first edge (``pur_bank.sv:221``)
     - all fail, 17 assertion errors each at the first five edges, before reset
   * - ``5a63773``
     - all zeros
     - all pass
     - all pass
   * - ``259a07f``
     - all ones
     - all pass
     - all pass
   * - ``259a07f``
     - all zeros
     - all pass
     - all pass

A random start (``+verilator+rand+reset+2``, seed 5) also passed every run. The same passes hold with
the counter check bound in and the counters run added, 13 runs in all (see Counter reads, clears and
increments in one cycle).

The assertions are still on after reset. In a scratch copy of the RTL, a readout of copy 1 was made to
clear copy 0 as well (``clear_enable[0] <= sweep || ro_read``). ``+test=workload`` then failed at
6243 ns (core cycle 858, once the first readout meets a fill) from both starts, in Verilator::

   [6243000] %Error: pur_bank.sv:220: Assertion failed in dundee_pur_tb.dut.u_bank2: 'assert' failed.

and in the simulator, on ``u_bank0`` and ``u_bank2``.

``signoff run signoff/dundee_pur.toml --only design,bench`` passed (14 and 16 items, 1.4 s of
simulation in all).
