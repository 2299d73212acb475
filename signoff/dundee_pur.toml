include = "signoff/dundee_pur.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dundee_pur/synth/dundee_pur.v"
def = "build/dundee_pur/final/dundee_pur.def"
gds = "build/dundee_pur/final/dundee_pur.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
