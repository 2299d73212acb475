# Dundee-PUR

Dundee-PUR is the pileup resolver of a forward-proton timing trigger ASIC. For each bunch crossing it
pairs the hits of the two detector arms, histograms the pairs in z and time in eight two-port SRAMs,
finds the 3x3 peaks of the histogram, keeps the highest `NPEAK` = 12 of them and matches them to the
central tracker's vertices by greedy exclusive matching. It is one flat IHP SG13G2 block on a
2,100 x 1,400 um outline that takes a new crossing every 256 cycles, clocked at 137.5 MHz, or at
150 MHz in speed grade 150 and the low-power part. The compact part is the low-power part in a smaller
1,962 x 1,308 um outline.

![Routed layout](doc/layout.png)

*The 137.5 MHz block routed at the final outline, from `make image` at `da01a2d`: the banks' SRAM
stacks in the corners with their logic in the channels, the matcher in the north arm and the peak units
at the centre.*

## Targets and results

| Target | Limit | Baseline | Kit-update ECO | Metal revision 1 | Speed grade 150 | 150 MHz low-power | Compact |
|---|---|---|---|---|---|---|---|
| `clk_core` | per part | 137.5 MHz | 137.5 MHz | 137.5 MHz | 150 MHz | 150 MHz | 150 MHz |
| Setup, slow corner, `func` | 0 ns | +0.860 ns | +0.770 ns | +0.769 ns | +0.430 ns | +0.556 ns | +0.446 ns |
| Hold, worst corner | 0 ns | +0.074 ns | +0.069 ns | +0.069 ns | +0.072 ns | +0.076 ns | +0.078 ns |
| Crossing interval, latency | 256, 640 cycles | 256, 560 | 256, 560 | 256, 560 | 256, 560 | 256, 560 | 256, 560 |
| Outline, pins, pin order | 2,940,000 um2 (compact 2,585,000), the baseline's pins | 2,100 x 1,400 um | unchanged | unchanged | unchanged | unchanged | 1,962 x 1,308 um, same edges and order |
| Static IR drop | 1% (of 3% per rail) | 0.163% | 0.174% | 0.174% | 0.177% | 0.144% | 0.160% |
| Grid current density | the kit's DC limits | 21.8% of the limit | 22.5% | 22.5% | 22.7% | 22.7% | 22.4% |
| Power at the sign-off workload | recorded (45.0 mW for the low-power and compact parts) | 50.02 mW | 50.43 mW | 50.44 mW | 56.55 mW | 35.93 mW | 34.68 mW |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |

The figures are from each part's release sign-off in the 1.5 release run at commit `2a9e047`
(run record Release 1.5, [runs/release_1_5.rst](runs/release_1_5.rst)), with the drop from the same
runs and the current density from that run's `make signoff`. The five parts of release 1.4 gave the
same figures as in 1.4, from layouts byte-equal to release 1.4's, and the compact part the same as in
its development sign-off.

The low-power part (`dundee_pur_150lp`) has speed grade 150's function, clock, outline and pins, laid
out anew for at least 20% less power. Its targets are the grade's, with at most 45.0 mW at the sign-off
workload ([signoff/dundee_pur_150lp.limits.toml](signoff/dundee_pur_150lp.limits.toml)): 36.5% under
the grade by the power check, and its macros 71% under the grade's by access count (10.11 against
35.26 mW). The run record Power recovery ([runs/power_recovery.rst](runs/power_recovery.rst)) gives
the breakdown, the attempts and the comparison with the grade.

The compact part (`dundee_pur_150c`) is the low-power part laid out anew in a 3:2 outline derived at
62% utilization from its own synthesized netlist with scan: 1,962 x 1,308 um, 12.7% under the block's
outline, at 62.08%. The run record Compact outline ([runs/compact_outline.rst](runs/compact_outline.rst))
gives the derivation, the trial placement and global route, and the comparison with the low-power part.

## Status

Version 1.5, from commit `2a9e047`, is the latest release and adds the compact part to the five parts
of release 1.4. In its release run from a fresh clone, `make signoff` gave `SIGNOFF PASS` for all six
parts and passed every project check, the compact part's utilization check at 62% of its own floorplan
and its own grid figures included; `signoff run --release` gave `SIGNOFF PASS` for each with nothing
pending; and `make handoff` wrote the six view sets (66 views). The five layouts of release 1.4 rebuilt
byte-equal. [runs/releases.rst](runs/releases.rst) lists every release with its commit, verdicts and
figures, and `runs/signoff*_excerpt.txt` hold the 1.5 release sign-offs' check lines.

