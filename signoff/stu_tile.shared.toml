# The tile's sign-off settings that both speed grades share: its scan ports,
# port budgets and SRAM models. Each grade's configuration includes this file
# beside its own locked limits.

# The RTL declares the scan ports and ties scan_out low; the chains are
# stitched in layout, so the functional mode compares with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in layout, after synthesis"

# PORT BUDGETS
# Derived from the top's floorplan in the tile's budget notes; the SDC gives
# the same figures in ps.
[[timing.port]]
name = "wgt_row*"
input_ns = [0.15, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "act_group*"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "drain_read"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "drain_index*"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "drain_data*"
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.3]
load_ff = 5.0

# The top's bench tests the tile where it stands, with the SRAM models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
