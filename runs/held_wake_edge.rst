Held bench: first acknowledge after a register-clock reset
==========================================================

The held bench checks that no ``reg_ack`` rises before the tenth ``clk_reg`` edge after a release of
``rst_reg_n``, the bound of the interface specification, section Resets: the port takes its first
request at edge 7 at the earliest and raises ``reg_ack`` at the third edge after the one that takes it.
This record gives why the check changed, the runs that show it binds, and a mutant that it catches
again. The RTL and the layouts are unchanged, so no layout was run again.

The change
----------

From the register port mend of ``cd03c48`` to ``ef48218`` the held bench let the first acknowledge rise
from the ninth edge (``WAKE_ACK_EDGES = 9``), and its comment gave the sixth edge for the first request.
The mend had moved the first request from the sixth edge to the seventh, because ``ack_low`` needs an
edge of its own, so the check was one edge weaker than the specification: a port that took its first
request one edge early still passed it. At ``01db8f2`` the bench (``tb/dundee_pur_tb.sv``) and the
context line of metal revision 1's bench patch (``eco/rev1/3_bench.patch``) are the locked files, which
set the bound to the tenth edge and give the seventh edge in the comment. Nothing else in the bench,
the model or the cases changed. The patch applies to the block's sources without fuzz or offset.

Runs
----

Each part's lock, bench and gate-level checks were run with ``signoff run ... --only
lock,bench,gatesim`` at ``01db8f2``, three parts side by side, on the block's sources and on the patched
copies that ``make rev1-source`` and the three ``grade150*-source`` targets write, with the netlists of
the layouts of ``88e0faa``. Every part passed the 12 runs of the held bench on its RTL (16 items, 10 to
13 s) and on its synthesized and final netlists from three random starts and from all ones (24 items,
84 to 99 s):

.. list-table::
   :header-rows: 1

   * - Part
     - Lock
     - Bench
     - Gate level
   * - Baseline, kit-update ECO
     - PASS, 3 and 2 items
     - PASS, 16 of 16 each
     - PASS, 24 of 24 each
   * - Metal revision 1
     - PASS, 2 items
     - PASS, 16 of 16
     - PASS, 24 of 24
   * - Speed grade 150, low-power part, compact part
     - PASS, 3 items each
     - PASS, 16 of 16 each
     - PASS, 24 of 24 each

Scratch builds of the bench, not kept, compiled with the sign-off's Verilator options, cell models and
probe, were then run at 137.5 MHz with seed 1, each over the twelve runs:

* With the bound set one edge higher (11) on the block's RTL, ``test=resets`` fails with 6 errors, each
  a first acknowledge at edge 10. The other eleven runs pass. The check binds at the edge that the
  specification gives.
* With ``u_reset_reg.first_stage`` losing its reset (the mutant of ``pur_reset_sync.sv:12`` in the run
  record Mutant survivors), the ninth-edge bench of ``ef48218`` passed all twelve runs: the mutant
  releases the port one edge early, and its first acknowledge rose at edge 9, which that bound allowed.
  The tenth-edge bench fails it in ``test=resets`` with 6 errors, each a first acknowledge at edge 9; the
  other eleven runs pass. The unchanged RTL passes every run.

The sign-off mutant draws of ``88e0faa`` did not hold this mutant, so no sign-off reported it.

Not run
-------

* The six sign-offs of ``88e0faa`` ran the ninth-edge bench. The whole sign-offs of ``a0071ff``, with
  coverage and mutants, ran the tenth-edge bench on every part and passed (run record Compact part:
  bank regions past the channel mouths); their mutant draws did not hold this mutant either.
* The register-reset test and the project's other benches do not use this bound and were not run
  again.
