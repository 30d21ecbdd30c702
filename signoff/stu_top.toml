include = "signoff/stu_top.limits.toml"
design = "design.json"

[files]
synth = "build/stu_top/synth.v"
def = "build/stu_top/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/stu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The RTL declares the scan ports and ties the top's own scan outputs low; the
# chains are swapped in and stitched in layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in layout, after synthesis"
