# Dundee-PUR

Dundee-PUR is the pileup resolver of a forward-proton timing trigger ASIC. For each bunch crossing it
pairs the hits of the two detector arms, histograms the pairs in z and time in eight two-port SRAMs,
finds the 3x3 peaks of the histogram, keeps the highest `NPEAK` = 12 of them and matches them to the
central tracker's vertices by greedy exclusive matching. It is one flat IHP SG13G2 block, clocked at
137.5 MHz, that takes a new crossing every 256 cycles.

![Routed layout](doc/layout.png)

*Routed design at the final outline, from `make image` at commit `04f66ab`: the four banks' SRAM stacks
in the corners with their logic in the channels, the matcher in the north arm, the peak units at the
centre.*

## Status

The baseline is **signed off**: `make signoff` at commit `04f66ab` rebuilt it to GDS, and
`signoff run signoff/dundee_pur.toml` gave `SIGNOFF PASS` (30 checks, both modes, slow, typical and
fast corners); the project's own checks passed in the same run (`runs/freeze_signoff.rst`, excerpt in
`runs/signoff_excerpt.txt`). Its placement leaves a free site east of every drive-1 buffer and
inverter for the kit update. The kit's extra DRC rules and density were not run, and the SRAM macros
are black boxes in DRC and LVS.

The ECO for the kit update is **signed off** as well: in the same `make signoff`,
`signoff run signoff/dundee_pur_eco.toml` gave `SIGNOFF PASS` (31 checks) on the updated kit that
`make kit` derives (`runs/eco.rst`, excerpt in `runs/signoff_eco_excerpt.txt`). The ECO replaced all
11,222 banned cells of the routed baseline in place, repaired setup and hold on the updated kit and
rerouted only the nets of changed cells. It moved 23 of the baseline's 44,596 standard cells.

The RTL is frozen at commit `569e2d3`. The outline is 2,100 x 1,400 um (2,940,000 um2), with a core of
2,059.68 x 1,357.02 um (2,795,028 um2), fixed from 52% utilization as `doc/plan.rst` derives.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | one crossing per 256 cycles | 256 cycles | sign-off bench, `04f66ab` |
| Latency, first hit to last record | 640 cycles | 560 cycles | sign-off bench, `04f66ab` |
| Cell count | about 32,000 | 34,466 (`NPEAK` = 12) | sign-off size, `04f66ab`; `runs/first_synthesis.rst` |
| Setup at slow corner, `func`, 5% OCV, 220 ps uncertainty | 0 ns, 0.36 ns margin for the kit update | +0.979 ns | sign-off slack, `04f66ab` |
| Setup in `shift` | 0 ns | +18.80 ns | sign-off slack, `04f66ab` |
| Hold at slow and fast corners, 50 ps uncertainty | 0 ns | +0.191 ns slow, +0.092 ns fast | sign-off slack, `04f66ab` |
| Register clock: 0.75 ns uncertainty | in the constraints | sign-off sdc passes | `04f66ab` |
| Port budgets (hits 3.3 ns, vertices 4.7 ns, `vtx_ready` 4.7 ns, results 2.9 ns, register port 12.5 ns) | met | all port paths met, port registers within 0.09 ns of the mean clock | sign-off slack and clocks, `04f66ab` |
| Static IR drop | 3% per rail (1% for the block) | 0.133% | sign-off ir, `04f66ab` |
| Utilization at freeze | 52% | 51.96% | `make check-targets`, `04f66ab` |
| Region utilization before the tree | 60% | 56.6% at most (centre) | `make check-floorplan`, `04f66ab`; `runs/trial_placement.rst` |
| DRC, LVS, antennas | clean | 0, clean, 0; 0 markers with the stricter antenna deck | sign-off drc, lvs, antenna; `make antenna-strict`, `04f66ab` |
| Scan: eight chains, shift through every chain | pass | 8 chains of 767 or 768, 13,336 bits shifted intact (baseline and ECO) | `make scan-sim eco-scan-sim`, `04f66ab` |
| No control output unknown after reset | pass | pass | `make xprop-sim`, `04f66ab` |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.7% branches, 28 of 30 and 19 of 20 mutants (second draw 28 of 30 and 18 of 20) | sign-off, `04f66ab`; `runs/mutants.rst` |
| Setup and hold after the kit update, same limits | 0 ns | setup +1.220 ns, hold +0.088 ns | ECO sign-off slack, `04f66ab` |
| Hold-buffer area before and after the update | recorded | 6,265.1 um2 before, 10,104.4 um2 after | `runs/eco.rst`, `04f66ab` |
| After the kit update: banned cells, placement kept | 0, 90% | 0 banned; 99.95% of standard cells at their old origin (23 moved) | `make eco-check`, ECO sign-off frozen, `04f66ab` |

