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

Another draw (``--seed 2``) caught 27 of 30 and 17 of 20, above both bars, and left survivors that are
being answered in the same way.
