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

![Metal revision 1](doc/rev1_change.png)

*Metal revision 1: the 63 nets that it routes, coloured by layer, over the 8 spare groups that it
uses (used cells red), from `make rev1-change-map` at `5b5d92d`.*

![Speed grade 150](doc/grade150_layout.png)

*Speed grade 150, laid out anew at 150 MHz on the updated kit with the 137.5 MHz part's outline and
pins, from `make grade150-image` at `eaf7468`.*

## Status

**Version 1.3 is the latest release, from commit `fc1f91a`.** It adds speed grade 150, a second part
of the block with `clk_core` at 150 MHz (6.6667 ns), one crossing every 256 cycles, the function of
metal revision 1 (`REVISION` reads 1) and the 137.5 MHz part's outline, pins and grid, laid out anew on
all layers on the updated kit. `make grade150-gds` runs the block's own stages in
`build/dundee_pur_150` on the revision's RTL copy, a max-RC kit folder and `constraints/func_150_flow.sdc`,
which keeps 0.60 ns in hand on the peak list's registers for the repairs. No RTL change was
needed. The release run built `fc1f91a` from a fresh clone with an empty build folder: `make signoff`
rebuilt all four configurations, gave `SIGNOFF PASS` for each and passed every project check, the
grade's included; `signoff run --release` gave `SIGNOFF PASS` for `signoff/dundee_pur.toml`,
`signoff/dundee_pur_eco.toml`, `signoff/dundee_pur_rev1.toml` and `signoff/dundee_pur_150.toml` with
nothing open; and `make handoff` wrote the four view sets (run record Release 1.3). The 1.1 layouts and
the revision's, rebuilt in that run, are byte-equal to a rebuild of release 1.2's commit `5b5d92d` on the
same machine. The grade's figures below are those of the release run, equal to the development run's
at `eaf7468` (run record Speed grade 150).

| Speed grade 150 target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at slow corner, `func`, 5% OCV, 220 ps uncertainty | 0 ns | +0.430 ns (vertex input `vtx_t0[7]`) | grade release sign-off slack, `fc1f91a` |
| Setup in `shift` | 0 ns | +18.61 ns | grade release sign-off slack, `fc1f91a` |
| Hold at slow and fast corners | 0 ns | +0.173 ns slow, +0.072 ns fast | grade release sign-off slack, `fc1f91a` |
| Peak-list merge, macro read (review S1, S3) | 0 ns | +1.186 ns, +0.824 ns (0.539 to 0.565 ns for wire and skew) | `scripts/grade_budget.tcl` on the grade, `eaf7468` |
| Throughput, latency | 256 cycles, 640 cycles | 256, 560 | grade release sign-off bench, `fc1f91a` |
| Outline, pins, pin order | the 137.5 MHz part's | unchanged | grade release sign-off frozen, `fc1f91a` |
| Banned cells | 0 | 0 in synthesis, placement and the final layout | `make grade150-banned-cells`, release run, `fc1f91a` |
| Region utilization before the tree | 60% | 59.4% at most (centre) | `make grade150-check-targets`, release run, `fc1f91a` |
| Spare cells | 1% to 2%, every register within about 100 um | 712 gates (1.95%) in 89 groups, every register within 101.6 um | `make grade150-check-targets`, release run, `fc1f91a` |
| Static IR drop, current density | 3% (1% for the block), the kit's limits | 0.177%, 22.7% of the limit | grade release sign-off ir, `make current-density`, `fc1f91a` |
| Power at the workload | recorded | 56.55 mW | grade release sign-off power, `fc1f91a` |
| DRC, LVS, antennas | clean | 0, clean, 0; 0 markers with the stricter antenna deck | grade release sign-off; `make grade150-antenna-strict`, `fc1f91a` |
| Scan through eight chains, revision's flip-flops in them | pass | 13,332 bits intact | `make grade150-scan-sim`, release run, `fc1f91a` |
| Timing models against flat timing | within 10 ps and 5 ps | 0.2 ps at most | `make check-models`, release run, `fc1f91a` |
| Hand-off SDC against the project's constraints | equal | every endpoint's slack equal, both modes | `make grade150-handoff-sdc`, release run, `fc1f91a` |