Closed: specification and review table, RTL at full size with `NPEAK` set from the first synthesis,
self-checking bench with every review finding, constraints for both modes, synthesis, scan, floorplan,
power grid, placement, clock trees, routing, GDS and the whole sign-off of the baseline; the derived
kit, the ECO and its sign-off; the hand-off views of both (`make views`, `make eco-views`).

Open: nothing of the requirements' targets. The timing models are compared with flat timing only at
their outputs (`make check-models`), not at their input setup and hold arcs. What the sign-off did not
check is listed in `runs/freeze_signoff.rst` and `runs/eco.rst`.

Known weaknesses of the bench: the rule for a counter read, increment and clear in one cycle cannot be
seen at the pins and is not checked; a few mutants survive that were shown not to change any output
(`runs/mutants.rst`); and the RTL bench run from an all-ones start state (not one of
sign-off's starts) trips the bank's assertions before reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification and floorplan), `interface.rst` (ports, registers, rules), `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `dundee_pur` |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages (floorplan, scan, grid, placement, clock tree, routing, fill, GDS) |
| `scripts/` | project checks beside sign-off |
| `signoff/` | sign-off configuration and limits |
| `tools/` | tool commands, synthesis script, versions ([tools/README.rst](tools/README.rst)) |
| `runs/` | run table and run records |

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), then
synthesis and the flow through placement, the floorplan and scan check, the early sign-off of the placed
design in both modes, and the equivalence of the placed netlist with the RTL. It takes about 4 minutes
on 8 threads.

`make signoff` rebuilds the baseline and the ECO to GDS, runs the whole sign-off of each into
`build/signoff/full` and `build/signoff/eco`, and then the project's own checks (`make check-targets
scan-sim xprop-sim antenna-strict eco-check eco-scan-sim check-models`); it takes about 35 minutes on 8
threads.
Single steps: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds`, `make early`, `make equivalence`, `make check-floorplan`, `make image`. A stage reruns when
the content of its inputs changes. The test cases are regenerated with `python3 -m model.gen_cases`.

`make eco-gds` derives the updated kit (`make kit`), runs the ECO on the routed baseline and writes
its GDS under `build/dundee_pur_eco`; `make eco-check` holds it to its targets, and `make signoff`
signs off both the baseline and the ECO. `make eco-views` writes the ECO's views.

`make views` writes the hand-off views of the routed block into `build/dundee_pur/views` (GDS, LEF,
a Liberty model for each of the slow, typical and fast corners, netlist, SPEF and both SDC files) and
checks that every model holds every pin of the LEF (`doc/integration.rst`, `runs/views.rst`);
`make check-models` compares each model's output arrivals with the flat routed block.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit, the
open tools OpenROAD, Yosys, Verilator and KLayout, and the tools listed in `tools/README.rst`. Only a
`SIGNOFF PASS` of `signoff run signoff/dundee_pur.toml` (baseline) and of
`signoff run signoff/dundee_pur_eco.toml` (ECO) counts as signed off.
