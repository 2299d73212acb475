# The ECO with the kit's extra DRC rules and its density rules on. Run with --only drc; every other
# setting is that of signoff/dundee_pur_eco.toml.
include = ["signoff/dundee_pur.limits.toml", "signoff/dundee_pur.power.toml", "signoff/dundee_pur.common.toml", "signoff/dundee_pur.modes.toml"]
design = "design.json"

[files]
synth = "build/dundee_pur_eco/synth/dundee_pur.v"
def = "build/dundee_pur_eco/final/dundee_pur.def"
gds = "build/dundee_pur_eco/final/dundee_pur.gds"

# UPDATED KIT
# Derived from the installed kit by flow/kit_update.py: Liberty and cell LEF without the banned cells,
# wire capacitance of Metal1 to Metal5 scaled by 1.10 in the technology LEF and the extraction rules.
# The slow and fast corners take those rules with max and min RC (capacitance times 1.12 and 0.88, from
# flow/rc_corner_rules.py), as the baseline's corners take the installed kit's nominal rules.
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_eco/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_eco/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_eco/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_eco/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_eco/rcx_patterns_min.rules"

[platform]
lef = ["build/kit_eco/lef/sg13g2_tech.lef", "build/kit_eco/lef/sg13g2_stdcell.lef"]

# ECO
# The ECO starts from the baseline's routed layout, read here with each banned cell named by its
# replacement (flow/eco_start.py), because the updated kit's LEF has no banned cell. Cells are resized
# and buffers added, so the logic may differ only in those ways, and the ports, pins and outline stay
# as they are.
[frozen]
start = "build/dundee_pur_eco/start.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "metal and placement ECO for the kit update on the signed-off baseline"

[decks]
extra_rules = true
density = true