Version 1.2 was released from commit `5b5d92d`. It adds metal revision 1, a metal-only change on
the spare cells of the 1.1 updated-kit layout: the list-full flag `STATUS[3]` and the read-only
`REVISION` register at 0x03, which reads 1 (0 in release 1.1). The revision's RTL, bench and model
changes are patches in `eco/rev1` that make applies to a copy, `flow/rev1.tcl` rewires 25 spare cells
of the routed 1.1 database and routes only the 63 nets that change, and `signoff/dundee_pur_rev1.toml`
signs it off on the patched copy with the same limits. No cell is added, removed, moved or resized,
and no layer below Metal1 differs. The frozen 1.1 sources are unchanged, and make rebuilds both 1.1
layouts byte for byte. The release run built `5b5d92d` from a fresh clone with an empty build folder:
`make signoff` rebuilt all three configurations, gave `SIGNOFF PASS` for each and passed every project
check, then `signoff run --release` gave `SIGNOFF PASS` for `signoff/dundee_pur.toml`,
`signoff/dundee_pur_eco.toml` and `signoff/dundee_pur_rev1.toml` with nothing open, and `make handoff`
wrote the three view sets (run record Release 1.2).

Version 1.1 was released from commit `da01a2d`. It adds 83 groups of spare gates, placed after
global placement so that every register lies within about 100 um of one, and 1,542 pF of decap cells
inserted before detailed routing, and carries both through the kit-update ECO. It also adds two
project checks: the current density of every grid segment and via against the kit's limits, and the
timing of `scan_en` switching into every scan-enable pin. The release run built `da01a2d` from a fresh
clone with an empty build folder: `make signoff` rebuilt the baseline and the ECO from the RTL to GDS,
gave `SIGNOFF PASS` for both and passed every project check, then `signoff run --release` gave
`SIGNOFF PASS` for `signoff/dundee_pur.toml` and `signoff/dundee_pur_eco.toml` with nothing open, and
`make handoff` wrote both view sets (run record Release 1.1). The RTL stays frozen at `569e2d3`.
Version 1.0 is rebuilt from commit `3c98b3d` (run record Release 1.0). The run records Release 1.1
and Release 1.2 give the figures of the releases side by side.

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
| Kit's extra DRC rules | clean | 0 markers (baseline, ECO, metal revision 1, speed grade 150) | extra-rules runs on the 1.1 layouts, on the revision at `824cc3b` and on the grade in the 1.3 release run |
| Density | chip's fill | minimum density left to the chip's fill, no maximum broken; Activ above its minimum; the same 11 minimum-density rules on every layout | density runs on the 1.1 layouts, the revision and the grade; integration notes |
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
| Timing models against flat timing | within 10 ps (outputs), 5 ps (input arcs) | 0.3 ps and 0.1 ps at most, six models; 0.1 ps for the revision's three | `make check-models`, `da01a2d`; `5b5d92d` |
| Metal revision 1: cells added, removed, moved or resized, fill and decap included | 0 | 0; 63 nets routed again and no other | revision sign-off frozen, `make rev1-eco-check`, `5b5d92d` |
| Metal revision 1: layers below Metal1 | unchanged | unchanged; 8 masks to remake, Via1 to Metal5 | `make mask-changes`, `5b5d92d` |
| Metal revision 1: setup and hold, same limits | 0 ns | setup +0.769 ns, hold +0.069 ns; paths through the change +1.717 ns and +0.101 ns | revision sign-off slack, `make rev1-new-paths`, `5b5d92d` |
| Metal revision 1: banned cells, hold-buffer area | 0, recorded | 0; 11,300.1 um2, as in 1.1 | revision update record, `5b5d92d` |
| Metal revision 1: drop, current density, DRC, LVS, antennas, extra rules | as the baseline | 0.174%; 22.5% of the limit; 0, clean, 0 and 0 with the stricter deck; 0 markers, the same 11 minimum-density rules as 1.1 | revision sign-off, project checks, `5b5d92d`; extra-rules run at `824cc3b` |
| Metal revision 1: function | the interface specification | 12 bench runs pass on the patched copy; a set meets a clear 5 times, and the flag is right every cycle | revision sign-off bench, `make rev1-flag-sim`, `5b5d92d` |
| Metal revision 1: coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines, 99.7% branches, 28 of 30 and 19 of 20 on the patched RTL | revision sign-off, `5b5d92d` |

