#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser(description="Prove a mutant equal to the RTL by k-induction on a Yosys miter, "
                                 "then see the same miter find its control.")
parser.add_argument("--config", default="formal/mutants.toml")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each run of sby")
parser.add_argument("mutants", nargs="*", help="names in the config; by default those with prover = \"induction\"")
args = parser.parse_args()

config = tomllib.load(open(args.config, "rb"))
root = os.getcwd()


def copy_tree(folder, entry, patch):
    shutil.rmtree(folder, ignore_errors=True)
    for path in entry["files"] + entry.get("models", []):
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(folder, path))
    if patch:
        with open(patch) as text:
            subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=text, check=True)


# An x of the RTL becomes a free value, drawn apart in each copy, so that no x can hide a difference.
def read_design(side, folder, entry):
    files = " ".join(os.path.join(folder, path) for path in entry["files"] + entry.get("models", []))
    return f"""read_slang --top {entry['top']} --ignore-assertions {files}
hierarchy -top {entry['top']}
proc
flatten
setundef -anyseq
rename {entry['top']} {side}
design -stash {side}
"""


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


# A name in free lets that register differ, or every register of that instance.
def free(name, entry):
    return any(name == prefix or name.startswith(prefix + ".") for prefix in entry.get("free", []))


def build(work, entry, gold_folder, gate_folder, outputs_only):
    # MITER
    # Every register that both copies name is a port of the miter, so the induction can hold them equal.
    os.makedirs(work, exist_ok=True)
    script = read_design("gold", gold_folder, entry) + read_design("gate", gate_folder, entry)
    script += f"""design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
write_json {work}/units.json
expose -dff -shared gold gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
write_rtlil {work}/miter.il
write_json {work}/miter.json
"""
    subprocess.run(["yosys", "-q", "-l", f"{work}/miter.log", "-p", script], check=True)

    units = json.load(open(f"{work}/units.json"))["modules"]
    outputs = [name for name, port in units["gold"]["ports"].items() if port["direction"] == "output"]
    ports = json.load(open(f"{work}/miter.json"))["modules"]["miter"]["ports"]
    held = entry.get("held", {})

    # WRAPPER
    # The run starts in reset; later resets and every other input are free.
    names, declarations, connections, checks = [], [], [], []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input":
            port_name = name[len("in_"):]
            if port_name in held:
                connections.append(f"    .{escaped(name)}({width}'d{held[port_name]})")
                continue
            names.append(escaped(port_name))
            declarations.append(f"  input wire {vector}{escaped(port_name)};")
            connections.append(f"    .{escaped(name)}({escaped(port_name)})")
        elif name.startswith(("gold_", "gate_")):
            declarations.append(f"  wire {vector}{escaped(name)};")
            connections.append(f"    .{escaped(name)}({escaped(name)})")
            port_name = name[len("gold_"):]
            if not name.startswith("gold_"):
                continue
            if port_name in outputs:
                checks.append(f"      assert ({escaped(name)} == {escaped('gate_' + port_name)});")
            elif not outputs_only and not free(port_name, entry):
                checks.append(f"      assert ({escaped(name)} == {escaped('gate_' + port_name)});")
    connections.append("    .trigger()")
    if not outputs_only and "invariants" in entry:
        checks += ["      " + line for line in open(os.path.join(root, entry["invariants"])).read().splitlines()]

    newline = "\n"
    wrapper = f"""module proof ({", ".join(names)});
{newline.join(declarations)}

  miter u_miter (
{("," + newline).join(connections)}
  );

  initial assume (!rst_n);

  always @* begin
    if (!$initstate) begin
{newline.join(checks)}
    end
  end

endmodule
"""
    open(f"{work}/proof.sv", "w").write(wrapper)

    # SBY JOB
    # With gated clocks the model runs on a global clock, which also lets a reset come and go between edges.
    mode = "bmc" if outputs_only else "prove"
    depth = entry["control_depth"] if outputs_only else entry["depth"]
    job = f"""[options]
mode {mode}
depth {depth}
{"multiclock on" if entry.get("multiclock") else ""}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -formal -sv proof.sv
hierarchy -top proof
proc
flatten

[files]
{work}/miter.il
{work}/proof.sv
"""
    open(f"{work}/proof.sby", "w").write(job)
    return len(checks)


def run_sby(work):
    # sby starts solvers of its own, so a run that times out is ended with its whole process group.
    start = time.time()
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        text, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        text, _ = process.communicate()
        text += f"\ntimed out after {args.timeout} s\n"
    open(f"{work}/sby.log", "w").write(text)
    status = re.search(r"DONE \((\w+), rc=", text)
    failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", text)
    return (status.group(1) if status else "TIMEOUT"), failed, time.time() - start


failures = 0
for name in args.mutants or [name for name, entry in config.items() if entry["prover"] == "induction"]:
    entry = config[name]
    work = os.path.realpath(os.path.join(args.work, name))
    shutil.rmtree(work, ignore_errors=True)
    copy_tree(os.path.join(work, "gold"), entry, None)
    copy_tree(os.path.join(work, "gate"), entry, entry["patch"])
    copy_tree(os.path.join(work, "control"), entry, entry["control"])

    # PROOF
    count = build(os.path.join(work, "proof"), entry, os.path.join(work, "gold"), os.path.join(work, "gate"), False)
    status, failed, seconds = run_sby(os.path.join(work, "proof"))
    print(f"{name}: {entry['change']}", flush=True)
    print(f"{name}: k-induction at depth {entry['depth']} over {count} assertions: {status} in {seconds:.0f} s",
          flush=True)
    if status != "PASS":
        failures += 1

    # CONTROL
    # The control must change an output, so its run compares the outputs alone.
    build(os.path.join(work, "control_run"), entry, os.path.join(work, "gold"), os.path.join(work, "control"), True)
    status, failed, seconds = run_sby(os.path.join(work, "control_run"))
    lines = open(os.path.join(work, "control_run", "proof.sv")).read().splitlines()
    where = ", ".join(f"{lines[int(line.split(':')[1].split('.')[0]) - 1].strip()} at step {step}"
                      for line, step in failed) or "no failed assertion"
    print(f"{name}: control, bounded check of the outputs to depth {entry['control_depth']}: {status} "
          f"in {seconds:.0f} s ({where})", flush=True)
    if status != "FAIL" or not failed:
        failures += 1

sys.exit(1 if failures else 0)
