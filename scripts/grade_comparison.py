import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
from handoff import digest, layout_counts, lef_areas

SLOW, FAST = "slow_1p08V_125C", "fast_1p32V_m40C"
CORNERS = ((SLOW, "slow"), (FAST, "fast"))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEFS = ["build/kit_eco/lef/sg13g2_tech.lef", "build/kit_eco/lef/sg13g2_stdcell.lef",
        f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    return path


# SIGN-OFF FIGURES
# Any failing check but the record stops the table, because its figures would not be sign-off's. The record
# check fails only for a run made without --record, which leaves every figure as signed off.
def signoff_figures(folder, def_path):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        checks = report["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: cannot read its figures and checks ({error})")
    layout = os.path.relpath(os.path.abspath(need(def_path)), ROOT)
    if report.get("inputs", {}).get(layout) != digest(def_path):
        raise Unreadable(f"{path} was not run on the present {layout}")
    failed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
    if [name for name in failed if name != "record"]:
        raise Unreadable(f"{path} gives {report.get('verdict')}, with failing checks {', '.join(failed)}")
    return path, figures, report.get("verdict"), failed


def figure(source, name):
    path, figures = source[0], source[1]
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable(f"{path} has no figure {name}")
    return value


# SETUP PATH GROUPS
def report_paths(path):
    groups = {}
    paths = 0
    group = endpoint = None
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith("Startpoint:"):
            paths += 1
            group = endpoint = None
        elif line.startswith("Endpoint:"):
            endpoint = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            found = re.fullmatch(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*", line)
            if not found or group is None or endpoint is None:
                raise Unreadable(f"{path} line {number}: cannot read the slack of a path")
            slack = float(found.group(1))
            if (found.group(2) == "VIOLATED") != (slack < 0):
                raise Unreadable(f"{path} line {number}: slack {slack} is marked {found.group(2)}")
            groups.setdefault(group, []).append((slack, endpoint))
            group = endpoint = None
    if paths == 0 or paths != sum(len(listed) for listed in groups.values()):
        raise Unreadable(f"{path}: {paths} paths begin but {sum(len(v) for v in groups.values())} end in a slack")
    return groups


# The report gives only the first few endpoints of each group, in order of slack. Their negative slacks
# add up to the group's TNS only when a met path follows the violators, because otherwise the list may
# have been cut short among them.
def group_slacks(path):
    result = {}
    for group, listed in report_paths(path).items():
        slacks = [slack for slack, _ in listed]
        if slacks != sorted(slacks):
            raise Unreadable(f"{path}: the paths of group {group} are not in order of slack")
        if len({endpoint for _, endpoint in listed}) != len(listed):
            raise Unreadable(f"{path}: group {group} lists an endpoint twice")
        if slacks[-1] < 0:
            raise Unreadable(f"{path}: every listed path of group {group} violates, so its TNS cannot be summed")
        result[group] = (slacks[0], sum(slack for slack in slacks if slack < 0))
    return result


# CURRENT DENSITY
def current_density(def_path, lefs, folder):
    currents = [need(os.path.join(folder, "ir", f"{net}.current.csv")) for net in ("VDD", "VSS")]
    command = [sys.executable, os.path.join(HERE, "check_current_density.py"), "--def", def_path,
               "--lef", *lefs, "--current", *currents]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    verdict = re.fullmatch(r"current density (PASS|FAIL): (\d+) over the limit, (\d+) errors, (\d+) rows checked.*",
                           lines[-1] if lines else "")
    if run.returncode not in (0, 1) or not verdict or int(verdict.group(3)) or not int(verdict.group(4)):
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-6:])
        raise Unreadable(f"the current-density check of {def_path} did not finish cleanly:\n{tail}")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("net  layer"))
    except StopIteration:
        raise Unreadable(f"the current-density check of {def_path} printed no table")
    worst = None
    for line in lines[start + 1:-1]:
        found = re.match(r"(VDD|VSS)\s+(\S+)\s+\d+\s+[\d.]+\s+[\d.]+ (?:um|cuts?)\s+[\d.]+\s+\S+\s+([\d.]+)%\s+\d+\s",
                         line)
        if not found:
            raise Unreadable(f"the current-density check of {def_path}: cannot read '{line}'")
        share = float(found.group(3))
        if worst is None or share > worst[0]:
            worst = (share, found.group(1), found.group(2))
    if worst is None:
        raise Unreadable(f"the current-density check of {def_path} gave no layer")
    return worst


