# Dundee-PUR

Dundee-PUR is the pileup resolver of a forward-proton timing trigger ASIC. For each bunch crossing it
pairs the hits of the two detector arms, histograms the pairs in z and time in eight two-port SRAMs,
finds the 3x3 peaks of the histogram, keeps the highest `NPEAK` = 12 of them and matches them to the
central tracker's vertices by greedy exclusive matching. It is one flat IHP SG13G2 block on a
2,100 x 1,400 um outline that takes a new crossing every 256 cycles, clocked at 137.5 MHz, or at
150 MHz in speed grade 150 and the low-power part. The compact part is the low-power part in a smaller
1,962 x 1,308 um outline.

![Routed layout](doc/layout.png)

*The 137.5 MHz block routed at the final outline, from `make image` at `88e0faa`: the banks' SRAM
stacks in the corners with their logic in the channels, the matcher in the north arm and the peak units
at the centre.*

## Targets and results

| Target | Limit | Baseline | Kit-update ECO | Metal revision 1 | Speed grade 150 | 150 MHz low-power | Compact |
|---|---|---|---|---|---|---|---|
| `clk_core` | per part | 137.5 MHz | 137.5 MHz | 137.5 MHz | 150 MHz | 150 MHz | 150 MHz |
| Setup, slow corner, `func` | 0 ns | +0.817 ns | +0.908 ns | +0.915 ns | +0.735 ns | +0.434 ns | +0.708 ns |
| Hold, worst corner | 0 ns | +0.070 ns | +0.083 ns | +0.004 ns | +0.063 ns | +0.059 ns | +0.055 ns |
| Crossing interval, latency | 256, 640 cycles | 256, 560 | 256, 560 | 256, 560 | 256, 560 | 256, 560 | 256, 560 |
| Outline, pins, pin order | 2,940,000 um2 (compact 2,585,000), the baseline's pins | 2,100 x 1,400 um, release 1.5's pins | unchanged | unchanged | unchanged | unchanged | 1,962 x 1,308 um, release 1.5's pins |
| Static IR drop | 1% (of 3% per rail) | 0.150% | 0.145% | 0.145% | 0.176% | 0.169% | 0.158% |
| Grid current density | the kit's DC limits | 24.5% of the limit | 24.7% | 24.9% | 22.8% | 20.7% | 21.2% |
| Power at the sign-off workload | recorded (45.0 mW for the low-power and compact parts) | 49.97 mW | 50.39 mW | 50.00 mW | 54.63 mW | 34.48 mW | 34.77 mW |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |

The figures are from `make signoff` at commit `a0071ff`, which built the six layouts from an empty build
folder, signed each off and ran the project checks, the current density among them (run record Compact
part: bank regions past the channel mouths, [runs/bank_mouths.rst](runs/bank_mouths.rst)). The
baseline, the ECO, metal revision 1, speed grade 150 and the low-power part gave the figures of their
layouts of `88e0faa` unchanged; the compact part was laid out anew with a changed floorplan.

The low-power part (`dundee_pur_150lp`) has speed grade 150's function, clock, outline and pins, laid
out anew for at least 20% less power. Its targets are the grade's, with at most 45.0 mW at the sign-off
workload ([signoff/dundee_pur_150lp.limits.toml](signoff/dundee_pur_150lp.limits.toml)): 36.9% under
the grade by the power check at `88e0faa`. The run record Power recovery ([runs/power_recovery.rst](runs/power_recovery.rst)) gives
the breakdown, the attempts and the comparison with the grade.

The compact part (`dundee_pur_150c`) is the low-power part laid out anew in a 3:2 outline derived at
62% utilization from its own synthesized netlist with scan: 1,962 x 1,308 um, 12.7% under the block's
outline. Its netlist fills it to 62.12% at freeze (`make signoff` at `a0071ff`). The run record Compact outline ([runs/compact_outline.rst](runs/compact_outline.rst))
gives the derivation, the trial placement and global route, and the comparison with the low-power part.

## Status

