Mutant survivors
================

The mutant check of the whole sign-off at ``64b5483`` (default draw) caught 28 of 30 mutants over all
modules and 19 of 20 in control logic, against bars of 26 and 14. Every survivor of that draw and of the
earlier ones was read against the RTL. Where the mutant can change an output, a crossing, register access
or reset was added to the generated cases, and the mutant was then seen to fail a run in a scratch copy of
the RTL, with the unmodified RTL passing every run.

Caught by added tests
---------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that now catches it
   * - ``u_regs.core_ack`` loses its reset
     - ``test=resets``: 48 core resets 4 to 9 cycles after a read's request. An acknowledge seen
       during a core reset must arrive by the second ``clk_reg`` edge
   * - ``u_regs.ack_seen`` stuck at 1 for ``edge_rdata``
     - The bench checks that ``reg_rdata`` changes only as ``reg_ack`` rises
   * - ``u_bank1.ro_read`` stuck at 1
     - ``test=resets``: the first crossing after a reset has peaks in word 0 of every bank
   * - ``u_ingress_b.write0``, ``store && beat_valid[0]`` stuck at 1
     - ``test=framing``: eight crossings whose frames end in beats with hit 1 alone and a stray time on
       hit 0, at buffer places 0 to 14 of either arm

Survivors that change no output
-------------------------------

* ``pur_peaklist.sv:140``, bit 7 of ``batch[6]`` at list position 8. It shows only when the seventh
  highest peak of one readout word has a height of 128 or more, which needs at least 896 pair counts in
  one crossing against the 256 pairs that a crossing can have. The prover cannot see this bound because
  it cuts out the memories.
* ``pur_router.sv:139``, ``group_valid`` loses its reset. The register acts only through the issue
  window, and the gated pipeline clock ticks five times before the window opens, loading the register
  from inputs that reset has cleared. This rests on that argument and on a scratch run with a core reset
  in mid-fill, not on a proof.
* ``pur_pairgen.sv:250``, ``settings_load`` inverted for the threshold copy. The copy differs only in slot
  cycle 3, and ``ro_threshold`` takes it at slot cycle 255. A k-induction proof of ``pur_pairgen`` with
  the mutant beside it passed, and the same proof failed when the threshold was allowed to change
  mid-slot.

Second draw
-----------

A second draw (``signoff run --only mutants --seed 2``, on the bench of ``4e7030c``) caught 27 of 30
and 17 of 20, above both bars. Two of its six survivors could change an output and now have tests. The
bench and cases were then changed as below, the RTL staying frozen, and the same draw caught 28 of 30
and 18 of 20. The default draw is unchanged at 28 of 30 and 19 of 20, with the same survivors as above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that now catches it
   * - ``pur_peakfind.sv:188``, ``top_row0`` stuck at 0 for lane 14
     - ``test=row63``: two pairs of back-to-back crossings, the first with bins of 16 in row 63 and the
       second with peaks of 4 in row 0 at the same time bins (lanes 14, 15 and 0). Row 0 is judged
       while the previous histogram's row 63 is still in the window
   * - ``pur_reset_sync.sv:12``, ``u_reset_reg.first_stage`` loses its reset
     - The bench checks that no ``reg_ack`` rises before the ninth ``clk_reg`` edge after a release of
       ``rst_reg_n``, the bound that the interface specification now states. The mutant releases the
       port one edge early, and its first acknowledge rose at edge 8 in ``test=resets``

The other four change no output:

* ``pur_peaklist.sv:65``, ``rank[j] == r`` stuck at 1 for rank 7 and slot 0. It ORs the odd flag of
  slot 0 into the bin of the lowest-ranked slot. That slot holds a peak only when all eight slots of a
  word do, and since no two peaks touch, eight peaks in 16 bins with an odd first one are all odd. The
  flag is then already set.
* ``pur_matcher.sv:452``, ``second_valid`` loses its reset. The register feeds only its own next value
  until the next list's ``load`` clears it, and it is read for a record only after that load.
* ``pur_bank.sv:154``, ``clear_valid`` and ``fetch_valid`` of bank 0 lose their reset. The units' core
  reset comes from the reset synchronizer, which holds it for at least two ``clk_core`` edges, and the
  readout's read enable is reset, so both registers load 0 before the reset ends. ``test=resets`` now
  resets the core while words 160 to 167, each holding a peak, are read out, and the crossing after
  the reset has exactly its own record with either mutant too.

These four rest on the arguments above and on the runs named, not on a proof.
