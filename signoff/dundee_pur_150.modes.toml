# The modes of speed grade 150: the grade's functional constraints, and shift mode as the block's.
[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
