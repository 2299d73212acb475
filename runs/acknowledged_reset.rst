Acknowledged access and a short core reset
==========================================

A write that the register port had acknowledged could be performed a second time by the core after a
short core reset, so the register kept the written value instead of its reset value. This record gives
the fault, its cause, the mend, the tests that show both, and the layouts and sign-offs of the six
parts that carry the mend.

The fault
---------

The interface specification, section Resets, says that a register access that the port has already
acknowledged completes with the value read before a core reset, and that the reset then returns the
register to its reset value. On the RTL of ``3799831`` a write followed by a core reset of 0.5 to 12 ns,
starting 0 to 25 ns after the ``clk_reg`` edge that raised ``reg_ack``, read back as written in 7.4% of
the trials at 137.5 MHz and 11.6% at 150 MHz, each with a reset that ended within 11.5 ns of that edge
(section Tests).

The port's request level was a ``clk_reg`` flip-flop that followed ``reg_ack``, so it fell at the edge
after the one at which ``reg_ack`` rose. For that one ``clk_reg`` cycle the core's request was still
high while the access already counted as acknowledged. A core reset in that cycle cleared the request
synchronizer and ``core_ack``, and if it ended early enough the core left reset while the request level
was still high, saw a new request and performed the write again in the first cycles after the release.
In release 1.5 the request level fell at the edge at which ``reg_ack`` rose, and the window did not
exist. The register port mend of ``cd03c48`` opened it when it made the front end's flip-flops follow
``reg_ack``.

The register-reset test did not see it, because its shortest core reset lasts 2 core cycles (about 13
to 15 ns) and ends too late.

The mend
--------

The request level now sits on the gated clock of ``u_edge_gate`` beside ``reg_ack`` and ``reg_rdata``.
The clock gate also opens when the idle port takes ``reg_req``, and the level rises at that edge. It
falls at the edge that raises ``reg_ack``, whose enable comes from the gate's latch. That latch stays the
one element that samples the acknowledge that a core reset clears, so for a reset at any instant the
request falls exactly when ``reg_ack`` rises, or neither changes. A core reset after that edge finds the
request low and performs nothing. A core reset before it clears the acknowledge, so ``reg_ack`` does not
rise and the core performs the access after the reset, as before.

Masking the synchronizer's input with the acknowledge (``request_level && !edge_ack``) would also close
the window, but it puts logic with two changing inputs in front of a synchronizer and was not used.

The port's timing was measured in a scratch simulation that counts ``clk_reg`` edges and watches the
port's state, at 137.5 and 150 MHz, with a master that raises each request as soon as ``reg_ack`` is
low or holds ``reg_req`` up to four edges longer:

.. list-table::
   :header-rows: 1

   * - Event
     - Before the mend
     - Mended port
   * - First request taken after ``rst_reg_n``
     - edge 7
     - edge 7
   * - First ``reg_ack`` after ``rst_reg_n``
     - edge 10
     - edge 10
   * - ``reg_ack`` after the edge that takes the request
     - third edge
     - third edge
   * - Next request taken, at the earliest
     - sixth edge after the previous ``reg_ack`` rose, second after it fell
     - fifth edge after the previous ``reg_ack`` rose, second after it fell

The interface specification, section Register port, gives the mended figures.

Tests
-----

``make reg-reset-sim`` gained a second sweep. It writes each of the eight setting planes
(``OFFSET_A0`` to ``OFFSET_B3``), ``ZLO``, ``ZSHIFT``, ``TLO``, ``TSHIFT``, ``THRESHOLD`` and ``COMMIT``,
lowers ``rst_core_n`` 0 to 25 ns after the ``clk_reg`` edge at which ``reg_ack`` rose, for 0.5 to 12 ns,
both in 0.5 ns steps, and reads the register back 16 core cycles after the release. The read must give
the reset value. The core clock's phase drifts from trial to trial, and 17,136 trials run at each clock.
The checks at every ``clk_reg`` edge (no ``reg_ack`` in a core reset, ``reg_ack`` falling at the first
edge that sees ``reg_req`` low) stay on through it.

