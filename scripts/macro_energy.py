#!/usr/bin/env python3
"""The histogram macros' power in the sign-off workload by access count, beside the power check's own figure."""

import argparse
import json
import re
import sys

READ_STATE = "A_MEN & !A_WEN & A_REN"
WRITE_STATE = "B_MEN & B_WEN & !B_REN"


def fail(message):
    print(f"MACRO ENERGY FAIL: {message}")
    sys.exit(1)


# LIBERTY
# The clock pin's rise energy in one enable state, in pJ.
def clock_energy(liberty, clock, state):
    text = open(liberty).read()
    start = text.find(f"pin({clock})")
    if start < 0:
        fail(f"no pin {clock} in {liberty}")
    end = text.find("pin(", start + 1)
    wanted = " ".join(state.replace("&", " & ").split())
    for when, values in re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*values \(([-\d.eE+]+)\)',
                                   text[start:end]):
        if " ".join(when.replace("&", " & ").split()) == wanted:
            return float(values)
    fail(f"no state '{state}' on {clock} in {liberty}")


# ACTIVITY
# Toggle rate (per second) and duty of each pin, from the power check's annotation. The table ends
# where the loop that applies it begins.
def read_activity(path):
    activity = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach ") and activity:
            break
        else:
            fail(f"unparsed activity line: {line.strip()}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with report.json and activity/")
    parser.add_argument("--liberty", required=True, help="the macro's typical-corner Liberty")
    parser.add_argument("--macro", default=r"u_bank\d\.u_copy\d\.u_ram")
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    try:
        figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
        workload_ns = figures["workload_ns"]
        check_mw = figures["macro_power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no workload or macro figure in the sign-off report: {error}")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    if args.clock not in activity:
        fail(f"no activity for {args.clock}")
    frequency = activity[args.clock][0] / 2
    cycles = workload_ns * 1e-9 * frequency
    read_pj = clock_energy(args.liberty, "A_CLK", READ_STATE)
    write_pj = clock_energy(args.liberty, "B_CLK", WRITE_STATE)

    macros = sorted({match.group(0) for pin in activity for match in [re.match(args.macro, pin)] if match})
    if not macros:
        fail(f"no macro matches {args.macro}")
    print(f"workload {workload_ns:.0f} ns, {args.clock} {frequency / 1e6:.2f} MHz, {cycles:.0f} cycles")
    print(f"read {read_pj} pJ ({READ_STATE}), write {write_pj} pJ ({WRITE_STATE})")
    print(f"{'macro':22s} {'reads':>7s} {'writes':>7s} {'idle A':>7s} {'idle B':>7s} {'access mW':>9s} {'p x p mW':>9s}")
    total = 0.0
    squared = 0.0
    for macro in macros:
        duties = {}
        for pin in ("A_MEN", "A_REN", "B_MEN", "B_WEN"):
            if f"{macro}.{pin}" not in activity:
                fail(f"no activity for {macro}.{pin}")
            duties[pin] = activity[f"{macro}.{pin}"][1]
        reads = duties["A_MEN"] * cycles
        writes = duties["B_MEN"] * cycles
        power = (reads * read_pj + writes * write_pj) * 1e-12 / (workload_ns * 1e-9) * 1e3
        weighted = (duties["A_MEN"] * duties["A_REN"] * read_pj + duties["B_MEN"] * duties["B_WEN"] * write_pj) \
            * frequency * 1e-12 * 1e3
        total += power
        squared += weighted
        print(f"{macro:22s} {reads:7.0f} {writes:7.0f} {cycles - reads:7.0f} {cycles - writes:7.0f} {power:9.3f} {weighted:9.3f}")
    print(f"macros by access count {total:.2f} mW; duty product of the enables {squared:.2f} mW; "
          f"power check's macro figure {check_mw:.2f} mW")
    print("MACRO ENERGY DONE")


if __name__ == "__main__":
    main()