# POWER DETAIL
def access_count(folder, liberty):
    command = [sys.executable, os.path.join(HERE, "macro_energy.py"), "--signoff", folder, "--liberty", need(liberty)]
    run = subprocess.run(command, capture_output=True, text=True)
    found = re.search(r"^macros by access count ([\d.]+) mW;", run.stdout, re.M)
    if run.returncode or not found or "MACRO ENERGY DONE" not in run.stdout:
        raise Unreadable(f"the access count of {folder} did not finish:\n{(run.stdout + run.stderr).strip()[-400:]}")
    return float(found.group(1))


def unit_power(folder, netlist):
    command = [sys.executable, os.path.join(HERE, "power_breakdown.py"), "--signoff", folder, "--netlist", need(netlist)]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode or "POWER BREAKDOWN DONE" not in run.stdout:
        raise Unreadable(f"the power breakdown of {folder} did not finish:\n{(run.stdout + run.stderr).strip()[-400:]}")
    units = {}
    for line in run.stdout.splitlines():
        found = re.fullmatch(r"(.+?)\s+(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+%", line)
        if found:
            unit = re.sub(r"u_bank\d", "banks", found.group(1).strip()).replace("banks (macros)", "macros, by unit")
            units[unit] = units.get(unit, 0.0) + float(found.group(3))
    if not units:
        raise Unreadable(f"the power breakdown of {folder} gave no unit")
    return units


def region_fills(path):
    fills = {}
    for line in open(need(path)):
        found = re.fullmatch(r"(\w+)\s+\d+\s+\d+\s+([\d.]+)%\s*", line)
        if found:
            fills[found.group(1)] = float(found.group(2))
        elif line.strip() and not line.startswith("region"):
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
    if not fills:
        raise Unreadable(f"{path} gives no region")
    return fills


# OUTLINE, DECAP AND GLOBAL ROUTE
def outline(def_path):
    text = open(need(def_path), encoding="latin-1").read(2_000_000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text)
    site = re.search(r"\nROW \S+ (\S+) ", text)
    if not units or not die or not rows or not site:
        raise Unreadable(f"{def_path} gives no units, die or rows")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    heights = sorted({int(row[1]) for row in rows})
    height = (heights[1] - heights[0]) / dbu
    core_x0 = min(int(row[0]) for row in rows) / dbu
    core_x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / dbu
    core_y0 = heights[0] / dbu
    core_y1 = heights[-1] / dbu + height
    return (x1 - x0, y1 - y0), (core_x1 - core_x0, core_y1 - core_y0)


def freeze_areas(path):
    found = re.search(r"^cells with scan (\d+) um2, macros (\d+) um2", open(need(path)).read(), re.M)
    if not found:
        raise Unreadable(f"{path} gives no cell and macro areas")
    return int(found.group(1)), int(found.group(2))


def decap_totals(path):
    for line in open(need(path)):
        words = line.split()
        if words[:1] == ["total"] and len(words) == 5:
            return int(words[1]), float(words[2]), int(words[3]), int(words[4])
    raise Unreadable(f"{path} has no total row")


