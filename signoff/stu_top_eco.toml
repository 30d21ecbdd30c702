include = ["signoff/stu_top.limits.toml", "signoff/stu_top.sources.toml", "signoff/stu_top_eco.frozen.toml", "signoff/stu_top_patched.toml"]
design = "build/eco/design.json"

# Release 1.2: the patched RTL's synthesis, and the released routed top with
# the changed cones copied in by the ECO stages.
[files]
synth = "build/stu_top_eco/synth.v"
def = "build/stu_top_eco/final.def"
gds = "build/stu_top_eco/final.gds"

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

# FROZEN
# The [frozen] table is generated from the patch stage's lists (make
# eco-frozen) and compared with them by make check-eco-frozen.

# ECO SIZE
# The bounds come from the patched RTL's synthesis, as the run record derives
# them: the cells and nets that the changed cones hold there, with a clock,
# a scan enable and a chain net for each new register and a clock and a scan
# enable net for each new clock gate, times the release's growth from
# synthesized to placed cells (13,056 over 8,208).
[[goal]]
figure = "cells_added"
max = 968

[[goal]]
figure = "cells_removed"
max = 475

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1876

# FAULTS
# Each patch plants a fault in the ECO's RTL patch; the ECO's bench must
# catch every one of them.
[[fault]]
patch = "eco/faults/stall_without_valid.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_not_reset.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_16_bits.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_unmasked.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/old_identification.patch"
build = "make eco-sources"
fails = "bench"
