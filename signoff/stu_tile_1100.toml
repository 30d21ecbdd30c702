# The tile's 1.1 GHz grade: the released RTL at a 909 ps core period, on the
# 1.0 GHz grade's outline and pins. Shift mode runs at 100 MHz in both grades.
include = ["signoff/stu_tile_1100.limits.toml", "signoff/stu_tile.shared.toml"]
design = "designs/stu_tile_1100.json"

[files]
synth = "build/stu_tile_1100/synth.v"
def = "build/stu_tile_1100/final.def"
gds = "build/stu_tile_1100/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stu_tile_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stu_tile_1100.shift.sdc"]
