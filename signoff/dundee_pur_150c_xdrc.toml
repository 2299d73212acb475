# The compact part with the kit's extra DRC rules and its density rules on. Run with --only drc; every
# other setting is that of signoff/dundee_pur_150c.toml.
include = ["signoff/dundee_pur_150c.limits.toml", "signoff/dundee_pur_150c.power.toml", "signoff/dundee_pur.common.toml",
    "signoff/dundee_pur_150.modes.toml"]

# The compact part: the low-power part's function, clock, constraints and ports in a 3:2 outline at 62%
# utilization, laid out anew on the updated kit.
design = "build/dundee_pur_150c/design.json"

[files]
synth = "build/dundee_pur_150c/synth/dundee_pur.v"
def = "build/dundee_pur_150c/final/dundee_pur.def"
gds = "build/dundee_pur_150c/final/dundee_pur.gds"

# UPDATED KIT
# The derived kit of the kit-update ECO, with max RC at the slow corner and min RC at the fast one.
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

[decks]
extra_rules = true
density = true
