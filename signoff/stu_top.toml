include = ["signoff/stu_top.limits.toml", "signoff/stu_top.sources.toml"]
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
name = "stu_tile"
lef = "build/stu_tile/views/stu_tile.lef"
lib = { slow = "build/stu_tile/views/stu_tile_SS.lib", typical = "build/stu_tile/views/stu_tile_TT.lib", fast = "build/stu_tile/views/stu_tile_FF.lib" }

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

# PORTS
# In functional mode the scan ports carry no data, but they are timed like the
# router's ports, since scan_en and the chain ends sit on core registers.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"