Closed: specification and review table, RTL at full size with `NPEAK` set from the first synthesis,
self-checking bench with every review finding, constraints for both modes, synthesis, scan, floorplan,
power grid, spare cells, placement, clock trees, decap, routing, GDS and the whole sign-off of the
baseline; the derived kit, the ECO and its sign-off; metal revision 1 on the spare cells, with its
patched RTL, bench and model, its change script, mask change list and sign-off; speed grade 150 at
6.6667 ns, laid out anew with the part's outline and pins, with its constraints, flow, project checks
and sign-off; the hand-off views of all four with their manifest, update records and the grade's
record (`make handoff`); release 1.3.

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
routing), so inserting the decap before routing avoids no marker that was seen here. Metal revision
1's two flip-flops stay out of the scan chains, so scan does not test them or the logic that only they
observe, and its models' minimum `clk_core` insertion delay is 0.16 ns lower than release 1.1's
(integration notes, section Clocks). The hand-off SDC of releases 1.0 to 1.2 named other reference
pins than sign-off did, which moved the slack of up to 515 port paths by up to 58 ps; the copies are
now written as sign-off reads them (integration notes, section Speed grade 150). In speed grade 150
the flow's wires take max RC at both corners, so its fast-corner hold repair sees slower wires than
sign-off does, and its worst path carries two hold delay cells on a vertex input. The outputs of the 1.1 and 1.2 release runs were lost with an earlier machine, so the 1.3 release run's byte comparison of the older layouts is against a rebuild of release 1.2's commit on the present machine (run record Release 1.3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification and floorplan), `interface.rst` (ports, registers, rules), `integration.rst`, `design_review.rst`, `spares.rst` (generated spare cell table), `pins.rst` (generated pin table) |
| `rtl/` | SystemVerilog, one module per file, top `dundee_pur` |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `eco/` | the patches of metal revision 1 (RTL, model, bench, bound flag check), applied to a copy by `make rev1-source` |
| `constraints/` | `func.sdc.in`, the body from which `make func-sdc` writes the generated `func.sdc` and speed grade 150's `func_150.sdc`; `shift.sdc` and the grade flow's `func_150_flow.sdc` |
| `flow/` | layout stages (floorplan, scan, grid, placement, clock tree, routing, fill, GDS), the kit update, the ECO, metal revision 1's change, the hand-off views |
| `scripts/` | project checks beside sign-off |
| `signoff/` | sign-off configurations of the baseline, the ECO, metal revision 1 and speed grade 150 and of their extra DRC runs, shared settings, modes, limits and supply feed points |
| `tools/` | tool commands, synthesis script, versions ([tools/README.rst](tools/README.rst)) |
| `tests/` | scan-shift and four-state testbenches, the generated cases, fault generators |
| `runs/` | run table and run records |

## Use

The test command, which CI runs, is:

    bash .ci/run

It checks that the generated functional constraints equal their body (`make check-func-sdc`), then
runs the sign-off command's source checks (lock, design, bench, coverage, mutants), then those of
metal revision 1 on its patched copy (lock, design, bench, mutants) and of speed grade 150 on its
copy (lock, design, bench), then synthesis and the flow
through placement, the floorplan and scan check, the early sign-off of the placed design in both
modes, and the equivalence of the placed netlist with the RTL. It took 9 minutes on a clean clone at `fc1f91a` on 15 cores, its tools at 8 threads.

