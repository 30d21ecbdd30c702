# FLOORPLAN
set utilization 0.58            ;# cells, scan flops and taps over the core, placed
set placement_growth 0.03       ;# port buffers and repair, over the scan-swapped netlist
set aspect_ratio 1.14           ;# core height over width
set core_margin 1.08            ;# die edge to core, four rows and twenty sites

# PINS
# Every signal pin is on the south edge, which faces the middle band at the
# top. The weight row is split so that each lane's slice stands below it, and
# the shared inputs, clock and drain sit between the halves.
set pin_edge bottom
array set pin_layers {horizontal M4 vertical M5}
proc pin_groups {} {
    set row [lsort -dictionary [port_names [get_ports wgt_row*]]]
    set half [expr {[llength $row] / 2}]
    list [lrange $row 0 [expr {$half - 1}]] \
        [port_names [get_ports {act_group* ctl_*}]] \
        [port_names [get_ports {clk rst drain_* scan_*}]] \
        [lrange $row $half end]
}

# THRESHOLD RECOVERY
set recovery_slack 150.0        ;# ps at SS, the width of the stage balance band
set recovery_from {^(.*)_ASAP7_75t_(?:L|SL)$}
set recovery_to _ASAP7_75t_R

# ROUTING LAYERS
set signal_layers M2-M5
set clock_layers M2-M5

# TAPS
set tap_distance 25.0

# POWER GRID
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# SCAN
# Chains by clock, each from scan_in[i] to scan_out[i].
proc scan_chains {} {
    list clk [lsort -dictionary [port_names [get_ports scan_in*]]]
}
set chain_max_flops 700
set scan_out_buffer BUFx2_ASAP7_75t_L
set sync_first_stage {}          ;# no synchronizer in the tile
set clock_gate_cells ICG*
set scan_map {{^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} {SDFHx\1_\2}}

# PLACEMENT
set place_density 0.66
set max_fanout 24
set threshold_suffix {_ASAP7_75t_([A-Z]+)$}

# REGISTER COPIES
# Sinks are counted through buffers and inverters, as the fanout target does.
set buffer_cells {^(BUF|HB)[0-9x]}
set inverter_cells {^(INV|CKINVDC)x}
set uncounted_pins {CLK SE}
set scan_input_pins {SI}
set copy_inverter INVx2_ASAP7_75t_L

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 20.0         ;# ps, well inside the port registers' 30 ps band
set clock_cluster_size 20

# REPAIR ON ROUTES
set route_repair_design always

# REPAIR AFTER THE TREE
set setup_margin 10.0
set hold_margin 10.0            ;# flat timing at the top reads hold 4 to 6 ps worse

# THRESHOLD RECOVERY
set recovery_slack 150.0        ;# ps at SS, the width of the stage balance band
set recovery_from {^(.*)_ASAP7_75t_(?:L|SL)$}
set recovery_to _ASAP7_75t_R

# ROUTING
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# FILL
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold needs its own implant

# ECO
# The router's extraction reads setup a few ps below sign-off's and hold at FF
# within 0.5 ps of it. Setup keeps 5 ps, because the nets that the repair
# changes are timed by estimate until they are routed again, and hold keeps
# 7 ps, because flat timing at the top reads hold up to 6 ps worse than the
# tile alone. Slew and capacitance keep to the Liberty limits, as sign-off does.
set eco_setup_margin 5.0
set eco_hold_margin 7.0
set eco_slew_margin 0           ;# percent of the limit
set eco_cap_margin 0            ;# percent of the limit
