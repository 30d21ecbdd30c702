include = ["signoff/stu_top_1100.limits.toml", "signoff/stu_top.sources.toml", "signoff/stu_top_patched.toml"]
design = "build/eco/design_1100.json"

# The top's 1.1 GHz grade: release 1.2's function (the RTL with the patch in
# eco/), laid out by the full flow at a 909 ps core period on the 1.0 GHz
# grade's floorplan, with the grade's tiles.
[files]
synth = "build/stu_top_1100/synth.v"
def = "build/stu_top_1100/final.def"
gds = "build/stu_top_1100/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stu_top_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stu_top_1100.shift.sdc"]

[[macro]]
name = "stu_tile"
lef = "build/stu_tile_1100/views/stu_tile.lef"
lib = { slow = "build/stu_tile_1100/views/stu_tile_SS.lib", typical = "build/stu_tile_1100/views/stu_tile_TT.lib", fast = "build/stu_tile_1100/views/stu_tile_FF.lib" }
gds = "build/stu_tile_1100/final.gds"