Nothing is open in sign-off. The metal fill and density rules are the chip's, and the integration
notes list what sign-off did not check. Known weaknesses, given in full in the release history:

- One mutant in the peak list stays undecided, and no dynamic drop analysis was run.
- In the low-power and compact parts one mutant of the new logic survives the held bench as a listed miss (a stuck
  read-capture clock enable, which shows only in power; the project's occupancy check fails it), and
  the peak list and peak finder stay on ungated clocks.
- Metal revision 1's two new flip-flops are outside the scan chains, and speed grade 150's scan was
  simulated in shift only, not in capture at 150 MHz.
- The hand-off SDC of releases 1.0 to 1.2 moved up to 515 port paths by up to 58 ps, so a chip must
  take the present copy.
- The 1.1 to 1.3 and 1.5 release outputs were lost with the machines that made them; the records and
  excerpts hold their results.
- The compact part's global route left 9 gcell edges over the flow's adjusted capacity at two spots
  (with tracks free; detailed routing clean), and its bank 1 channel holds 59.98% before the tree
  against a 60% rule; no second layout was made there.
- The hand-off SDC comparison allows 0.5 ps, since two timing runs of the same files differed by
  0.1 ps; that rests on the release runs, the 1.5 run finding no difference above 0.00 ps.

## Build and test

The test command, which CI runs, is:

    bash .ci/run

It checks the generated functional constraints against their body, runs the sign-off command's source
checks of the block, metal revision 1, speed grade 150, the low-power part and the compact part and the
low-power banks' occupancy check, then synthesis and the flow through placement, the floorplan and scan check, the early
sign-off in both modes and the equivalence of the placed netlist with the RTL (9 min 18 s on
a clean clone at `4db8b2d` with an empty HOME and no kit variables set, 15 cores, tools at 8 threads).

`make signoff` builds the five released parts and the compact part to GDS, signs each off under `build/signoff/` and runs
the project's own checks (2 h 30 min for six parts, sign-offs three at a time, in the 1.5 release run at
`2a9e047`; 1 h 48 min for five in the 1.4 run). Single steps are
`make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `early`, `equivalence`,
`check-floorplan` and `image`, and a stage reruns when the content of its inputs changes.
`make handoff` collects the views of the six parts in `build/handoff`. Every `grade150-` target has a
`grade150lp-` twin for the low-power part and a `grade150c-` twin for the compact part, which `make power-breakdown` compares with the grade. The functional constraints of both clocks are written from one body,
`constraints/func.sdc.in`, whose core period is its only setting: edit the body and run `make func-sdc`. The test cases are
regenerated with `python3 -m model.gen_cases`.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit, the open
tools OpenROAD, OpenSTA, Yosys, Verilator and KLayout, and the tools in
[tools/README.rst](tools/README.rst). Only a `SIGNOFF PASS` of `signoff run` with
`signoff/dundee_pur.toml`, `dundee_pur_eco.toml`, `dundee_pur_rev1.toml`, `dundee_pur_150.toml`,
`dundee_pur_150lp.toml` or `dundee_pur_150c.toml` counts as signed off.

## Repository

The design plan ([doc/plan.rst](doc/plan.rst)), the interface specification with the ports, registers
and rules ([doc/interface.rst](doc/interface.rst)) and the design review
([doc/design_review.rst](doc/design_review.rst)) describe the design. The integration notes
([doc/integration.rst](doc/integration.rst)) tell the chip team how to place, power, time and test each
part, and give each part's make targets. [tools/README.rst](tools/README.rst) gives the tools'
versions and the step that each runs, and [runs/](runs/) holds the run table and the run records.

The RTL is in `rtl/`, one module per file under the top `dundee_pur`, the reference model in `model/`
and the testbench in `tb/`. `tests/` holds the scan and four-state benches, the generated cases and the
fault generators. `eco/` holds metal revision 1's patches, `constraints/` the SDC of both modes and of
speed grade 150, `flow/` the layout stages, `scripts/` the project's checks and `signoff/` the sign-off
configurations, limits and supply feed points.
