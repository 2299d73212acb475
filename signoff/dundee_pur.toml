include = ["signoff/dundee_pur.limits.toml", "signoff/dundee_pur.power.toml", "signoff/dundee_pur.common.toml"]

[files]
synth = "build/dundee_pur/synth/dundee_pur.v"
def = "build/dundee_pur/final/dundee_pur.def"
gds = "build/dundee_pur/final/dundee_pur.gds"
