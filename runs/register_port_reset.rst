Register port and core reset
============================

A core reset during a register access could acknowledge an access that the core had lost. This record
gives the fault, its cause, the mend, the tests that show both, and the layouts and sign-offs of the six
parts that carry the mend.

The fault
---------

The held bench was tightened to the interface specification, section Resets: no ``reg_ack`` may rise
at a ``clk_reg`` edge that sees the core in reset. On the RTL of release 1.5 (``0c327c9``) its ``resets``
run failed with 20 errors, each a read acknowledged one or two ``clk_reg`` edges into a core reset
(block, 12 s).

In ``pur_regs`` the acknowledge synchronizer ``u_ack_sync`` on the ``clk_reg`` side was cleared by
``rst_reg_n`` alone, while the core's acknowledge and the request synchronizer are cleared by the core
reset. An acknowledge that the first stage took before a core reset still reached the port, which raised
``reg_ack``, dropped its request level and sampled ``core_rdata``, although the core had since been
reset. A write was then lost: the core had performed it, the reset wiped it, and the port acknowledged
it. After a short reset the core, still seeing the request level, performed the access again about five
core cycles after the release and reloaded ``core_rdata``, which could land at the edge at which the
port sampled it.

The directed test below, run on that RTL, lost 64 of the writes that a reset met before ``reg_ack`` and
raised 48 acknowledges at ``clk_reg`` edges in a core reset (112 errors in 210 trials at 137.5 MHz).

The mend
--------

A third reset synchronizer, ``u_reset_core_reg``, gives the core reset on ``clk_reg``: asserted with the
pin and released two ``clk_reg`` edges after it. It clears ``u_ack_sync`` together with the
register-clock reset, so the synchronizer shows only the acknowledge of an access performed after the
reset, and the read data is stable when that acknowledge is seen.

Clearing the synchronizer alone, as the fault's trial did, puts a signal that changes at any moment in
front of several ``clk_reg`` flip-flops of the port, which could disagree if the reset fell at a
``clk_reg`` edge. The mend therefore gives each use of the cleared acknowledge one element to sample it:

* ``reg_ack`` and ``reg_rdata`` are clocked together by a clock gate, ``u_edge_gate``, whose latch alone
  samples the acknowledge. Both change at the same edge or neither does.
* The return to idle waits for one flip-flop, ``ack_low``, to see the acknowledge low.
* The port's state and request level follow ``reg_ack``, a flip-flop that changes only at a clock edge.

``reg_ack`` still rises at the third ``clk_reg`` edge after the one that takes the request and falls at
the first edge that sees ``reg_req`` low. The request level falls one edge later than before, and after
a register-clock reset the port takes its first request at the seventh edge instead of the sixth,
because ``ack_low`` needs an edge of its own.

A first version of the mend let ``reg_ack`` fall one edge late. The sign-off's mutant check left
``'port_state == PORT_RELEASE' stuck at 1`` alive in that version; the mutant restored the specified
fall, which showed the fault. The directed test's fall check failed on that version with 420 late falls
and passes on the mend.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 1.5
     - Mended RTL
   * - Held bench, ``resets`` run, block
     - FAIL, 20 errors
     - PASS, and every other run
   * - ``make reg-reset-sim``, 137.5 MHz, 210 trials
     - FAIL, 112 errors (48 acknowledges in a reset, 64 lost writes)
     - PASS (81 acknowledged before the reset, 129 waiting for it)
   * - ``make reg-reset-sim``, 150 MHz, 210 trials
     - not run
     - PASS (70 acknowledged before the reset, 140 waiting for it)

