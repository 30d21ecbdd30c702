# BLOCKS
set tile_master stu_tile
set weight_master fakeram_256x128
set act_master fakeram_256x64
set read_pins rd_out*
set tile_rows {north south}     ;# logical tile t sits in row t mod 2, column t / 2

# FLOORPLAN
set die_aspect 1.3              ;# die width over height
set edge_margin 5.0             ;# least room between the die edge and the tile rows
set tile_channel 12.0           ;# most room between tiles in a row
set band_channel 10.0           ;# between the middle band and each tile row
set keepout_size 30.0           ;# square at the north-east corner, also the south row's offset
set west_region 38.0            ;# west logic, west of the activation macros
set end_channel 12.0            ;# east of the last weight macro, which faces it
set min_pin_channel 10.0        ;# least channel that a macro pin edge faces
set block_halo 1.08             ;# rows kept clear around tiles and macros
set core_inset 0.432            ;# die edge to the rows, a multiple of the site and M5 pitch

# PINS
array set pin_layers {horizontal {M4 M6} vertical {M5 M7}}
set router_ports {rx_* tx_* clk rst_n}
set apb_ports {apb_* pclk presetn}
set scan_ports {scan_*}

# Every pin stands where the released floorplan placed it, which core
# integration has taken, so that a change of the netlist moves none. Without
# pin_file the floorplan places the pins afresh within the regions above.
set pin_file flow/stu_top.pins.tcl

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M2-M7

# TAPS
# The tile's own tap, because sign-off counts only the top's tap masters as
# taps when it looks for the wells of the tiles' cells.
set tap_master TAPCELL_WITH_FILLER_ASAP7_75t_L
set tap_distance 25.0

# POWER GRID
# Rails in the top's own rows, straps on M5 between the blocks, and a mesh on
# M6 to M9 over everything. The tiles' M5 straps and the macros' M4 pins are
# joined from the layer above.
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set mesh {
    M6 {width 0.288 pitch 10.8 cut_pitch {}}
    M7 {width 0.544 pitch 10.8 cut_pitch {0.34 0.08}}
    M8 {width 1.6   pitch 6.0  cut_pitch {}}
    M9 {width 1.6   pitch 6.0  cut_pitch {0.114 0.114}}
}
set bump_pitch 40.0             ;# per rail, the other rail's bumps at the centres between
set bump_pad 12.0               ;# square pad on M9 over which each feed is spread
set bump_feed_step 2.0          ;# feed points along each M9 strap under a pad

# SCAN
# The scan inputs that reach no tile carry the top's own chains: all but the
# last on clk, the last on pclk. The tile chains pass straight through. A
# port is followed through buffers only, so that the answer is the same
# before and after the top's chains are stitched.
proc reaches_tile {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return 1 }
        set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [reaches_tile [$term getNet]]} { return 1 }
        }
    }
    return 0
}

proc scan_chains {} {
    set block [ord::get_db_block]
    set own {}
    foreach port [lsort -dictionary [port_names [get_ports scan_in*]]] {
        if {![reaches_tile [[$block findBTerm $port] getNet]]} { lappend own $port }
    }
    list clk [lrange $own 0 end-1] pclk [lrange $own end end]
}
set chain_max_flops 700
# The top's own chains are striped across the die, so a chain's last flop
# can stand some 260 um from its pin at the APB corner, and the buffer at the
# scan output drives that wire. A BUFx2 reached 320.4 ps of slew at SS there,
# over the 320 ps limit.
set scan_out_buffer BUFx4_ASAP7_75t_L
set sync_first_stage {*first_stage*}
set clock_gate_cells ICG*
set scan_map {{^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} {SDFHx\1_\2}}

# PLACEMENT
set place_density 0.60

# The platform's signal wire (32 ohm and 0.173 fF a micron) fits blocks routed
# on the lower layers. The top's global routes put two fifths of their wire on
# M6 and M7, and their mix of layers gives 21.6 ohm and 0.171 fF a micron, so
# placement's estimates take that mix. With the platform's value the repairs at
# placement buffered the band's long nets for slew that no route showed.
set signal_wire_rc {-resistance 0.0216 -capacitance 0.171}
set max_fanout 24
set threshold_suffix {_ASAP7_75t_([A-Z]+)$}

# CLOCK TREE
# The SRAM clock pins are taken off the clock before the tree is built and
# hung on the register tree after it, each by a buffer at its pin and a tap
# that climbs the tree from the nearest top register's leaf until the SRAM's
# inputs meet hold.
set ram_masters {fakeram_256x128 fakeram_256x64}
set ram_clock_pin clk
set ram_setup_reserve 100.0     ;# ps of setup slack that the SRAM inputs keep as the tap climbs
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 20.0         ;# ps, inside the port registers' 30 ps band
set clock_cluster_size 20

# PORT BUFFERS
set port_buffer_cell BUFx3_ASAP7_75t_SL
set buffer_cells {^(BUF|HB)[0-9x]}

# REPAIR ON ROUTES
# The routes' estimate leaves no slew, capacitance or fanout miss here, yet
# the repair buffered some 3,300 nets into or over the tiles and SRAMs for
# edges sharper than any limit asks (3,789 buffers), so it runs only when
# the estimate shows a miss. The routed database still gets its own repair.
set route_repair_design violations

# REPAIR AFTER THE TREE
set setup_margin 10.0
set hold_margin 10.0

# FLOW CONSTRAINTS
# Functional mode holds scan_en low and shift mode runs at 10 ns, so the
# flow bounds its paths, into both clocks, by the shift period and keeps
# their hold check. Without this, repair spends buffers on paths that no mode
# times at 1 ns.
proc flow_constraints {} {
    set_max_delay 10000.0 -from [get_ports scan_en]

    # Core integration clocks the router at the middle of the unit's clock
    # insertion range, which at FF lies about 16 ps before the mean arrival at
    # the port registers that the budgets count from. The router's inputs
    # therefore keep 20 ps more hold in the flow, once the tree is built and
    # hold is repaired.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_input_delay {*}[at_mean_arrival clk] -min -20.0 [get_ports {rx_valid rx_data[*] tx_ready}]
    }

    # The chains are stitched again behind the tree, between each scan input
    # and the buffer at its scan output, so repair must leave that buffer.
    set outputs [get_cells -quiet scan_out_buffer_*]
    if {[llength $outputs]} { set_dont_touch $outputs }
}

# THRESHOLD RECOVERY
set recovery_slack 150.0        ;# ps at SS
set recovery_from {^(.*)_ASAP7_75t_(?:L|SL)$}
set recovery_to _ASAP7_75t_R

# ROUTING
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# FILL
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold needs its own implant

# ECO
# The tile's margins, since the top's extraction compares with sign-off's as
# the tile's does.
set eco_setup_margin 5.0
set eco_hold_margin 7.0
set eco_slew_margin 0           ;# percent of the limit
set eco_cap_margin 0            ;# percent of the limit