.. list-table::
   :header-rows: 1

   * - Run
     - Port of ``3799831``
     - Mended port
   * - ``make reg-reset-sim``, 137.5 MHz
     - FAIL, 1,272 of 17,136 writes not back at the reset value
     - PASS, 0 of 17,136
   * - ``make reg-reset-sim REG_RESET_PERIOD=6.6667``, 150 MHz
     - FAIL, 1,983 of 17,136
     - PASS, 0 of 17,136
   * - First sweep (210 trials) at either clock
     - PASS
     - PASS
   * - Held bench, every run, block
     - PASS (sign-off at ``d195b86``, the same RTL)
     - PASS (every part's sign-off at ``88e0faa``)

Every failing read returned the written value. At 137.5 MHz the failing resets ended up to 9.5 ns after
the edge and at 150 MHz up to 11.5 ns. The test now takes about 25 s at 137.5 MHz and 37 s at
150 MHz, against 1.4 s before.

Layouts and sign-off
--------------------

The mend changes the RTL of every part, so all six were laid out anew. One make of the six parts' GDS
at ``48c2dcb`` (``THREADS=8``) took 14 min 49 s:

* The baseline was laid out anew with release 1.5's pins, and the kit-update ECO derived again from it:
  46,186 of 46,293 standard cells kept in place (99.77%), 11,476 banned instances replaced and none
  left, setup +0.862 ns on global routes after its repair.
* Metal revision 1, speed grade 150, the low-power part and the compact part were laid out anew from
  their patched copies, with the kit-update part's pins and the compact part's released pins.
* Both pin tables from the new views equal ``doc/pins.rst`` and ``doc/pins_150c.rst``.

``make signoff THREADS=8 SIGNOFF_THREADS="4 --record"`` then ran at ``88e0faa``, whose layout inputs are
those of ``48c2dcb``, and found the layouts up to date. The baseline, the ECO, metal revision 1 and the
low-power part gave ``SIGNOFF PASS``. The runs of speed grade 150 and of the compact part were killed
by the kernel for want of memory 11 and 13 min after they started, while two runs of the kit's extra DRC rules (below)
ran beside them, and each was run again on its own at the same commit with ``-j 4 --record``: 39 min and
37 min, ``SIGNOFF PASS``. ``runs/acknowledged_reset_signoff.txt`` holds the six runs' check lines.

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
     - +0.817 ns
     - +0.070 ns
     - 0.150%
     - 49.97 mW
     - 24.5% of the limit
   * - Kit-update ECO
     - 30 passed
     - +0.908 ns
     - +0.083 ns
     - 0.145%
     - 50.39 mW
     - 24.7%
   * - Metal revision 1
     - 30 passed
     - +0.915 ns
     - +0.004 ns
     - 0.145%
     - 50.00 mW
     - 24.9%
   * - Speed grade 150
     - 30 passed
     - +0.735 ns
     - +0.063 ns
     - 0.176%
     - 54.63 mW
     - 22.8%
   * - Low-power part
     - 30 passed
     - +0.434 ns
     - +0.059 ns
     - 0.169%
     - 34.48 mW
     - 20.7%
   * - Compact part
     - 30 passed
     - +0.524 ns
     - +0.100 ns
     - 0.139%
     - 35.38 mW
     - 21.4%

Metal revision 1's hold slack is that of ``u_bank0.prior_data[7]`` into the macro's ``B_DIN[7]`` at the
fast corner. The mutant check caught 27 of 30 and 19 of 20 in the block, the ECO, metal revision 1 and
the grade, and 26 of 30 and 19 of 20 in the low-power and compact parts, with the survivors that the run
record Mutants and the run record Register port and core reset give. The register port's change made no
new one.

The project checks in ``make signoff`` passed except one. The compact part's floorplan check failed::

   FAIL region bank0     60.1% of 57826 um2, over 60%

The channel holds 30,282 um2 of bank logic, 3,404 um2 of buffers from the placement repair and five
spare groups (1,070 um2), 61 um2 over the rule, while the other three channels hold 57.1% to 59.2%. Its
global route left 1 gcell edge over the flow's adjusted capacity, and detailed routing and sign-off DRC
are clean. The check failed on this layout, and ``make signoff`` therefore ended with exit 2 after 2 h 16 min,
its other project checks passed (the register-reset test of every part at its own clock included), and
``make current-density``, which it ran last, read the drop analyses of the two runs made again.
The compact part's layout of ``a0071ff`` meets the rule (run record Compact part: bank regions past
the channel mouths).

Other runs on these layouts:

* The kit's extra DRC rules and density (``signoff/dundee_pur_xdrc.toml --only drc``, 2 threads, 85 min)
  gave no marker of the main and extra rules on the baseline and broke 11 minimum-density rules, as in
  release 1.1. The same run of the ECO was stopped to free memory for the sign-offs, and run again
  alone afterwards (``signoff/dundee_pur_eco_xdrc.toml --only drc``, 6 threads, 28 min): no marker of
  the main and extra rules, the same 11 density rules broken, and the same densities.
* ``make antenna-strict`` with ``ANTENNA_GDS`` naming the ECO's GDS found no marker.
* The hand-off SDC of the baseline was timed against the project's constraints at the slow corner, as
  ``make grade150-handoff-sdc`` does for the grade: ``scripts/sdc_figures.tcl`` on the routed netlist
  and slow SPEF with each of the four constraint files, compared by ``scripts/compare_sdc_figures.py``::

     pass func: 33868 lines equal within 0.5 ps, largest difference 0.00 ps
     pass shift: 29486 lines equal within 0.5 ps, largest difference 0.00 ps

* ``make mutant-proofs`` proved every survivor's argument again with the mended ``pur_regs``, the
  threshold premise included (``g_settings: k-induction at depth 4 over 1 assertions: PASS in 1 s``),
  and each control failed.
* ``make handoff`` at ``d33a4e0`` wrote the six view sets, 66 views, and the abstracts of the five parts
  in the block's outline are one file, as before.

Not checked
-----------

* The settling of the clock-gate latch, which now also clocks the request level, for a core reset that
  falls within its setup and hold window at a ``clk_reg`` edge.
* Core resets shorter than 0.5 ns, which the test does not give.
* No release run from a fresh clone and no ``signoff run --release`` was made of these layouts.
