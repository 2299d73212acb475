# Writes a one-instance wrapper of the block for its timing model, or compares the output arrivals and
# the input setup and hold slacks that scripts/model_arrivals.tcl gave for the flat block and for the model.
# usage: python3 scripts/compare_models.py wrapper NETLIST.v OUT.v
#        python3 scripts/compare_models.py compare FLAT.txt MODEL.txt FLAT_INPUTS.txt MODEL_INPUTS.txt
import re
import sys

TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02
# Kept small against the block's smallest hold margin, 0.088 ns in the ECO.
INPUT_TOLERANCE_NS = 0.005


def wrapper(netlist, out):
    text = open(netlist).read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)\n\s*(wire|sg13g2|RM_)", text, re.S)
    if not header:
        sys.exit(f"no module header in {netlist}")
    name, ports, declarations = header.group(1), header.group(2), header.group(3)
    names = [p.strip() for p in ports.split(",") if p.strip()]
    lines = [f"module wrapper ({', '.join(names)});"]
    for line in declarations.splitlines():
        if re.match(r"\s*(input|output)\b", line):
            lines.append(" " + line.strip())
    connections = ", ".join(f".{p}({p})" for p in names)
    lines += [f" {name} block ({connections});", "endmodule", ""]
    open(out, "w").write("\n".join(lines))


def arrivals(path):
    values = {}
    for line in open(path):
        port, value = line.split()
        values[port] = None if value == "none" else float(value)
    if not values:
        sys.exit(f"no arrivals in {path}")
    return values


def compare_outputs(flat_path, model_path):
    flat = arrivals(flat_path)
    model = arrivals(model_path)
    failed = 0
    worst = (0.0, "")
    for port in sorted(flat):
        if flat[port] is None:
            continue
        if model.get(port) is None:
            print(f"fail {port}: flat {flat[port]:.4f} ns, no arc in the model")
            failed += 1
            continue
        difference = model[port] - flat[port]
        if abs(difference) > max(TOLERANCE_NS, TOLERANCE_SHARE * flat[port]):
            print(f"fail {port}: flat {flat[port]:.4f} ns, model {model[port]:.4f} ns")
            failed += 1
        if abs(difference) >= abs(worst[0]):
            worst = (difference, port)
    timed = sum(v is not None for v in flat.values())
    if timed == 0:
        sys.exit("no output arrival in the flat block")
    print(f"{timed} outputs compared, largest difference {worst[0] * 1000:+.1f} ps at {worst[1]}")
    return failed


def input_checks(path):
    ports, slacks = {}, {}
    for line in open(path):
        fields = line.split()
        port = fields[0]
        if fields[1] == "none":
            ports[port] = fields[2]
            continue
        ports[port] = "timed"
        clock, clock_edge, check, edge, slack = fields[1:6]
        slacks[(port, clock, clock_edge, check, edge)] = float(slack)
    if not ports:
        sys.exit(f"no inputs in {path}")
    return ports, slacks


def compare_inputs(flat_path, model_path):
    flat_ports, flat = input_checks(flat_path)
    model_ports, model = input_checks(model_path)
    failed = 0
    for port in sorted(set(flat_ports) ^ set(model_ports)):
        print(f"fail {port}: an input of the {'flat block' if port in flat_ports else 'model'} only")
        failed += 1
    for port in sorted(set(flat_ports) & set(model_ports)):
        kinds = (flat_ports[port], model_ports[port])
        if "untimed" in kinds and "timed" not in kinds:
            print(f"fail {port}: no setup or hold check on either side")
            failed += 1

    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    count = {"setup": 0, "hold": 0}
    for key in sorted(set(flat) | set(model)):
        port, clock, clock_edge, check, edge = key
        name = f"{port} {check} {edge} to {clock} {clock_edge}"
        if key not in model:
            print(f"fail {name}: flat slack {flat[key]:.4f} ns, no arc in the model")
            failed += 1
            continue
        if key not in flat:
            print(f"fail {name}: model slack {model[key]:.4f} ns, no path in the flat block")
            failed += 1
            continue
        count[check] += 1
        difference = model[key] - flat[key]
        if abs(difference) > INPUT_TOLERANCE_NS:
            print(f"fail {name}: flat slack {flat[key]:.4f} ns, model {model[key]:.4f} ns")
            failed += 1
        if abs(difference) >= abs(worst[check][0]):
            worst[check] = (difference, f"{port} {edge}")

    timed = sum(flat_ports[port] == model_ports.get(port) == "timed" for port in flat_ports)
    if timed == 0:
        sys.exit("no input check in the flat block")
    print(f"{timed} inputs compared")
    for check in ("setup", "hold"):
        difference, where = worst[check]
        print(f"{count[check]} {check} arcs, largest difference {difference * 1000:+.1f} ps at {where}")
    left = [f"{port} ({kind})" for port, kind in sorted(flat_ports.items()) if kind in ("clock", "constant")]
    print(f"no arc on either side: {', '.join(left)}")
    return failed


def compare(flat_path, model_path, flat_inputs, model_inputs):
    failed = compare_outputs(flat_path, model_path) + compare_inputs(flat_inputs, model_inputs)
    print(f"model check: {'fail' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1] == "wrapper":
        wrapper(sys.argv[2], sys.argv[3])
    else:
        sys.exit(compare(*sys.argv[2:6]))
