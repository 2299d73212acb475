# The baseline with the kit's extra DRC rules and its density rules on. Run with --only drc;
# every other setting is that of signoff/dundee_pur.toml.
include = ["signoff/dundee_pur.limits.toml", "signoff/dundee_pur.power.toml", "signoff/dundee_pur.common.toml", "signoff/dundee_pur.modes.toml"]
design = "design.json"

[files]
synth = "build/dundee_pur/synth/dundee_pur.v"
def = "build/dundee_pur/final/dundee_pur.def"
gds = "build/dundee_pur/final/dundee_pur.gds"

[decks]
extra_rules = true
density = true
