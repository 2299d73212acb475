import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {
    "tt": ("tt", 1.20, 25),
    "ss": ("ss", 1.08, 125),
    "ff": ("ff", 1.32, -40),
}
DEFAULT_CELLS = ["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_inv_1", "sg13g2_nand2_1",
                 "sg13g2_a22oi_1", "sg13g2_sdfrbpq_1", "sg13g2_buf_4"]
FREQUENCY = 1e6
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class CheckError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path


# KIT
def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    return {
        "transistors": need(kit / "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "diodes": need(kit / "libs.tech/ngspice/models/cornerDIO.lib"),
        "osdi": [need(kit / "libs.tech/ngspice/osdi/psp103.osdi"),
                 need(kit / "libs.tech/ngspice/osdi/psp103_nqs.osdi")],
        "cells": need(kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "liberty": need(kit / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
    }


def read_ports(spice_path):
    ports = {}
    lines = spice_path.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.lower().startswith(".subckt"):
            words = line.split()
            while index + 1 < len(lines) and lines[index + 1].startswith("+"):
                index += 1
                words += lines[index][1:].split()
            ports[words[1]] = words[2:]
    return ports


def read_liberty(liberty_path):
    text = liberty_path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*(\w+)"?', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "")
    if scale is None:
        raise CheckError(f"no leakage_power_unit in {liberty_path}")
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        leakage = re.search(r"cell_leakage_power\s*:\s*(" + NUMBER + ")", body)
        outputs = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*"?(?:output|inout)', body))
        cells[name] = (float(leakage.group(1)) * scale if leakage else None, outputs)
    return cells


# DECKS
def input_vectors(count):
    vectors = [[0] * count, [1] * count,
               [index % 2 for index in range(count)], [(index + 1) % 2 for index in range(count)]]
    unique = []
    for vector in vectors:
        if vector not in unique:
            unique.append(vector)
    return unique


def write_deck(path, cell, ports, outputs, corner, kit):
    section, supply, temperature = CORNERS[corner]
    inputs = [port for port in ports if port not in ("VDD", "VSS") and port not in outputs]
    vectors = input_vectors(len(inputs)) if inputs else [[]]
    lines = [f"{cell} VDD-VSS capacitance, {corner} {supply} V {temperature} C",
             f".lib {kit['transistors']} mos_{section}",
             f".lib {kit['diodes']} dio_{section}",
             f".include {kit['cells']}",
             f".temp {temperature}"]
    for number, vector in enumerate(vectors):
        levels = dict(zip(inputs, vector))
        nodes = []
        for port in ports:
            if port == "VDD":
                nodes.append(f"vdd{number}")
            elif port == "VSS":
                nodes.append("0")
            elif port in levels:
                nodes.append(f"vdd{number}" if levels[port] else "0")
            else:
                nodes.append(f"{port.lower()}_{number}")
        lines.append(f"Vdd{number} vdd{number} 0 dc {supply} ac 1")
        lines.append(f"X{number} {' '.join(nodes)} {cell}")

    # The models are compiled for OSDI, which must be loaded before the netlist is read
    lines.append(".control")
    lines += [f"pre_osdi {osdi}" for osdi in kit["osdi"]]
    lines.append("op")
    lines += [f"print -i(vdd{number})" for number in range(len(vectors))]
    lines.append(f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}")
    for number in range(len(vectors)):
        lines.append(f"let cap{number} = -imag(i(vdd{number}))/(2*pi*frequency)")
        lines.append(f"print cap{number}")
    lines += [".endc", ".end"]
    path.write_text("\n".join(lines) + "\n")
    return len(vectors)


def simulate(job):
    cell, corner, ports, outputs, build, kit = job
    deck = build / f"{cell}_{corner}.cir"
    count = write_deck(deck, cell, ports, outputs, corner, kit)
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=build, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{deck}: ngspice timed out")
    log = result.stdout + result.stderr
    deck.with_suffix(".log").write_text(log)
    errors = [line for line in log.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        raise CheckError(f"{deck}: ngspice exit {result.returncode}: {' | '.join(errors[:3])}")
    capacitance = dict(re.findall(r"^cap(\d+)\s*=\s*(" + NUMBER + ")", log, re.MULTILINE))
    current = dict(re.findall(r"^-i\(vdd(\d+)\)\s*=\s*(" + NUMBER + ")", log, re.MULTILINE))
    if len(capacitance) != count or len(current) != count:
        raise CheckError(f"{deck}: {len(capacitance)} of {count} results parsed")
    values = [float(value) for value in capacitance.values()]
    if min(values) <= 0:
        raise CheckError(f"{deck}: capacitance not positive")
    supply = CORNERS[corner][1]
    leakage = sum(float(value) for value in current.values()) / count * supply
    return cell, corner, sum(values) / count, leakage


def run_all(cells, corners, build, kit, jobs):
    ports = read_ports(kit["cells"])
    liberty = read_liberty(kit["liberty"])
    work = []
    for cell in cells:
        if cell not in ports:
            raise CheckError(f"{cell} has no netlist in {kit['cells']}")
        if cell not in liberty:
            raise CheckError(f"{cell} is not in {kit['liberty']}")
        work += [(cell, corner, ports[cell], liberty[cell][1], build, kit) for corner in corners]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(simulate, work))
    table = {(cell, corner): (capacitance, leakage) for cell, corner, capacitance, leakage in results}
    return table, liberty


# BLOCK MIX
def netlist_mix(netlist_path):
    masters = Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", need(netlist_path).read_text(), re.MULTILINE))
    if not masters:
        raise CheckError(f"no standard cells found in {netlist_path}")
    return Counter({name: count for name, count in masters.items() if not name.startswith("sg13g2_fill")})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build/decap"))
    parser.add_argument("--cells", nargs="+", default=DEFAULT_CELLS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--netlist", type=Path, help="also sum the cells' own capacitance over this netlist")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    kit = kit_paths()
    arguments.build.mkdir(parents=True, exist_ok=True)
    build = arguments.build.resolve()

    table, liberty = run_all(arguments.cells, arguments.corners, build, kit, arguments.jobs)
    header = "".join(f"  C_{corner} {CORNERS[corner][1]:.2f}V" for corner in arguments.corners)
    print(f"{'cell':22}{header}  leakage_sim_tt  leakage_lib_typ")
    for cell in arguments.cells:
        columns = "".join(f"  {table[(cell, corner)][0] * 1e15:9.2f} fF" for corner in arguments.corners)
        simulated = f"{table[(cell, 'tt')][1]:.3e} W" if (cell, "tt") in table else "-"
        listed = f"{liberty[cell][0]:.3e} W" if liberty[cell][0] is not None else "-"
        print(f"{cell:22}{columns}  {simulated:>14}  {listed:>15}")

    if arguments.netlist:
        mix = netlist_mix(arguments.netlist)
        masters, _ = run_all(sorted(mix), ["tt"], build, kit, arguments.jobs)
        total = 0.0
        print(f"\n{'master':22}{'count':>8}{'C each':>12}{'C total':>12}")
        for name, count in mix.most_common():
            capacitance = masters[(name, "tt")][0]
            total += count * capacitance
            print(f"{name:22}{count:8d}{capacitance * 1e15:9.2f} fF{count * capacitance * 1e12:9.2f} pF")
        print(f"block total over {sum(mix.values())} cells: {total * 1e12:.1f} pF at tt 1.20 V")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
