#!/usr/bin/env python3
"""Sums the sign-off power check's per-instance table by unit, from its report and the routed netlist."""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLASSES = ["macro", "clock", "sequential", "combinational", "leakage"]


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


# NETLIST
# Each instance's cell and its pins' nets, from the routed Verilog.
def read_netlist(path):
    text = open(path).read()
    body = text[text.find(";") + 1:]
    cells = {}
    pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net:
                pins[name][pin] = net.lstrip("\\")
    if not cells:
        fail(f"no instance read from {path}")
    return cells, pins


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


# UNITS
# Cells that repair placed without a unit's name join the unit that they drive, through chains of such cells.
def assign_units(cells, pins):
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    drives = {name: [net for pin, net in connections.items() if pin in OUTPUT_PINS]
              for name, connections in pins.items()}
    units = {}

    def resolve(name, seen):
        if name in units:
            return units[name]
        own = unit_of(name)
        if own:
            return own
        if name in seen:
            return None
        seen.add(name)
        votes = collections.Counter()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                unit = resolve(load, seen)
                if unit:
                    votes[unit] += 1
        return votes.most_common(1)[0][0] if votes else None

    for name in cells:
        units[name] = resolve(name, set()) or "top"
    return units


def group_of(name, cell, units):
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill and decap"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay"
    if name.startswith(("clkbuf_", "clkload", "clkinv_")):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("RM_IHPSG13"):
        return units[name] + " (macros)"
    return units[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with report.json and power/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--csv", help="writes the unit table here")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.signoff}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"no sign-off report: {error}")
    figures = report.get("figures", {})
    missing = [f"{name}_power_mw" for name in CLASSES + ["internal", "switching"] if f"{name}_power_mw" not in figures]
    if "power_mw" not in figures or missing:
        fail(f"report has no power figures {missing or ['power_mw']}")

    cells, pins = read_netlist(args.netlist)
    units = assign_units(cells, pins)

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    rows = 0
    with open(f"{args.signoff}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected instance table header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed instance row: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, power = map(float, fields[2:])
            if power == 0.0 and cell.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            if name not in cells:
                fail(f"instance {name} is not in the netlist")
            row = sums[group_of(name, cell, units)]
            row[0] += 1
            row[1] += internal * 1e3
            row[2] += switching * 1e3
            row[3] += leakage * 1e3
            row[4] += power * 1e3
            total += power * 1e3
            rows += 1

    print(f"power {figures['power_mw']:.2f} mW at the typical corner, workload {figures.get('workload_ns', 0):.0f} ns")
    for name in CLASSES + ["internal", "switching"]:
        print(f"  {name:14s} {figures[f'{name}_power_mw']:8.2f} mW")
    print(f"instances {rows}, table total {total:.2f} mW")
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instance table sums to {total:.2f} mW, the report gives {figures['power_mw']:.2f} mW")
    print(f"{'unit':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}")
    ordered = sorted(sums.items(), key=lambda item: -item[1][4])
    for unit, (count, internal, switching, leakage, power) in ordered:
        print(f"{unit:24s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {power:9.3f} {100 * power / total:5.1f}%")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,cells,internal_mw,switching_mw,leakage_mw,total_mw\n")
            for unit, (count, internal, switching, leakage, power) in ordered:
                out.write(f"{unit},{count},{internal:.4f},{switching:.4f},{leakage:.5f},{power:.4f}\n")
    print("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    main()
