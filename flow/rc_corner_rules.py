import re
import sys

# usage: python3 flow/rc_corner_rules.py NOMINAL.rules OUT.rules FACTOR
# The kit's extraction rules are nominal. The slow corner's max RC and the fast corner's min RC scale
# every capacitance by 1.12 and 0.88, as the sign-off does with the kit's own rules, and keep the
# resistance.
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
row = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")


def fail(message):
    sys.exit(f"rc corner rules: {message}")


def scaled(token):
    value = float(token) * factor
    return token if value == 0 else f"{value:.9e}"


lines = open(source).read().splitlines(keepends=True)
kind = None
rows_left = 0
changed = 0
for number, line in enumerate(lines):
    fields = line.split()
    if rows_left:
        match = row.match(line)
        if not match:
            fail(f"{source}:{number + 1}: table row of four numbers expected")
        # RESOVER rows hold two neighbour distances and the resistance, no capacitance.
        if kind != "RESOVER":
            parts = list(match.groups())
            before = (float(parts[3]), float(parts[5]))
            parts[3], parts[5] = scaled(parts[3]), scaled(parts[5])
            after = (float(parts[3]), float(parts[5]))
            if any(abs(new - old * factor) > 1e-6 * abs(old * factor) for old, new in zip(before, after)):
                fail(f"{source}:{number + 1}: scaling lost precision")
            lines[number] = "".join(parts)
            changed += 1
        rows_left -= 1
        continue
    if fields[:1] == ["Metal"]:
        if len(fields) < 3:
            fail(f"{source}:{number + 1}: table header does not parse")
        kind = fields[2]
    elif fields[:2] == ["DIST", "count"]:
        rows_left = int(fields[2])
if rows_left:
    fail(f"{source} ends inside a table")
if changed == 0:
    fail(f"no capacitance row in {source}")
open(target, "w").write("".join(lines))
print(f"rc corner rules: {changed} rows of {source} scaled by {factor} into {target}")
