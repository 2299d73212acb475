# Writes a one-instance wrapper of the block for its timing model, or compares the output arrivals that
# scripts/model_arrivals.tcl gave for the flat block and for the model.
# usage: python3 scripts/compare_models.py wrapper NETLIST.v OUT.v
#        python3 scripts/compare_models.py compare FLAT.txt MODEL.txt
import re
import sys

TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02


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


def compare(flat_path, model_path):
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
    print(f"model check: {'fail' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1] == "wrapper":
        wrapper(sys.argv[2], sys.argv[3])
    else:
        sys.exit(compare(sys.argv[2], sys.argv[3]))
