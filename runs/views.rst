Hand-off views
==============

``make views`` and ``make eco-views`` wrote the views of the baseline and the ECO at ``04f66ab``. The
abstract has 263 signal pins and the two supply nets on their TopMetal1 stripes. Each Liberty model
was written in an OpenROAD session of its own, and ``scripts/check_views.tcl`` read each back and
found every signal pin of the abstract in it. The check failed, with exit status 1, on a model cut
short (a syntax error) and on one with ``res_valid`` renamed.

A few arcs at the smallest input slew and load show the corners apart, baseline first and the ECO on
the updated kit second:

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typ
     - fast
   * - ``clk_core`` to ``res_valid`` rising
     - 2.221 / 2.320 ns
     - 1.410 / 1.477 ns
     - 0.947 / 0.990 ns
   * - ``clk_core`` to ``vtx_ready`` rising
     - 1.969 / 2.093 ns
     - 1.261 / 1.337 ns
     - 0.848 / 0.899 ns
   * - ``clk_reg`` to ``reg_ack`` rising
     - 0.761 / 0.808 ns
     - 0.481 / 0.511 ns
     - 0.322 / 0.342 ns
   * - ``vtx_valid`` setup, rising
     - 0.636 / 0.819 ns
     - 0.428 / 0.543 ns
     - 0.289 / 0.373 ns

The extraction leaves 256 drivers unannotated, the ``B_DOUT`` pins of the eight SRAMs, which the
design does not use and which have no wire.

Models against flat timing
--------------------------

``make check-models`` times the flat routed block in OpenSTA, from its netlist and SPEF, and each model
through a one-instance wrapper, with propagated clocks and 1 fF on every output, the model's smallest
load. A model carries its clock tree's insertion delay apart from its arcs (1.486 ns on ``clk_core`` in
the slow model), and a top adds it back only when its clocks are propagated; with an ideal clock the
model's outputs came 1.486 ns early. At ``0a902dd`` every output of all six models (baseline and ECO,
slow, typical and fast) arrived within 0.3 ps of the flat block::

   base_slow model:
   67 outputs compared, largest difference +0.3 ps at reg_rdata[11]
   eco_fast model:
   67 outputs compared, largest difference -0.1 ps at reg_rdata[4]

The check failed, with 67 outputs off by up to 1.9 ns, when the slow model stood in for the fast one,
as happens when a model is written with several corners loaded. The check compares clock-to-output
arcs only, not the setup and hold arcs of the inputs.
