include = ["signoff/dundee_pur.limits.toml", "signoff/dundee_pur.power.toml", "signoff/dundee_pur.common.toml", "signoff/dundee_pur.modes.toml"]

# The patched copy of the RTL and bench (make rev1-source), so that every functional check judges the
# revision's function
design = "build/dundee_pur_rev1/design.json"

[files]
synth = "build/dundee_pur_rev1/synth/dundee_pur.v"
def = "build/dundee_pur_rev1/final/dundee_pur.def"
gds = "build/dundee_pur_rev1/final/dundee_pur.gds"

# UPDATED KIT
# As for the kit-update ECO: the derived kit, with max RC at the slow corner and min RC at the fast one.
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

# DROP-IN REPLACEMENT
# The revision's function is laid out anew on every layer, with the ports, pins and outline of the
# kit-update part.
[frozen]
start = "build/dundee_pur_eco/final/dundee_pur.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "metal revision 1's function laid out anew on the updated kit, a drop-in replacement of the kit-update part"

[decks]
extra_rules = false
