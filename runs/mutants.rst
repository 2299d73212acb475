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
       during a core reset had to arrive by the second ``clk_reg`` edge. Since the register port's
       reset mend no acknowledge may rise in a core reset, the mutant can change no output, and it
       survives (run record Register port and core reset)
   * - ``u_regs.ack_seen`` stuck at 1 for ``edge_rdata``
     - The bench checks that ``reg_rdata`` changes only as ``reg_ack`` rises
   * - ``u_bank1.ro_read`` stuck at 1
     - ``test=resets``: the first crossing after a reset has peaks in word 0 of every bank
   * - ``u_ingress_b.write0``, ``store && beat_valid[0]`` stuck at 1
     - ``test=framing``: eight crossings whose frames end in beats with hit 1 alone and a stray time on
       hit 0, at buffer places 0 to 14 of either arm

Survivors that change no output
-------------------------------

Three survivors of the default draw can change no output by the arguments below. We read the exact
mutations off the draw's mutated netlist (mutants 0, 29 and 109), keep them as patches (e) to (g) in
``formal/mutants`` and tried each from reset at the smallest unit where its argument holds, with the
machinery of the second draw below. Two are proved. The peak-list mutant differs at its unit and stays
undecided, so the sign-off still counts all three as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and inputs
     - Verdict
     - Time
     - Control, and where it is found
   * - (e) ``pur_peaklist.sv:140``, bit 7 of ``batch[6]`` at list position 8
     - ``pur_peakfind`` and ``pur_peaklist``, every input free
     - undecided, the unit differs at ``list_peaks`` in frame 209
     - 9 s
     - none, as the unit differs
   * - (f) ``pur_router.sv:139``, ``group_valid`` loses its reset
     - ``pur_pairgen`` and ``pur_router`` with the pipeline clock gate, every input free (``scan_en``
       and later resets included)
     - proved, the equivalence check in mode ``reset`` after one tick of reset
     - 6 s
     - ``sequence_active`` loses its reset: ``read_index_a`` at frame 4
   * - (g) ``pur_pairgen.sv:250``, ``settings_load`` inverted for the threshold copy
     - ``pur_pairgen`` with a model of the active threshold, every other input free
     - proved, as (f)
     - 13 s
     - the copy taken at ``slot_start``: ``ro_threshold`` at frame 1136

Mutant (e)
~~~~~~~~~~

The mutant shows only when the seventh highest candidate of one readout word has a height of 128 or
more, whether or not it lands at list position 8. At the unit the readout words are free, and the equivalence check finds
``list_peaks`` differ in frame 209 (NOT-EQUIVALENT in 9 s). Its witness feeds a word whose eight
candidates are 254 and 255 high. That word cannot reach the peak finder in the block: seven peaks of
128 need 896 counts in one histogram, and a crossing adds at most 256 pairs (16 hits an arm) to a
histogram that its readout clears. The bound lies in the contents of the histogram memories, which no
register of the unit holds.

To locate the gap we ran the same check with the readout words limited to at most two bins of 128 or
more (``formal/pur_peaks_bounded.sv``, ``e_bounded``), as three such bins would already need 384
counts. It passed in 333 s, and the control (bit 0 of the same term inverted) differs at ``list_peaks``
in frame 24. The bound is assumed there, not proved, so this is no proof of (e).

A proof would need the core from the two ingress units to the peak list: the hit counts, the pair
generator's pair count, the binner, the router's increments and the four banks with their memory
contents as state. Its invariant would state that the counts of the copy being filled sum to no more
than the pairs that its crossing has accounted, and that a readout leaves every word at zero. The
equivalence check cuts the memory macros out and compares them at their pins, and the miter's
invariants relate registers one by one, so neither can carry a sum over the 64 Kibit of the banks. No
test can catch this mutant either.

Mutant (f)
~~~~~~~~~~

