include = ["signoff/dundee_pur.limits.toml", "signoff/dundee_pur.power.toml", "signoff/dundee_pur.common.toml", "signoff/dundee_pur.modes.toml"]
design = "design.json"

[files]
synth = "build/dundee_pur/synth/dundee_pur.v"
def = "build/dundee_pur/final/dundee_pur.def"
gds = "build/dundee_pur/final/dundee_pur.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells does: they run on one core and
# take the longest of the deck. signoff/dundee_pur_xdrc.toml runs them, with the density rules.
[decks]
extra_rules = false