`make signoff` rebuilds the baseline, the ECO, metal revision 1 and speed grade 150 to GDS, runs the
whole sign-off of each into `build/signoff/full`, `build/signoff/eco`, `build/signoff/rev1` and
`build/signoff/g150`, and then the project's own checks, the grade's among them (`make check-targets scan-sim xprop-sim counter-sim antenna-strict eco-check eco-scan-sim
check-models scan-enable-timing current-density` and the revision's `rev1-check-floorplan rev1-scan-sim
rev1-xprop-sim rev1-counter-sim rev1-flag-sim rev1-eco-check equivalence-rev1 rev1-new-paths
rev1-antenna-strict mask-changes`). From an empty build folder it took 4 hours 54 minutes on 8 threads in
the 1.3 release run, on a machine where the baseline's release sign-off took 1,447 s against 601 s in
the 1.2 release run (78 minutes then, before the grade joined it); the four runs of the stricter antenna deck took
most of its project checks.
The functional constraints of both parts are edited in `constraints/func.sdc.in`, where the core
period is the only setting (`CORE_PERIOD` and `G150_CORE_PERIOD` in the Makefile) and the one-period
crossing and reset bounds follow it; `make func-sdc` writes `func.sdc` and `func_150.sdc`, which are
committed with it.
Single steps: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds`, `make early`, `make equivalence`, `make check-floorplan`, `make image`. A stage reruns when
the content of its inputs changes. The test cases are regenerated with `python3 -m model.gen_cases`.
`make spare-table` and `make spare-decap-map` write the spare cell table (`doc/spares.rst`) and the map
above from the routed layout, and `make decap-capacitance` simulates the decap and logic cells'
capacitance between the rails, from which the design plan sizes the decap.

`make eco-gds` derives the updated kit (`make kit`), runs the ECO on the routed baseline and writes
its GDS under `build/dundee_pur_eco`; `make eco-check` holds it to its targets, and `make signoff`
signs off both the baseline and the ECO. `make eco-views` writes the ECO's views.

`make rev1-source` writes metal revision 1's patched copy and design file under
`build/dundee_pur_rev1`, which `signoff run signoff/dundee_pur_rev1.toml` needs. `make rev1-gds` runs
the change on the ECO's routed database and writes the revision's GDS and reference netlist,
`make rev1-views` its views, `make mask-changes` the mask change list, and `make rev1-change-map` the
picture above. `make spare-table` marks each group's cells as used by the revision or left.

`make grade150-source` writes speed grade 150's copy and design file under `build/dundee_pur_150`, and
`make grade150-gds` lays the grade out and writes its GDS; `make grade150-views`, `grade150-image` and
`grade150-table` write its views, the picture above and the run record's table. The grade's checks are
`make grade150-check-targets grade150-scan-sim grade150-xprop-sim grade150-counter-sim grade150-flag-sim
grade150-antenna-strict grade150-banned-cells equivalence-grade150 grade150-handoff-sdc`, and
`check-models`, `scan-enable-timing` and `current-density` include the grade. Any timing patch of the
grade would go into `grade150/` and apply on top of the revision's; none was needed.

`make views` writes the hand-off views of the routed block into `build/dundee_pur/views` (GDS,
netlist, both SDC files, LEF, and a Liberty model and SPEF for each of the slow, typical and fast
corners) and checks that every model holds every pin of the LEF; `make check-models` compares each
model's output arrivals and input setup and hold arcs with the flat routed block. `make handoff`
collects the baseline's, the ECO's, the revision's and the grade's views in `build/handoff` with a
manifest, the update records and the grade's record.
The integration notes tell the chip team how to place, power, time and test the block.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit, the
open tools OpenROAD, OpenSTA, Yosys, Verilator and KLayout, and the tools listed in `tools/README.rst`. Only a
`SIGNOFF PASS` of `signoff run signoff/dundee_pur.toml` (baseline), of
`signoff run signoff/dundee_pur_eco.toml` (ECO), of `signoff run signoff/dundee_pur_rev1.toml`
(metal revision 1) and of `signoff run signoff/dundee_pur_150.toml` (speed grade 150) counts as signed off.
