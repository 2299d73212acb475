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

Not done: the models were not compared with flat timing of the block inside a top, and the abstract
was not placed in a chip-level run.
