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
     - -0.559 / -0.743 ns
     - -0.385 / -0.500 ns
     - -0.260 / -0.344 ns
   * - ``vtx_valid`` hold, rising
     - 0.636 / 0.819 ns
     - 0.428 / 0.543 ns
     - 0.289 / 0.373 ns

Those models were written from one nominal extraction, which the final stage reads at every corner.
Sign-off times the slow corner with max RC and the fast one with min RC (capacitance times 1.12 and
0.88), so the slow model was optimistic for setup and the fast one for hold. ``flow/views.tcl`` now
extracts each corner with its own rules (``make rc-corners``) and writes that corner's SPEF beside its
model, and the hand-off carries three SPEF files for each layout. With max RC, the slow model's
insertion delay on ``clk_core`` grew from 1.486 ns to 1.580 ns (baseline) and 1.647 ns (ECO).

The extraction leaves 256 drivers unannotated, the ``B_DOUT`` pins of the eight SRAMs, which the
design does not use and which have no wire.

Models against flat timing
--------------------------

``make check-models`` times the flat routed block in OpenSTA, from its netlist and SPEF, and each model
through a one-instance wrapper, with propagated clocks and the functional constraints less the input
driver and the derates, as the models were written. A model's arcs include its clock tree's insertion
delay, which the model also gives on its own (1.486 ns at most and 0.878 ns at least on ``clk_core`` in
the slow model). A top with ideal clocks takes that delay off the arcs. The model's outputs then came
1.486 ns early, and the hold slack of ``vtx_valid`` read +0.80 ns for -0.69 ns. With propagated clocks
the arcs stand as written, so the check propagates the clocks on both sides.

Outputs are compared by their arrival at 1 fF, the model's smallest load. Inputs are compared by their
setup and hold slack with each input switching, rising and falling, at the edge of every clock that
captures it and with an ideal transition, at which the models' scalar arcs were taken. The block's
reset budget is a maximum delay that ignores clock latency, and through the model it read the release
of ``rst_core_n`` 1.42 ns optimistic (8.042 ns of slack against 6.621 ns, baseline, slow), because the
model's arc holds the insertion delay. The check therefore lifts that budget on both sides and times
the resets against their clocks, like every other input.

The check fails on an output or input arc of one side only, on an input that neither side times unless
it is a clock or held by case analysis, on an output off by more than 10 ps or 2%, and on an input slack
off by more than 5 ps. The last tolerance keeps a model's error to 6% of the smallest hold margin,
0.088 ns in the ECO, and is still fifty times the error measured. At ``33a9e91`` all six models
(baseline and ECO, slow, typical and fast) agreed with the flat block:

.. list-table::
   :header-rows: 1

   * - Model
     - Outputs (67)
     - Setup arcs (382)
     - Hold arcs (380)
   * - baseline slow
     - +0.3 ps
     - +0.1 ps
     - +0.1 ps
   * - baseline typical
     - -0.2 ps
     - +0.1 ps
     - -0.1 ps
   * - baseline fast
     - -0.1 ps
     - -0.1 ps
     - +0.1 ps
   * - ECO slow
     - -0.2 ps
     - -0.1 ps
     - -0.1 ps
   * - ECO typical
     - -0.1 ps
     - -0.1 ps
     - -0.1 ps
   * - ECO fast
     - -0.1 ps
     - -0.1 ps
     - -0.1 ps

Each entry is the largest difference, model less flat, and 0.1 ps is the resolution of the slacks
written. The 192 timed inputs each have a setup and a hold arc, rising and falling, against one clock
(166 against ``clk_core``, 26 against ``clk_reg``), except that the resets have a rising setup arc only.
The whole check took 2 minutes 45 seconds on 4 threads::

   base_slow model:
   67 outputs compared, largest difference +0.3 ps at reg_rdata[11]
   192 inputs compared
   382 setup arcs, largest difference +0.1 ps at reg_wdata[13] fall
   380 hold arcs, largest difference +0.1 ps at reg_wdata[7] fall
   no arc on either side: clk_core (clock), clk_reg (clock), scan_en (constant), test_mode (constant)
   model check: pass

The check failed, with exit status 2 from make, when the slow model stood in for the fast one (a
scratch folder named by ``TIMING_VIEWS`` held it as ``dundee_pur_fast.lib``), as happens when a model
is written with several corners loaded. All 67 outputs, 381 of the 382 setup arcs
and all 380 hold arcs were off, by up to 1.9 ns, 845 ps and 437 ps::

   fail reg_req setup rise to clk_reg rise: flat slack 23.6888 ns, model 22.8436 ns
   fail reg_wdata[0] hold rise to clk_reg rise: flat slack 0.0547 ns, model 0.2132 ns
   fail scan_in[5] hold fall to clk_core rise: flat slack -0.4254 ns, model -0.8623 ns

The hold error of ``reg_wdata[0]`` is optimistic by 0.159 ns, more than the block's hold margin. The
setup arc that passed (``scan_in[7]`` falling, 2.7 ps) shows that a wrong corner can match single arcs.
The check also failed on a fast model with the hold arc of ``vtx_valid`` deleted (``fail vtx_valid hold
rise to clk_core rise: flat slack -0.3392 ns, no arc in the model``).

Not compared:

* The clock pins, ``scan_en`` and ``test_mode``, which have no arc in either view.
* The input arcs at a real input transition, since they are scalar. With 0.2 ns on every data input
  the flat block's setup slack fell by 88 to 111 ps and its hold slack rose by as much (baseline, slow).
* The outputs' earliest arrivals, on which the chip's hold at the neighbours depends. One run (baseline,
  slow) had them within 0.3 ps of the flat block.
* The shift mode's constraints.

Per-corner extraction
---------------------

With the models and the flat block both read with each corner's own extraction, ``make check-models``
passed again on the same layouts (baseline and ECO of ``04f66ab``), in 3 minutes on 4 threads. The
largest differences, model less flat, were:

.. list-table::
   :header-rows: 1

   * - Model
     - Outputs (67)
     - Setup arcs (382)
     - Hold arcs (380)
   * - baseline slow
     - -0.3 ps
     - -0.1 ps
     - -0.1 ps
   * - baseline typical
     - -0.2 ps
     - -0.1 ps
     - +0.1 ps
   * - baseline fast
     - -0.2 ps
     - -0.1 ps
     - -0.1 ps
   * - ECO slow
     - -0.2 ps
     - -0.1 ps
     - +0.1 ps
   * - ECO typical
     - -0.1 ps
     - +0.1 ps
     - +0.1 ps
   * - ECO fast
     - -0.1 ps
     - +0.1 ps
     - +0.1 ps

Constraints for the hand-off
----------------------------

The project's SDC files find the register with the mean clock arrival through a helper of the sign-off
command (``at_mean_arrival``), which a chip team need not have. ``flow/resolve_sdc.tcl`` reads each mode's
SDC on the routed block at the slow corner and writes it out with the reference pins named, every port
listed and the clocks propagated, and ``make views`` and ``make eco-views`` hand off those copies.
Timed in OpenSTA on the baseline's netlist with its slow SPEF, the written copies gave the same
figures as the project's files:

.. list-table::
   :header-rows: 1

   * - Mode
     - Project's SDC
     - Written SDC
   * - ``func``
     - setup +0.9793 ns, hold +0.1910 ns
     - setup +0.9793 ns, hold +0.1910 ns
   * - ``shift``
     - setup +18.7956 ns, hold +0.1910 ns
     - setup +18.7956 ns, hold +0.1910 ns
