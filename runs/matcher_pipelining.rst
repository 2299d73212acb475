Matcher pipelining
==================

The trial placement left all of the worst ``clk_core`` paths in the matcher, between +0.48 and +0.63 ns,
while the kit update needs 0.36 ns in hand on every group after routing. Each of the four paths did too
much in one cycle:

* The candidate merge sorted the four lanes of a beat, chose the best two and merged them with the kept
  pair, two compare and select levels in a row.
* The distance stage began at the state decode that chooses between the held and the edge beat, and that
  select fans out to all 48 distance units.
* The greedy step formed the record (the peak multiplexer behind the one-hot winner) in the same cycle as
  the step.
* The greedy loop found the winner's vertex through a multiplexer and compared it with every candidate
  before the exclusion update.

Change
------

We changed ``pur_matcher`` alone:

* The replay select is registered with the state, so the distance stage starts at a flip-flop.
* The best and next lane of each beat (distance and lane, and the shared valid bits) are registered per
  peak, and the merge runs a cycle later. The state machine drains through ``SORT`` and ``MERGE``.
* The winner's choice, vertex, matched flag and last flag are registered, and ``rec_data`` is formed
  from them in the next cycle.
* The greedy step compares the first vertices of all peaks with each other beside the distances, so the
  one-hot winner selects the peaks to advance directly. A second candidate on the taken vertex is
  dropped a cycle later from the record stage. This is in time because the two candidates of a peak
  never name the same vertex. The last-record flag comes from the pending peaks alone, which keeps the
  winner out of the state path.
* The candidate distances and vertices lost their redundant load branch, which also removed the two
  mutants that survived there.

The records are unchanged except that each leaves two cycles later. The workload run shows
``latency_cycles`` 560, against 558 before. The matcher grew from 15,402 to 16,392 cells (1,300 to
1,569 flip-flops).

Results
-------

Before is run ``matcher_base`` at ``764b84a``, after is run ``matcher_pipelined`` at ``a5a6b23``, both
through extraction with the flow of that tree. Placed slack is at the slow corner with ideal clocks, and
routed slack is the extracted ``func_slow`` scene. Where a path was split, both halves are given.

.. list-table::
   :header-rows: 1

   * - Path
     - Placed before
     - Placed after
     - Routed before
     - Routed after
   * - Candidate merge (lane sort / merge)
     - +0.25
     - +1.96 / +2.41
     - +0.79
     - +2.11 / +2.24
   * - Distance stage
     - +0.64
     - +1.15
     - +1.04
     - +1.46
   * - Greedy step into the record (step / record)
     - +0.42
     - +2.05 / +2.09
     - +1.06
     - +1.95 / +2.41
   * - Greedy loop
     - +0.80
     - +1.31
     - +0.97
     - +1.48
   * - ``clk_core`` WNS
     - +0.25
     - +1.13
     - +0.79
     - +1.14

After the change the worst placed ``clk_core`` path is the SRAM read into its capture flip-flops, and
the worst routed one is the vertex input registers, whose budget is set by the port. From the placed
endpoint reports before and after::

   u_matcher.second_distance[66]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    6.68    6.43    0.25 (MET)
   u_bank1.u_copy1.read_data[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.71    5.57    1.13 (MET)

and from the extracted slack reports before and after::

   func_slow  setup clk_core    0.786  u_matcher.second_vertex[14]$_DFFE_PN0P_/D
   func_slow  setup clk_core    1.136  u_matcher.edge_vtx_last$_DFF_PN0_/D

Global routing left one edge over the adjusted capacity in both runs, and detailed routing ended with 0
violations and 0 antennas.

Shortfalls and open points
--------------------------

The distance stage and the greedy loop gained about 0.5 ns, not the 1 ns that we aimed at. Synthesis
spends freed time on area, and the distance stage stays its latest path. Registering the select alone
(run ``matcher_v1``) left the distance stage at +0.62 ns, because the adders behind it were then built
slower. A beat register ahead of the distance units did better, but it cost the cycle that the record
stage needs. Across netlists of the same structure the placed slack of these paths moved by up to 0.5
ns, so a single run does not rank two variants closer than that.

The matcher grew by 6.4% at ``a5a6b23`` (5.7% at ``226d825``), above the 5% that we aimed at. The vertex
compares in the greedy step take about 500 cells of that.

At ``2957f0c``, where global routing stopped on any overflow, each enlarged matcher that we placed
stopped it on 1 to 12 gcell edges. The later flow accepts these edges, and one run (``matcher_b1_final``) left 10.

The plan's pipeline table and matcher section were brought up to date in the next commit. Gate-level
simulation, equivalence and the timing with 10% more wire capacitance were not run on these trial
netlists. The sign-off and the ECO's sign-off run them on the later layouts.