The router loads ``group_valid`` only on the pipeline clock and reads it only through ``issue``, which
needs ``fill_window``. After a reset the pair generator sweeps with ``pipe_on`` and ``fill_window``
low. In every crossing ``pipe_on`` rises at slot cycle 15 and ``fill_window`` at 20, and ``stall``
needs ``fill_window``, so the gated clock ticks five times before the window opens and its first tick
loads both copies alike. The unit holds both ends of that argument, so no assumption on the
environment is needed. At the router alone with its pipeline clock free (``f_router_alone``) the check
finds ``stall`` differ in frame 3. The control is a register of the same clock that is read at its
first tick, where the stale value does show. In a scratch copy whose ``pipe_on`` rises with the window,
with ``scan_en`` held low, the check finds ``stall`` of the mutant differ in frame 644, so the proof
does rest on the five ticks.

Mutant (g)
~~~~~~~~~~

The copy of the RTL takes ``threshold`` at the edge that ends slot cycle 3, and the mutant's copy takes
it at every other edge, so the two differ only in slot cycle 3 while the threshold holds. ``ro_threshold`` takes the
copy at the end of slot cycle 255. At the pair generator alone with ``threshold`` free
(``g_pairgen_alone``) the check finds ``ro_threshold`` differ in frame 1126, so the unit carries the
register block's active threshold as a model (``formal/pur_pairgen_settings.sv``). The model is 2 after
reset and loads a free value in a free choice of ``slot_start`` cycles, because the register block loads
its active set only when a commit applies, and a commit applies only in a ``slot_start`` cycle. That
premise is proved on ``pur_regs`` itself (``formal/pur_regs_threshold.sv``, ``g_settings``): a monitor
flags any change of ``threshold`` at a ``clk_core`` edge that does not end a ``slot_start`` cycle, and
the miter of the monitor against a constant 0 passes k-induction at depth 4 with both clocks and both
resets free (1 assertion, 1 s). Its control, the active set loading at a register write as well, is
flagged at step 6 of a bounded check to depth 8. The line of that run reads::

    g_settings: k-induction at depth 4 over 1 assertions: PASS in 1 s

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
     - The bench checks that no ``reg_ack`` rises before the tenth ``clk_reg`` edge after a release of
       ``rst_reg_n``, the bound that the interface specification states. The mutant releases the port
       one edge early, and its first acknowledge rises at edge 9 in ``test=resets`` (run record Held
       bench: first acknowledge after a register-clock reset)

The other four change no output, and each is now proved equal to the RTL at the smallest unit where
its argument holds. We read the exact mutations off the draw's mutated netlist, where each mutant is one
select of the mutant multiplexer, and keep them as patches in ``formal/mutants``:

* (a) ``pur_peaklist.sv:65``, ``rank[j] == r`` stuck at 1 for rank 7 and slot 0 (mutant 2). The height
  keeps its own compare, so only the bin changes: the odd flag of slot 0 is ORed into the bin of rank 7.
* (b) ``pur_matcher.sv:452``, ``second_valid`` of peak 11 alone (``g_kept[11]``) loses its reset
  (mutant 19). Each peak's flag is a register of its own.
* (c) and (d) ``pur_bank.sv:154``, ``clear_valid`` and ``fetch_valid`` of ``u_bank0`` lose their reset
  (mutants 95 and 98).

``make mutant-proofs`` (rule in ``tools/mutant_proofs.mk``) runs these four proofs, those of (f) and
(g) above and the premise of (g) in 10 minutes 5 seconds on 3 threads, nearly all of it in the
inductions of (a) and (b). Each proof runs beside a control, a nearby change that does alter an output,
and the target fails unless every proof passes and every control is found to differ. The lines of
the two inductions read::

    a: k-induction at depth 10 over 37 assertions: PASS in 246 s
    a: control, bounded check of the outputs to depth 20: FAIL in 4 s (... list_peaks ... at step 10)
    b: k-induction at depth 8 over 94 assertions: PASS in 308 s
    b: control, bounded check of the outputs to depth 8: FAIL in 3 s (... list_take ... at step 1)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and inputs
     - Proof
     - Time
     - Control, and where it is found
   * - (a)
     - ``pur_peakfind`` and ``pur_peaklist``, every input free
     - k-induction at depth 10 in sby, 37 assertions
     - 246 s
     - the same compare stuck for the height too: ``list_peaks`` at step 10
   * - (b)
     - ``pur_matcher`` with its clock gate, every input free (``scan_en`` and later resets included)
     - k-induction at depth 8 in sby on a global clock, 94 assertions
     - 308 s
     - ``state`` loses its reset: ``list_take`` at step 1
   * - (c)
     - ``pur_reset_sync`` and ``pur_bank``, ``test_mode`` held at 0, other inputs free
     - the equivalence check, mode ``reset`` after one tick of reset
     - 5 s
     - ``clear_valid`` takes ``ro_active``: ``ro_valid`` at frame 10
   * - (d)
     - as (c)
     - as (c)
     - 6 s
     - ``fetch_valid`` takes ``ro_read``: ``ro_valid`` at frame 967

