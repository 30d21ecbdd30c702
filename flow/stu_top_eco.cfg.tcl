# ECO REPAIR
# The ECO's new and changed paths are repaired to the released top's worst
# slacks and a little over (setup +101.8 ps at SS and hold +10.4 ps at FF in
# the flow's own extraction), so no path that the ECO adds becomes the worst.
# Hold on the new paths reads about 3 ps lower once they are routed.
set eco_patch_setup_margin 103.0
set eco_patch_hold_margin 15.0

# The routed ECO is repaired again only where it falls under the released
# top's worst slacks.
set eco_route_setup_floor 101.0
set eco_route_hold_floor 10.4

# CLOCK LEAVES
set eco_leaf_new_sinks {clk 1 pclk 3}   ;# new flops that one leaf of each tree may take
set eco_clock_gate_drive ICGx4      ;# a new clock gate drives its 16 flops directly
set eco_leaf_setup_slack 130.0  ;# ps at SS, least setup slack through the flops of a leaf that takes a new sink
set eco_leaf_hold_slack 14.0    ;# ps, least hold slack into them
set eco_leaf_edge {clk 3.0 pclk 0.0}   ;# ps, leaves this close to the earliest or latest leaf arrival take no new flop
set eco_gate_delay 75.0         ;# ps at SS, a new clock gate with its 16 flops, beside its tap
set eco_gate_window 40.0        ;# ps, how much earlier than that a tap may be
