#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Prove a netlist of the layout flow equal to the RTL in functional mode.")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True, help="netlist to prove, with its scan chains stitched")
parser.add_argument("--stages", required=True, help="folder that synthesis wrote with -stages")
parser.add_argument("--lib", action="append", required=True, help="Liberty files, macros last")
parser.add_argument("--work", required=True, help="folder for the job, its inputs and its report")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--scan-output", default="scan_out")
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--wall", type=int, default=1800, help="seconds before the check gives up")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# eqcheck refuses paths through symbolic links and inputs in its own folder.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# REFERENCE
# The RTL ties the scan outputs low; the layout drives them from the chains, so both lose them.
reference = os.path.join(inputs, "ref.v")
subprocess.run(["gatesyn", "ref", "--top", args.top, *sum((["--lib", lib] for lib in args.lib), []),
                "--remove-port", args.scan_output, "--findings", os.path.join(inputs, "findings.txt"),
                "-o", reference, *[os.path.realpath(path) for path in args.rtl]], check=True)

# NETLIST WITHOUT SCAN OUTPUTS
text = open(args.netlist).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
if not header:
    sys.exit(f"no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != args.scan_output]
if len(kept) == len(ports):
    sys.exit(f"{args.netlist} has no port {args.scan_output}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(args.scan_output), r"wire\1 %s;" % args.scan_output, text)
if count != 1:
    sys.exit(f"cannot find the declaration of {args.scan_output} in {args.netlist}")
open(os.path.join(inputs, "net.v"), "w").write(text)

shutil.copytree(args.stages, os.path.join(inputs, "stages"))

# JOB
# Two clocks need control_rule off, so glitches and crossings are left to other checks.
def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"

job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}
mode: replace
golden_x: free
coarse_cells: true
clock: {quoted(args.clock)}
hints: ['in/stages']
control_rule: off
constants: {{{args.scan_enable}: 0}}
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: report.json
log_file: eqcheck.log
"""
open(os.path.join(work, "job.yaml"), "w").write(job)
result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
print(f"eqcheck exit {result.returncode} (only 0 passes); log in {work}/eqcheck.log")
sys.exit(result.returncode)
