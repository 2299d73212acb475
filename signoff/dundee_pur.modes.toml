# The modes of the 137.5 MHz part and its metal revision; the speed grade names its own functional
# constraints in signoff/dundee_pur_150.modes.toml.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
