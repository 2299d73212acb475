Hand-off views
==============

``make views`` wrote the views of the signed-off design at ``cabf38c`` (the routed database of the
freeze sign-off, unchanged since ``64b5483``). The abstract has 263 signal pins and the two supply
nets on their TopMetal1 stripes. Each Liberty model was written in an OpenROAD session of its own, and
``scripts/check_views.tcl`` read each back and found every signal pin of the abstract in it. The check
failed, with exit status 1, on a model cut short (a syntax error) and on one with ``res_valid``
renamed.

A few arcs at the smallest input slew and load show the corners apart:

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typ
     - fast
   * - ``clk_core`` to ``res_valid`` rising
     - 2.103 ns
     - 1.344 ns
     - 0.909 ns
   * - ``clk_core`` to ``vtx_ready`` rising
     - 1.936 ns
     - 1.234 ns
     - 0.833 ns
   * - ``clk_reg`` to ``reg_ack`` rising
     - 0.721 ns
     - 0.456 ns
     - 0.307 ns
   * - ``vtx_valid`` setup, rising
     - 0.631 ns
     - 0.418 ns
     - 0.282 ns

The extraction leaves 256 drivers unannotated, the ``B_DOUT`` pins of the eight SRAMs, which the
design does not use and which have no wire.

Not done: the models were not compared with flat timing of the block inside a top, and the abstract
was not placed in a chip-level run.