The equivalence check was tried first on all four, each at its unit with a budget of 600 s. It proved
(c) and (d) but ended without an answer on (a) after 494 s and on (b) after 441 s, in both cases for
want of a relation between the registers of the two designs. Those two are proved instead on a Yosys
miter of the RTL and the mutated RTL (``scripts/mutant_miter.py``). The miter holds every register
of the two copies equal except those that the mutant is allowed to change, for which
``formal/mutants/a.svh`` and ``b.svh`` state when they may differ. Every input is free in every step,
an x of the RTL is a free value in each copy, and the only assumption is a reset in the first step.
The equivalence check's verdicts are kept in ``tools/logs/mutant_proofs.txt``.

Mutant (a)
~~~~~~~~~~

The earlier argument holds, and it needs no bound on counts from the memories. A slot of a candidate
word is nonzero exactly when it holds a peak, because a peak must exceed the threshold. Rank 7 is then
nonzero only when all eight slots are. A peak must be higher than its left neighbour and at least as
high as its right one, so two neighbours are never both peaks, and eight peaks in 16 bins with an odd
first one are all odd. Where rank 7 is empty it never passes a list entry, and its bin is never read.
The peak list alone, with its candidates free, shows the mutant at ``list_peaks`` in 3 steps
(``a_list_alone`` in ``formal/mutants.toml``), so the proof takes the peak finder along. Every register
of the two units has a reset, so a reset between clock edges leaves both copies alike, as one at an
edge does. No test can catch this mutant.

Mutant (b)
~~~~~~~~~~

The flag can differ from the RTL only from a reset to the next load. In ``IDLE`` the matcher's clock
gate opens only for a list, and that edge is the load, which clears the flag. The earlier note missed
that at this edge the stale flag still decides whether the second candidate's distance and vertex are
kept. They stay equal only because no lane is sorted in ``IDLE`` (``sorted_best_valid`` low), which
the invariant states. With ``scan_en`` high the gate also opens in ``IDLE``, and the stale flag then
keeps only its own candidate. The model runs on a global clock with the kit's clock gate as a latch
(``formal/sg13g2_slgcp_1.v``), so resets and inputs may change between edges. No assumption on the
environment is needed.

Mutants (c) and (d)
~~~~~~~~~~~~~~~~~~~

These hold only behind the reset synchronizer in functional mode, which the top gives every unit
(``formal/pur_bank_synced.sv``). The synchronizer keeps the core reset low for at least two
``clk_core`` edges after the pin rises, and both registers reload 0 at the first of them. At the bank
alone the check finds ``ro_valid`` differ (``c_unit``): a reset that falls together with an edge of a
readout and rises at the next edge leaves ``clear_valid`` with the 1 that it took at the first. In
test mode the reset pin bypasses the synchronizer, and the check finds the same for (c) with
``test_mode`` free, while for (d) it gave no answer. The interface specification holds ``test_mode``
low in functional operation, so we hold it at 0, and no test is added.

Note that the sign-off's own prover stopped at 8 frames on all four, so its mutant check still counts
them as survivors.

Low-power part
--------------

Sign-off's mutant check of the low-power part (run record Power recovery) leaves one survivor in the
new logic, survivor 10: ``u_bank2.u_copy1.read_done`` stuck at 1, which clocks that copy's read
capture in every cycle. The macro holds its output between reads, so the flops load the value that
they already hold, and no port or register changes: only power shows it. The held bench stays as it
was, so the sign-off still counts the survivor, and it stands as a listed miss there. The project's
occupancy check, bound into every bank by ``make grade150lp-occupancy-sim``, now fails a pulse of a
copy's capture clock that follows an edge without a read of its macro. On a copy with the enable stuck
at 1 in every copy (``tests/faults/capture_gate_fault.py``) it fails all twelve runs, where the held
bench passes them.
