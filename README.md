# Dundee-PUR

Dundee-PUR is the pileup resolver of a forward-proton timing trigger ASIC. For each bunch crossing it
pairs the hits of the two detector arms, histograms the pairs in z and time in eight two-port SRAMs,
finds the 3x3 peaks of the histogram, keeps the highest `NPEAK` = 12 of them and matches them to the
central tracker's vertices by greedy exclusive matching. It is one flat IHP SG13G2 block, clocked at
137.5 MHz, that takes a new crossing every 256 cycles.

![Routed layout](doc/layout.png)

*Routed design at the final outline, from `make image` at commit `da01a2d`: the four banks' SRAM stacks
in the corners with their logic in the channels, the matcher in the north arm, the peak units at the
centre.*

![Spare groups and decap](doc/spares_decap.png)

*Spare gate groups (red, with their 100 um reach) and decap (green) over the logic (grey) and the
macros (dark), from `make spare-decap-map` at `da01a2d`.*

## Status

**Version 1.1 is released from commit `da01a2d`.** It adds 83 groups of spare gates, placed after
global placement so that every register lies within about 100 um of one, and 1,542 pF of decap cells
inserted before detailed routing, and carries both through the kit-update ECO. It also adds two
project checks: the current density of every grid segment and via against the kit's limits, and the
timing of `scan_en` switching into every scan-enable pin. The release run built `da01a2d` from a fresh
clone with an empty build folder: `make signoff` rebuilt the baseline and the ECO from the RTL to GDS,
gave `SIGNOFF PASS` for both and passed every project check, then `signoff run --release` gave
`SIGNOFF PASS` for `signoff/dundee_pur.toml` and `signoff/dundee_pur_eco.toml` with nothing open, and
`make handoff` wrote both view sets (run record Release 1.1). The RTL stays frozen at `569e2d3`.

Version 1.0 is rebuilt from commit `3c98b3d` (run record Release 1.0). The run record Release 1.1 gives
the figures of both releases side by side.

The outline is 2,100 x 1,400 um (2,940,000 um2), with a core of 2,059.68 x 1,357.02 um
(2,795,027 um2), fixed from 52% utilization as the design plan derives in section Floorplan.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | one crossing per 256 cycles | 256 cycles | release sign-off bench, `da01a2d` |
| Latency, first hit to last record | 640 cycles | 560 cycles | release sign-off bench, `da01a2d` |
| Outline, fixed at RTL freeze | 2,940,000 um2 | 2,940,000 um2 (2,100 x 1,400 um) | sign-off goals, `da01a2d` |
| Size | about 32,000 cells, at most 48,000 | 34,466 (`NPEAK` = 12); ECO 35,535 | sign-off size, `da01a2d`; design plan, section Size |
| Setup at slow corner, `func`, 5% OCV, 220 ps uncertainty | 0 ns, 0.36 ns margin for the kit update | +0.860 ns | sign-off slack, `da01a2d` |
| Setup in `shift` | 0 ns | +18.79 ns | sign-off slack, `da01a2d` |
| Hold at slow and fast corners, 50 ps uncertainty | 0 ns | +0.250 ns slow, +0.074 ns fast | sign-off slack, `da01a2d` |
| Register clock: 0.75 ns uncertainty | in the constraints | sign-off sdc passes | `da01a2d` |
| Port budgets (hits 3.3 ns, vertices 4.7 ns, `vtx_ready` 4.7 ns, results 2.9 ns, register port 12.5 ns) | met | all port paths met, port registers within 0.07 ns of the mean clock | sign-off slack and clocks, `da01a2d` |
| Static IR drop | 3% per rail (1% for the block) | 0.163%; ECO 0.174% | sign-off ir, `da01a2d` |
| Grid current density | the kit's DC limits | worst 21.8% of the limit (Metal1); ECO 22.5% | `make current-density`, `da01a2d` |
| Utilization at freeze | 52% | 51.96% | `make check-targets`, `da01a2d` |
| Region utilization before the tree | 60% | 57.9% at most (centre) | `make check-floorplan`, `da01a2d` |
| DRC, LVS, antennas | clean | 0, clean, 0; 0 markers with the stricter antenna deck (baseline and ECO) | sign-off drc, lvs, antenna; `make antenna-strict`, `da01a2d` |
| Kit's extra DRC rules | clean | 0 markers (baseline and ECO) | extra-rules runs on the 1.1 layouts |
| Density | chip's fill | minimum density left to the chip's fill, no maximum broken; Activ now above its minimum | density runs on the 1.1 layouts; integration notes |
| Spare cells | 1% to 2% of the logic cells, every register within about 100 um | 664 gates (1.9%) in 83 groups, every register within 101.2 um | spare cell table, `da01a2d` |
| Decap | the design plan's 1,570 pF | 1,541.9 pF in 49,279 cells; 307,946 free sites left | route stage's decap report, `da01a2d` |
| Scan: eight chains, shift through every chain | pass | 8 chains of 767 or 768, 13,336 bits shifted intact (baseline and ECO); 166 spare flip-flops off the chains | `make scan-sim eco-scan-sim`, `da01a2d` |
| `scan_en` switching, 25 MHz shift period | 0 ns | setup +23.15 ns, hold +0.282 ns fast; ECO +25.15 ns, +0.196 ns | `make scan-enable-timing`, `da01a2d` |
| No control output unknown after reset | pass | pass | `make xprop-sim`, `da01a2d` |
| Counter read, increment and clear in one cycle | as specified | every counter meets its increments in 3 to 9 reads and writes, no error | `make counter-sim`, `da01a2d` |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.7% branches, 28 of 30 and 19 of 20 mutants | sign-off, `da01a2d`; mutant run record |
| Setup and hold after the kit update, same limits | 0 ns | setup +0.770 ns, hold +0.069 ns (max and min RC) | ECO sign-off slack, `da01a2d` |
| Hold-buffer area before and after the update | recorded | 8,446.0 um2 before, 11,300.1 um2 after | update record, release run, `da01a2d` |
| After the kit update: banned cells, placement kept | 0, 90% | 0 banned; 99.94% of standard cells kept (36 moved); every spare and decap cell kept | `make eco-check`, `da01a2d` |
| Timing models against flat timing | within 10 ps (outputs), 5 ps (input arcs) | 0.3 ps and 0.1 ps at most, six models | `make check-models`, `da01a2d` |

