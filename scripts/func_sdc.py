"""Writes a part's functional constraints from the common body, with the core period in place of every
@CORE_PERIOD@. With --check it writes nothing and fails where the committed file differs."""
import argparse
import difflib
import re
import sys
from pathlib import Path

MARK = "@CORE_PERIOD@"

parser = argparse.ArgumentParser()
parser.add_argument("body", help="the common body, such as constraints/func.sdc.in")
parser.add_argument("out", help="the part's SDC file")
parser.add_argument("--period", required=True, help="the core clock's period in ns, as the SDC writes it")
parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
args = parser.parse_args()

if not re.fullmatch(r"\d+(\.\d+)?", args.period) or float(args.period) <= 0:
    raise SystemExit(f"period {args.period!r} is not a positive number of ns")

body = Path(args.body).read_text()
clock_lines = [line for line in body.splitlines() if line.startswith("create_clock -name clk_core ")]
if len(clock_lines) != 1 or MARK not in clock_lines[0]:
    raise SystemExit(f"{args.body}: the clk_core clock must be created once, with the period {MARK}")

text = body.replace(MARK, args.period)
left = sorted(set(re.findall(r"@[A-Z_]+@", text)))
if left:
    raise SystemExit(f"{args.body}: no value for {' '.join(left)}")

header = (f"# Generated from {args.body} by scripts/func_sdc.py with clk_core at {args.period} ns.\n"
          f"# Edit the body and run make func-sdc.\n")
text = header + text

# CHECK
if args.check:
    out = Path(args.out)
    committed = out.read_text() if out.exists() else ""
    if committed == text:
        print(f"pass {args.out}: written from {args.body} at {args.period} ns")
        sys.exit(0)
    print(f"fail {args.out}: differs from {args.body} at {args.period} ns")
    diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), args.out, "generated", lineterm="")
    for line in list(diff)[:20]:
        print(line)
    sys.exit(1)

Path(args.out).write_text(text)
print(f"wrote {args.out} at {args.period} ns")