Version 1.5, from commit `2a9e047`, is the latest release. Since then the register port has been
mended for core resets. A core reset clears the port's acknowledge synchronizer, so an access that the
reset cut is performed after it instead of being acknowledged and lost (run record Register port and
core reset), and the request to the core falls at the edge that raises `reg_ack`, so an acknowledged
write is not performed again after a short core reset (run record Acknowledged access and a short core
reset). The mends change every part, and the six parts were laid out anew with both (the ECO derived again
from the new baseline, metal revision 1 laid out anew on the updated kit with the kit-update part's
pins). The compact part's bank regions reach out of their channels' mouths into the arms, so that its
banks hold 55.9% to 56.8% of their regions before the clock tree, under the floorplan check's 60% rule
(run record Compact part: bank regions past the channel mouths). `make signoff` at `a0071ff` brought the
six layouts up to date on a build folder that held the compact part's layout and some of the
baseline's and the ECO's stages from the runs before it, signed them off two at a time and ran the
project checks, and ended with exit 0 after 1 h 58 min: every part gave `SIGNOFF PASS` with the held bench at its
tenth-edge bound (coverage and mutants included), and every project check passed. The baseline, the
ECO, metal revision 1, speed grade 150 and the low-power part wrote their rows of
[runs/signoff.csv](runs/signoff.csv) unchanged from `88e0faa`, and the compact part wrote new ones. The
block keeps release 1.5's pins ([flow/block_pins.def](flow/block_pins.def)), and so does the compact part
([flow/compact_pins.def](flow/compact_pins.def)); both pin tables equal the committed ones.
`make handoff` on these layouts wrote the six view sets (66 views), and the abstracts of
the five parts in the block's outline are one file. These layouts are not a release: no release run from
a fresh clone and no `signoff run --release` has been made of them. `runs/bank_mouths_signoff.txt` holds
their check lines, and `runs/signoff*_excerpt.txt` those of the 1.5 release sign-offs.

The held bench checks that no `reg_ack` rises before the tenth `clk_reg` edge after a register-clock
reset, the interface specification's bound (run record Held bench: first acknowledge after a
register-clock reset, [runs/held_wake_edge.rst](runs/held_wake_edge.rst)).

Nothing is open in sign-off. The metal fill and density rules are the chip's, and the integration
notes list what sign-off did not check. Known weaknesses, given in full in the run records and the
release history:

- One mutant in the peak list stays undecided, and no dynamic drop analysis was run.
- The mend leaves a survivor of the sign-off's mutant check in every part, `u_regs.core_ack` never
  reset, which can change no output by the argument in the run record; it was not proved.
- The acknowledge that a core reset clears is sampled for the request level, `reg_ack` and `reg_rdata`
  by one clock-gate latch. A reset that falls within that latch's setup and hold window at a `clk_reg`
  edge can leave it metastable; no analysis of its settling was made.
- The compact part's global route leaves 4 gcell edges over the flow's adjusted capacity, by one track
  each, at the south-west stack's halo corner and in the peak list; detailed routing and DRC are clean.
- Metal revision 1's hold margin is +0.004 ns at the fast corner, into a macro's data input, above the
  0 ns target but the smallest of the six parts.
- In the low-power and compact parts one mutant of the new logic survives the held bench as a listed miss (a stuck
  read-capture clock enable, which shows only in power; the project's occupancy check fails it), and
  the peak list and peak finder stay on ungated clocks.
- Speed grade 150's scan was simulated in shift only, not in capture at 150 MHz. Metal revision 1's
  flag flip-flops are now in the chains, so its test program differs from release 1.5's.
- The hand-off SDC of releases 1.0 to 1.2 moved up to 515 port paths by up to 58 ps, so a chip must
  take the present copy.
- The 1.1 to 1.3 and 1.5 release outputs were lost with the machines that made them; the records and
  excerpts hold their results.
- The hand-off SDC comparison allows 0.5 ps, since two timing runs of the same files differed by
  0.1 ps; the comparisons of the grade, the low-power part and the compact part at `a0071ff` found
  0.00 ps, and the grade's at `88e0faa` 0.10 ps, in `shift`.
- Metal revision 1's metal-only change of the 1.1 updated-kit layout (`flow/rev1.tcl`) and its checks
  are no longer built; they run at `2a9e047`.

## Build and test

The test command, which CI runs, is:

    bash .ci/run

It checks the generated functional constraints against their body, runs the sign-off command's source
checks of the block, metal revision 1, speed grade 150, the low-power part and the compact part, the
block's register-reset test and the low-power banks' occupancy check, then synthesis and the flow through placement, the floorplan and scan check, the early
sign-off in both modes and the equivalence of the placed netlist with the RTL (7 min 59 s on
a clean clone at `d226df3` with an empty HOME and no kit variables set, 15 cores, tools at 8 threads,
with nothing else running).

`make signoff` builds the five released parts and the compact part to GDS, signs each off under `build/signoff/` and runs
the project's own checks, `SIGNOFF_SIDE_BY_SIDE` sign-offs at a time, three unless set. With two at a
time it took 1 h 58 min at `a0071ff`, of which 8 min for the layouts that were not yet built, and at
most 29 GB of the machine's 47 GB (2 h 30 min in the 1.5 release run at `2a9e047`, three at a time). Three
sign-offs side by side take most of the memory, so nothing else heavy should run beside them. Single steps are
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
and the testbench in `tb/`. `tests/` holds the scan, four-state and register-reset benches, the
generated cases and the fault generators. `eco/` holds metal revision 1's patches, `constraints/` the
SDC of both modes and of speed grade 150, `flow/` the layout stages and the block's released pins,
`scripts/` the project's checks and `signoff/` the sign-off configurations, limits and supply feed
points. `flow/rev1.tcl`, metal revision 1's earlier metal-only change, stays in the tree outside the
build and CI and runs at `2a9e047`.