Closed: specification and review table, RTL at full size with `NPEAK` set from the first synthesis,
self-checking bench with every review finding, constraints for both modes, synthesis, scan, floorplan,
power grid, spare cells, placement, clock trees, decap, routing, GDS and the whole sign-off of the
baseline; the derived kit, the ECO and its sign-off; the hand-off views of both with their manifest
and update record (`make handoff`).

Open: nothing of the requirements' targets. The metal fill, and so the density rules, are the chip's
obligation (integration notes, section Metal fill and density). What the sign-off did not check is
listed in the integration notes, section Not checked.

Known weaknesses: three mutants of the default draw survive. Two of them are proved equal to the RTL
from reset at their units, and the third, in the peak list, stays undecided, since its argument rests
on a bound on the histogram counts that only the memories hold (mutant run record). The four
survivors of a second draw are proved equal to the RTL at their units. `make mutant-proofs` runs all
of these proofs, by the equivalence check and, where it gave no answer, by k-induction. The counter
check stands outside the sign-off's bench, which may not reach inside the design, and runs as a
project check on the RTL only. The decap is sized from one cycle's charge with estimated macro and
N-well capacitance, and no dynamic drop analysis was run. The Metal1 spacing marker held against decap
placed after routing could not be shown on this block (run record Decap placed after detailed
routing), so inserting the decap before routing avoids no marker that was seen here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification and floorplan), `interface.rst` (ports, registers, rules), `integration.rst`, `design_review.rst`, `spares.rst` (generated spare cell table), `pins.rst` (generated pin table) |
| `rtl/` | SystemVerilog, one module per file, top `dundee_pur` |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages (floorplan, scan, grid, placement, clock tree, routing, fill, GDS), the kit update, the ECO, the hand-off views |
| `scripts/` | project checks beside sign-off |
| `signoff/` | sign-off configurations of the baseline and the ECO and of their extra DRC runs, shared settings, limits and supply feed points |
| `tools/` | tool commands, synthesis script, versions ([tools/README.rst](tools/README.rst)) |
| `tests/` | scan-shift and four-state testbenches, the generated cases, fault generators |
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
scan-sim xprop-sim counter-sim antenna-strict eco-check eco-scan-sim check-models scan-enable-timing
current-density`). From an empty build folder it took 57 minutes on 8 threads in the 1.1 release run, which
shared the machine with two extra-rule DRC runs for most of that time (36 minutes alone in release 1.0).
Single steps: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds`, `make early`, `make equivalence`, `make check-floorplan`, `make image`. A stage reruns when
the content of its inputs changes. The test cases are regenerated with `python3 -m model.gen_cases`.
`make spare-table` and `make spare-decap-map` write the spare cell table (`doc/spares.rst`) and the map
above from the routed layout, and `make decap-capacitance` simulates the decap and logic cells'
capacitance between the rails, from which the design plan sizes the decap.

`make eco-gds` derives the updated kit (`make kit`), runs the ECO on the routed baseline and writes
its GDS under `build/dundee_pur_eco`; `make eco-check` holds it to its targets, and `make signoff`
signs off both the baseline and the ECO. `make eco-views` writes the ECO's views.

`make views` writes the hand-off views of the routed block into `build/dundee_pur/views` (GDS,
netlist, both SDC files, LEF, and a Liberty model and SPEF for each of the slow, typical and fast
corners) and checks that every model holds every pin of the LEF; `make check-models` compares each
model's output arrivals and input setup and hold arcs with the flat routed block. `make handoff`
collects the baseline's and the ECO's views in `build/handoff` with a manifest and the update record.
The integration notes tell the chip team how to place, power, time and test the block.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit, the
open tools OpenROAD, OpenSTA, Yosys, Verilator and KLayout, and the tools listed in `tools/README.rst`. Only a
`SIGNOFF PASS` of `signoff run signoff/dundee_pur.toml` (baseline) and of
`signoff run signoff/dundee_pur_eco.toml` (ECO) counts as signed off.