``make reg-reset-sim`` (``tests/reg_reset_tb.sv``) writes each setting register in turn and ``COMMIT``
with a core reset that falls at each core cycle from 0 to 20 after ``reg_req`` rises, for 2, 3, 5, 8 and
120 cycles, and reads the register back once the core is out of reset. A write acknowledged before the
reset must read back the reset value, and any other write its own value. At every ``clk_reg`` edge it
checks that no ``reg_ack`` rises while the core is in reset and that ``reg_ack`` falls at the first edge
that sees ``reg_req`` low. It runs in CI and in the project checks of every part, at each part's core
clock. A print of the access strobe in the same test showed the waiting access performed at cycle 4
after the release, during the sweep, as the interface specification now states. A count of ``clk_reg``
edges from the one that takes each request to the rise of ``reg_ack``, in the same test, gave 3 for
every access that no core reset met (291 at 137.5 MHz, 280 at 150 MHz) and 4 to 42 for the others
(129 and 140), as the specification's Register port section states.

The sign-off's mutant check on the mended block caught 27 of 30 mutants over all modules and 19 of 20 in
control logic (bars 85% and 70%). One survivor is new: ``u_regs.core_ack is never reset``. Release 1.5's
bench caught it through its two-edge allowance, which the tightened bench no longer has. It can change
no output in functional mode. The core reset inside the block lasts until two core edges after the pin
rises, so it always holds a core edge, and at the first core edge in it ``core_ack`` takes the request
synchronizer's cleared output, 0. Until then the core performs no access, because the request
synchronizer is cleared, and the port's acknowledge synchronizer is held in reset by the same pin, which
releases it two ``clk_reg`` edges after it rises, later than the first core edge. No test can therefore catch
it, and it was not tried as a proof, because the project's equivalence prover takes one clock and the
argument needs both. It stands as a survivor.

Pins
----

The block's floorplan placed its pins from the netlist, and the mended netlist moved 239 of its 263 pins
in a trial floorplan. ``flow/block_pins.def``, written by ``scripts/released_pins.py`` from the floorplan
of ``2a9e047`` (release 1.5, rebuilt at ``13d67d6`` with that RTL), now gives every new layout of the
block its released pins, and the parts that take the kit-update part's pins get them through it. The
block's pin table from the new views equals ``doc/pins.rst``.

The compact part placed its pins anew in the released order, and in the first layout of the mended
part (``d195b86``) they moved: 44 of the 45 rows of its pin table differed from ``doc/pins_150c.rst``
(``hita_eof``, for one, from 510.72 to 448.56 um). Its floorplan of release 1.5, rebuilt at
``13d67d6``, gives a pin table equal to ``doc/pins_150c.rst``, and ``flow/compact_pins.def``, written from
it, now gives the part its released pins. The part was laid out and signed off again with them
(section Compact part with its released pins).

Layouts
-------

The mend changes the base layers of every part:

* The baseline is laid out anew, and the kit-update ECO runs on it as before (151 cells moved, 11,182
  banned instances replaced, 0 left).
* Metal revision 1 could no longer be a metal-only change of the 1.1 updated-kit layout. Its function
  is laid out anew on the updated kit at 137.5 MHz with the kit-update part's pins. Its two flag
  flip-flops are now scanned. The metal-only change and its checks stay in the tree and run at
  ``2a9e047`` (run record Metal revision 1).
* Speed grade 150, the low-power part and the compact part are laid out anew from their patched copies,
  as before.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_THREADS="4 --record"`` ran at ``d195b86`` on 15 cores and 47 GB, with
