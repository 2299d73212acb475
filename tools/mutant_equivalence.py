#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser(description="Prove a mutant of the RTL sequentially equal to the RTL from reset "
                                 "with eqcheck, and see its control fail.")
parser.add_argument("--config", default="formal/mutants.toml")
parser.add_argument("--work", required=True)
parser.add_argument("--lib", action="append", required=True, help="Liberty files, macros last")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--wall", type=int, default=600, help="seconds before eqcheck gives up")
parser.add_argument("mutants", nargs="*", help="names in the config; by default those with prover = \"equivalence\"")
args = parser.parse_args()

config = tomllib.load(open(args.config, "rb"))
libraries = [os.path.realpath(lib) for lib in args.lib]


def copy_tree(folder, entry, patch):
    shutil.rmtree(folder, ignore_errors=True)
    for path in entry["files"] + entry.get("models", []):
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(folder, path))
    if patch:
        with open(patch) as text:
            subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=text, check=True)


def reference(folder, entry, output):
    # gatesyn ref writes Yosys's word cells, which eqcheck takes only for the golden.
    sources = [os.path.join(folder, path) for path in entry["files"]]
    subprocess.run(["gatesyn", "ref", "--top", entry["top"], *sum((["--lib", lib] for lib in libraries), []),
                    "--findings", output + ".findings", "-o", output, *sources],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def check(work, entry, golden, candidate):
    # eqcheck refuses paths through symbolic links and inputs in its own folder.
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    reference(golden, entry, os.path.join(inputs, "golden.v"))

    # CANDIDATE IN GATE CELLS
    # The candidate is the mutated RTL in Yosys's gate cells. The x of a case default that no select
    # reaches becomes 0, and golden_x: free still holds the golden to every value of its own.
    reference(candidate, entry, os.path.join(inputs, "words.v"))
    lowering = f"""read_verilog -sv -icells {inputs}/words.v
{"".join(f"read_liberty -lib {lib}{chr(10)}" for lib in libraries)}hierarchy -top {entry['top']}
techmap
opt_expr -mux_undef
setundef -zero
opt_clean
write_verilog -noattr -noexpr {inputs}/candidate.v
"""
    subprocess.run(["yosys", "-q", "-p", lowering], check=True)
    shutil.copy(os.path.join(inputs, "words.v.boxes"), os.path.join(inputs, "candidate.v.boxes"))

    # JOB
    # Mode reset compares both ways after one tick of reset: each power-up of one design is met by a
    # power-up of the other whose outputs agree for every input sequence. Later resets are free inputs.
    constants = ", ".join(f"{name}: {value}" for name, value in entry.get("held", {}).items())
    quoted = ", ".join(f"'{lib}'" for lib in libraries)
    job = f"""input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/candidate.v.boxes']
verilog_design1_top: '{entry['top']}'
verilog_design2_top: '{entry['top']}'
liberty_files: [{quoted}]
mode: reset
clock: ['clk']
reset: {{rst_n: 0}}
reset_cycles: 1
unset_registers: fixed
golden_x: free
coarse_cells: true
fine_cells: both
{f"constants: {{{constants}}}" if constants else ""}
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
"""
    open(os.path.join(work, "job.yaml"), "w").write(job)
    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    verdict = verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else "no verdict"
    report = os.path.join(work, "report.json")
    if result.returncode == 1 and os.path.exists(report):
        verdict += f" ({json.load(open(report))['why']})"
    return result.returncode, verdict, time.time() - start


failures = 0
for name in args.mutants or [name for name, entry in config.items() if entry["prover"] == "equivalence"]:
    entry = config[name]
    work = os.path.realpath(os.path.join(args.work, name))
    copy_tree(os.path.join(work, "gold"), entry, None)
    copy_tree(os.path.join(work, "gate"), entry, entry["patch"])
    copy_tree(os.path.join(work, "control"), entry, entry["control"])

    # PROOF
    code, verdict, seconds = check(os.path.join(work, "proof"), entry, os.path.join(work, "gold"),
                                   os.path.join(work, "gate"))
    print(f"{name}: {entry['change']}", flush=True)
    print(f"{name}: eqcheck exit {code} in {seconds:.0f} s: {verdict}", flush=True)
    if code != 0:
        failures += 1

    # CONTROL
    code, verdict, seconds = check(os.path.join(work, "control_run"), entry, os.path.join(work, "gold"),
                                   os.path.join(work, "control"))
    print(f"{name}: control, eqcheck exit {code} in {seconds:.0f} s: {verdict}", flush=True)
    if code != 1:
        failures += 1

sys.exit(1 if failures else 0)
