include = ["signoff/dundee_pur_150lp.limits.toml", "signoff/dundee_pur.power.toml", "signoff/dundee_pur.common.toml",
    "signoff/dundee_pur_150.modes.toml"]

# The 150 MHz low-power part: speed grade 150's function, clock, outline, pins and constraints, with the
# power patches of lp150/ on the grade's copy of the metal revision, laid out anew on the updated kit.
# The bench's files and runs are those of the revision; its design file gives the grade's clock.
design = "build/dundee_pur_150lp/design.json"

[files]
synth = "build/dundee_pur_150lp/synth/dundee_pur.v"
def = "build/dundee_pur_150lp/final/dundee_pur.def"
gds = "build/dundee_pur_150lp/final/dundee_pur.gds"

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

# DROP-IN OUTLINE
# The part replaces speed grade 150 at the chip, so its ports, pins, pin order and outline are those of
# the release 1.1 updated-kit layout, which the grade kept. Cells, tree, routing and every layer are laid
# out anew, so placement and layers are not kept.
[frozen]
start = "build/dundee_pur_eco/final/dundee_pur.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz low-power part is a drop-in replacement of speed grade 150, laid out anew on all layers"
