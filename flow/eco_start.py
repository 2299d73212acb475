# Writes the baseline's routed DEF with each banned cell named by its replacement, so that the updated
# kit's LEF, which lacks the banned cells, can read it as the start of the ECO's frozen check.
# usage: python3 flow/eco_start.py BASELINE.def OUT.def
import re
import sys

REPLACEMENTS = {
    "sg13g2_inv_1": "sg13g2_inv_2",
    "sg13g2_buf_1": "sg13g2_buf_2",
    "sg13g2_dlygate4sd3_1": "sg13g2_dlygate4sd2_1",
}

text = open(sys.argv[1]).read()
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit(f"no COMPONENTS section in {sys.argv[1]}")
if "sg13g2_mux4_1" in text[start:end]:
    sys.exit("the baseline holds a four-input multiplexer, which has no single replacement")

pattern = re.compile(r"^(\s*-\s+\S+\s+)(%s)(\s)" % "|".join(REPLACEMENTS), re.MULTILINE)
section, count = pattern.subn(lambda m: m.group(1) + REPLACEMENTS[m.group(2)] + m.group(3), text[start:end])
open(sys.argv[2], "w").write(text[:start] + section + text[end:])
print(f"{count} banned cells renamed in {sys.argv[2]}")
