include = ["signoff/stu_top.limits.toml", "signoff/stu_top.sources.toml"]
design = "design.json"

[files]
synth = "build/stu_top/synth.v"
def = "build/stu_top/final.def"
gds = "build/stu_top/final.gds"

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
gds = "build/stu_tile/final.gds"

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

# CROSSINGS
# The crossing notes describe each one; the resets are synchronized in both
# domains before any logic sees them.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into two-stage synchronizers in clk and in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.discard_req", "u_cdc.status_ack_apb"]
gated_by = ["u_cdc.apb_wait"]
reason = "pclk to clk request and acknowledge toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apb_reset_level"]
reason = "the APB side's handshake reset as a level into a two-stage synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack_core", "u_cdc.discard_ack_core", "u_cdc.status_req"]
reason = "clk to pclk acknowledge and request toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_word"]
to = ["u_cdc.core_cfg_word"]
reason = "held copy, unchanged while a commit is pending, loaded on the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.apb_status_word"]
reason = "status sample, unchanged until pclk acknowledges it, loaded on the synchronized status toggle"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "registers sit at word addresses and no field is wider than 9 bits, so these bits are ignored by the register map"
