# Dundee-PUR

Dundee-PUR is the pileup resolver of a forward-proton timing trigger ASIC. For each bunch crossing it
pairs the hits of the two detector arms, histograms the pairs in z and time in eight two-port SRAMs,
finds the 3x3 peaks of the histogram, keeps the highest `NPEAK` = 12 of them and matches them to the
central tracker's vertices by greedy exclusive matching. It is one flat IHP SG13G2 block, clocked at
137.5 MHz, that takes a new crossing every 256 cycles.

![Placed layout](doc/layout.png)

*Placed design at commit `edfc053` (`make image`): the four banks' SRAM stacks in the corners with
their logic in the channels, the matcher in the north arm, the peak units at the centre.*

## Status

The RTL, testbench, reference model, constraints and the flow through detailed placement are complete
at full size. Clock tree, routing, GDS and the whole sign-off are not done yet, so the design is
**not signed off**. The RTL is not frozen, and the outline of 2,070 x 1,380 um is a trial one.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | one crossing per 256 cycles | 256 cycles | bench `test=workload`, `2b47216` |
| Latency, first hit to last record | 640 cycles | 558 cycles | bench `test=workload`, `2b47216` |
| Cell count | about 32,000 | 34,165 (`NPEAK` = 12) | `runs/first_synthesis.rst`, `edfc053` |
| Setup at slow corner, `func`, OCV, 220 ps uncertainty | 0 ns (0.36 ns margin for the kit update) | +0.48 ns after placement, ideal clocks | `runs/trial_placement.rst`, `edfc053` |
| Hold at slow and fast corners | 0 ns | -0.28 ns before hold repair | `runs/trial_placement.rst`, `edfc053` |
| Register-clock uncertainty 0.75 ns, hold 50 ps | in the constraints | early sign-off passes | `make early`, `edfc053` |
| Port budgets (hits 3.3 ns, vertices 4.7 ns, results 2.9 ns, register port 12.5 ns) | met | vertex inputs +1.93 ns, `vtx_ready` +1.83 ns after placement | `runs/trial_placement.rst`, `edfc053` |
| Region utilization before the tree | 60% | 57.5% at most (centre) | `runs/trial_placement.rst`, `edfc053` |
| Static IR drop | 3% per rail | not run | open |
| DRC and LVS | clean | not run | open |
| Outline 3:2 from 52% utilization | at RTL freeze | trial outline | open |
| After the kit update: banned cells, placement kept | 0, 90% | not run | open |

Closed: specification, RTL at full size with `NPEAK` set from the first synthesis, self-checking bench
(12 runs, every review finding), coverage and mutants, placement with scan chains, early sign-off in
both modes, equivalence of the placed netlist with the RTL.

Open: clock tree, routing, GDS, whole sign-off, IR drop, RTL freeze and final outline, and the kit
update's ECO.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification and floorplan), `interface.rst` (ports, registers, rules), `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `dundee_pur` |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout stages (floorplan, scan, grid, placement) |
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

Single steps: `make synth`, `make floorplan`, `make place`, `make early`, `make eqcheck`,
`make check-floorplan`, `make image`. A stage reruns when the content of its inputs changes. The test
cases are regenerated with `python3 -m model.gen_cases`.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit, the
open tools OpenROAD, Yosys, Verilator and KLayout, and the tools listed in `tools/README.rst`. Only a
`SIGNOFF PASS` of `signoff run signoff/dundee_pur.toml` counts as signed off.