def route_excess(path):
    found = re.search(r"^edges over the adjusted capacity (\d+)$", open(need(path)).read(), re.M)
    if not found:
        raise Unreadable(f"{path} gives no count of edges over the adjusted capacity")
    return int(found.group(1))


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Table of metal revision 1 against speed grade 150")
    parser.add_argument("out", help="reStructuredText file to write")
    parser.add_argument("--rev1-signoff", default="build/signoff/rev1")
    parser.add_argument("--g150-signoff", default="build/signoff/g150")
    parser.add_argument("--rev1-def", default="build/dundee_pur_rev1/final/dundee_pur.def")
    parser.add_argument("--g150-def", default="build/dundee_pur_150/final/dundee_pur.def")
    parser.add_argument("--lef", nargs="+", default=LEFS, help="technology, cell and SRAM LEFs of the updated kit")
    parser.add_argument("--names", nargs=2, default=("Metal revision 1", "Speed grade 150"))
    parser.add_argument("--power-detail", action="store_true",
                        help="adds power by class and unit, the macros by access count and the region fills")
    parser.add_argument("--liberty", help="the macro's typical-corner Liberty, for the access count")
    parser.add_argument("--layout-detail", action="store_true",
                        help="adds outline, utilization at freeze, decap, free sites and global route overflow")
    args = parser.parse_args()

    try:
        parts = []
        for folder, def_path in ((args.rev1_signoff, args.rev1_def), (args.g150_signoff, args.g150_def)):
            if not os.path.isdir(folder):
                raise Unreadable(f"no sign-off folder {folder}")
            source = signoff_figures(folder, def_path)
            slacks = {corner: group_slacks(os.path.join(folder, "timing", "func", corner, "setup.rpt"))
                      for corner, _ in CORNERS}
            hold_area, banned = layout_counts(def_path, lef_areas([need(path) for path in args.lef]))
            density = current_density(def_path, args.lef, folder)
            parts.append((source, slacks, hold_area, banned, density))
    except (Unreadable, OSError) as error:
        sys.exit(f"grade_comparison: {error}")

    groups = list(parts[0][1][SLOW])
    for source, slacks, *_ in parts:
        for corner, _ in CORNERS:
            if set(slacks[corner]) != set(groups):
                sys.exit(f"grade_comparison: the path groups differ between the setup reports "
                         f"({', '.join(groups)} against {', '.join(slacks[corner])})")

    try:
        rows = []
        for corner, word in CORNERS:
            for group in groups:
                cells = [f"{slacks[corner][group][0]:+.3f} / {slacks[corner][group][1]:.3f} ns"
                         for _, slacks, *_ in parts]
                rows.append((f"Setup WNS / TNS, {group}, {word} corner", *cells,
                             f"``timing/func/{corner}/setup.rpt``"))
        for corner, word in CORNERS:
            cells = [" / ".join(f"{figure(source, f'hold_slack_{mode}_{corner}_ns'):+.3f}"
                                for mode in ("func", "shift")) + " ns" for source, *_ in parts]
            rows.append((f"Hold WNS func / shift, {word} corner", *cells, "``report.json``"))

        def pair(label, name, form, origin="``report.json``"):
            rows.append((label, *(form.format(figure(source, name)) for source, *_ in parts), origin))

        rows.append(("Hold-buffer area", *(f"{part[2]:,.1f} um2" for part in parts), "final DEF, cell LEF"))
        rows.append(("Banned instances", *(f"{part[3]:,}" for part in parts), "final DEF"))
        pair("Logic cells, buffers and ties aside", "logic_cells", "{:,}")
        pair("Placed cells", "placed_cells", "{:,}")
        pair("Standard-cell area", "cell_area_um2", "{:,.0f} um2")
        pair("Utilization, macros included", "utilisation_pct", "{:.2f}%")
        pair("Wire length", "wire_length_um", "{:,.0f} um")
        pair("clk_core insertion delay, mean arrival, func, slow corner",
             f"clock_arrival_clk_core_func_{SLOW}_ns", "{:.3f} ns")
        pair("Clock skew, widest spread of register clock arrivals", "clock_skew_ns", "{:.3f} ns")
        pair("Power at the workload, typical corner", "power_mw", "{:.2f} mW")
        pair("Static IR drop, worst rail", "ir_drop_pct", "{:.3f}%")
        rows.append(("Worst grid current density, share of the limit",
                     *(f"{part[4][0]:.1f}% ({part[4][1]} {part[4][2]})" for part in parts),
                     "``check_current_density.py``"))
        if args.power_detail:
            for name in ("macro", "clock", "sequential", "combinational", "leakage"):
                pair(f"Power, {name}", f"{name}_power_mw", "{:.2f} mW")
            rows.append(("Macros by access count",
                         *(f"{access_count(folder, args.liberty):.2f} mW"
                           for folder in (args.rev1_signoff, args.g150_signoff)), "``macro_energy.py``"))
            units = [unit_power(folder, os.path.join(os.path.dirname(def_path), "dundee_pur.v"))
                     for folder, def_path in ((args.rev1_signoff, args.rev1_def), (args.g150_signoff, args.g150_def))]
            for unit in sorted(set(units[0]) | set(units[1]), key=lambda name: -units[0].get(name, 0.0)):
                if max(units[0].get(unit, 0.0), units[1].get(unit, 0.0)) >= 0.1:
                    rows.append((f"Power, {unit}", *(f"{part.get(unit, 0.0):.2f} mW" for part in units),
                                 "``power_breakdown.py``"))
            fills = [region_fills(os.path.join(os.path.dirname(os.path.dirname(def_path)), "reports", "place_regions.rpt"))
                     for def_path in (args.rev1_def, args.g150_def)]
            for region in fills[0]:
                rows.append((f"Region fill before the tree, {region}",
                             *(f"{part.get(region, 0.0):.1f}%" for part in fills), "``place_regions.rpt``"))
        if args.layout_detail:
            builds = [os.path.dirname(os.path.dirname(def_path)) for def_path in (args.rev1_def, args.g150_def)]
            shapes = [outline(def_path) for def_path in (args.rev1_def, args.g150_def)]
            rows.append(("Die", *(f"{w:,.2f} x {h:,.2f} um ({w * h:,.0f} um2)" for (w, h), _ in shapes),
                         "final DEF"))
            rows.append(("Core", *(f"{w:,.2f} x {h:,.2f} um ({w * h:,.0f} um2)" for _, (w, h) in shapes),
                         "final DEF, rows"))
            cells = []
            for build in builds:
                scan, macros = freeze_areas(os.path.join(build, "logs", "outline.log"))
                (_, (w, h)) = outline(os.path.join(build, "layout", "1_floorplan.def"))
                cells.append(f"{100 * (scan + macros) / (w * h):.2f}% ({scan:,} + {macros:,} um2)")
            rows.append(("Utilization at freeze, synthesized cells with scan and macros over the part's own core",
                         *cells, "``outline.log``, freeze floorplan"))
            decaps = [decap_totals(os.path.join(build, "reports", "decap.rpt")) for build in builds]
            rows.append(("Decap placed", *(f"{cap:,.1f} pF in {count:,} cells" for count, cap, _, _ in decaps),
                         "``decap.rpt``"))
            rows.append(("Free sites before decap / after", *(f"{free:,} / {left:,}" for _, _, free, left in decaps),
                         "``decap.rpt``"))
            rows.append(("Global route, gcell edges over the adjusted capacity",
                         *(f"{route_excess(os.path.join(build, 'reports', 'global_route_summary.txt'))}"
                           for build in builds), "``global_route_summary.txt``"))
        pair("clk_core period", "period_clk_core_ns", "{:.4f} ns")
        pair("clk_reg period", "period_clk_reg_ns", "{:.1f} ns")
        pair("Setup slack, worst of every mode and corner", "setup_slack_ns", "{:+.3f} ns")

        grade = parts[1][0]
        period = figure(grade, "period_clk_core_ns")
        zero = period - figure(grade, f"setup_slack_func_{SLOW}_ns")
    except Unreadable as error:
        sys.exit(f"grade_comparison: {error}")

    folders = ", ".join((args.rev1_signoff, args.g150_signoff, os.path.dirname(args.rev1_def),
                         os.path.dirname(args.g150_def)))
    title = ("Metal revision 1 (137.5 MHz) against speed grade 150" if list(args.names) == ["Metal revision 1", "Speed grade 150"]
             else f"{args.names[0][0].upper()}{args.names[0][1:]} against {args.names[1]}")
    args.names = [name[0].upper() + name[1:] for name in args.names]
    lines = [f"{title}, generated by scripts/grade_comparison.py "
             f"from {folders}.", "", ".. list-table::", "   :header-rows: 1", ""]
    header = ("Figure", *args.names, "From")
    for row in (header, *rows):
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    met = all(slacks[corner][group][0] >= 0 for _, slacks, *_ in parts for corner, _ in CORNERS for group in groups)
    lines += ["", "TNS is summed over the endpoints that each group's report lists in order of slack. "
              + ("Every group's worst listed endpoint meets its check, so no endpoint violates and TNS is 0."
                 if met else "In every group a met path follows the violating ones, so the list holds them all."), ""]
    closing = (f"At the slow corner {args.names[1].lower() if args.power_detail else 'the grade'}'s worst setup path would reach 0 ns at a clk_core period of "
               f"{zero:.4f} ns ({1000 / zero:.1f} MHz), the period of {period:.4f} ns less its setup WNS.")
    lines.append(closing)
    for (path, _, verdict, failed), name in zip((part[0] for part in parts), (name.lower() for name in args.names)):
        if failed:
            lines += ["", f"The sign-off report of {name} ({path}) gives {verdict}, from its record check alone."]
    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        sys.exit(f"grade_comparison: {error}")
    print(closing)
    print(f"grade_comparison: {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