the locked limits beside the checkout. It built the six parts in about 15 minutes, ran their sign-offs
three at a time on 4 threads each with ``--record``, so that each wrote its moved figures to
``runs/signoff.csv``, and ran every project check beside them. It ended with exit 0 after 2 h 6 min.
Each sign-off gave ``SIGNOFF PASS`` with nothing pending; ``runs/register_port_reset_signoff.txt`` holds
their check lines.

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
     - Setup, slow
     - Hold, worst
     - Static drop
     - Power
     - Current density
   * - Baseline
     - 29 passed
     - +1.002 ns
     - +0.081 ns
     - 0.161%
     - 49.15 mW
     - 27.7% of the limit
   * - Kit-update ECO
     - 30 passed
     - +0.905 ns
     - +0.074 ns
     - 0.164%
     - 49.54 mW
     - 27.9%
   * - Metal revision 1
     - 30 passed
     - +1.173 ns
     - +0.046 ns
     - 0.151%
     - 51.02 mW
     - 20.5%
   * - Speed grade 150
     - 30 passed
     - +0.492 ns
     - +0.069 ns
     - 0.174%
     - 55.05 mW
     - 25.2%
   * - Low-power part
     - 30 passed
     - +0.614 ns
     - +0.062 ns
     - 0.131%
     - 35.54 mW
     - 22.2%
   * - Compact part, pins placed anew
     - 30 passed
     - +0.548 ns
     - +0.075 ns
     - 0.170%
     - 35.28 mW
     - 20.7%

Other figures of the same run:

* The ECO kept 45,844 of 45,960 standard cells in place (99.75%), replaced 11,182 banned instances and
  left none; its repair reached +0.939 ns on global routes.
* Every part's floorplan check passed: the block's 81 spare groups hold 648 gates (1.80% of 36,026
  logic cells) with every register within 102.1 um of a group, and its 8 chains hold 767 to 768
  flip-flops; metal revision 1's own layout has 83 groups and chains of 768 to 769.
* The register-reset test passed on every part's RTL, at 137.5 MHz for the block and metal revision 1
  and at 150 MHz for the grade, the low-power part and the compact part.
* The mutant check caught 27 of 30 and 19 of 20 in the block, the ECO, metal revision 1 and the grade,
  and 26 of 30 and 19 of 20 in the low-power and compact parts (bar 85%), where the read-capture clock
  enable's survivor of release 1.5 stands beside ``core_ack``.

Compact part with its released pins
-----------------------------------

The compact part's first layout with the mend placed its pins anew (section Pins), so it was laid out
again at ``8892ed8`` with ``flow/compact_pins.def``: ``make grade150c-layout THREADS=8`` took 2 min, then
``signoff run signoff/dundee_pur_150c.toml -j 4 --record`` gave ``SIGNOFF PASS`` (30 checks) and
recorded its figures in place of the first layout's, and every check of the part passed (``make -k``
on the part's project checks, exit 0; ``check-models``, ``scan-enable-timing``, ``grid-check`` and
``current-density`` again for all parts).

* Setup +0.629 ns and hold +0.071 ns (sign-off), 35.32 mW at the workload (macros 1.65 mW, clock
  10.53 mW, sequential 21.54 mW), static drop 0.140%, clock skew 0.173 ns, 17.8% of the current-density
  limit.
* The mended netlist fills the part's freeze floorplan to 62.13% (rule 62%; 62.08% in release 1.5), and
  its bank channels hold 57.7% to 59.6% before the tree.
* Global route left 2 gcell edges over the flow's adjusted capacity; detailed routing was clean, with
  674.8 pF of decap.
* The pin table of its new views equals ``doc/pins_150c.rst``.

``make handoff`` at ``558219c`` then wrote the six view sets, 66 views, with the records of the parts;
the abstracts of the five parts in the block's outline are one file, as before. At ``3afc076`` a plain
``signoff run`` of the baseline and of the compact part, each with its own ``--out``, compared every
recorded figure (``record``, 17 of 17 items passed) and gave ``SIGNOFF PASS`` with 30 and 31 checks.

Not checked
-----------

* No release run from a fresh clone and no ``signoff run --release`` was made of these layouts.
* The settling of the clock-gate latch that samples the cleared acknowledge was not analysed; a core
  reset that falls within its setup and hold window at a ``clk_reg`` edge can leave it metastable.
* The ``core_ack`` survivor rests on the argument above, not on a proof.
* The held bench of these runs checked only that no ``reg_ack`` rises before the ninth ``clk_reg`` edge
  after a register-clock reset, one edge weaker than the specification's tenth; the run record Held
  bench: first acknowledge after a register-clock reset gives the change to the tenth.
