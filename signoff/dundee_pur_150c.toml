include = ["signoff/dundee_pur_150c.limits.toml", "signoff/dundee_pur_150c.power.toml", "signoff/dundee_pur.common.toml",
    "signoff/dundee_pur_150.modes.toml"]

# The compact part: the 150 MHz low-power part's function, clock, constraints and ports, with its power
# patches of lp150/ on the grade's copy of the metal revision, laid out anew on the updated kit in a 3:2
# outline at 62% utilization. The bench's files and runs are those of the revision; its design file gives
# the grade's clock. Its supplies are fed at the crossings of the chip's straps with its own stripes.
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

# PORTS AND PIN ORDER
# The part takes the low-power part's place at a chip with less room: its ports, and the edge and order of
# its pins along each edge, are the low-power part's, while the outline and the pins' places are new.
[frozen]
start = "build/dundee_pur_150lp/final/dundee_pur.def"
keep = ["ports", "pin_order"]
reason = "the compact part keeps the low-power part's ports and the order of its pins along each edge, in a smaller outline laid out anew"
