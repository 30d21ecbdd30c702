include = ["signoff/stu_tile.limits.toml", "signoff/stu_tile.shared.toml"]
design = "designs/stu_tile.json"

[files]
synth = "build/stu_tile/synth.v"
def = "build/stu_tile/final.def"
gds = "build/stu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stu_tile.shift.sdc"]
