source flow/common.tcl
open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
# Rows are cut around the tiles and macros with a halo, and every piece gets
# its taps. The pieces are short and many, so they get no end caps.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $block_halo -halo_width_y $block_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails in the top's own rows, M5 straps between the blocks, and the mesh
# from M6 to M9 over the whole die. The straps stop at the blocks'
# obstructions and at the keep-out.
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins [lindex $mesh end-1]
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
foreach {layer settings} $mesh {
    set width [dict get $settings width]
    set pitch [dict get $settings pitch]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]
set lower $strap_layer
foreach {layer settings} $mesh {
    set cut_pitch [dict get $settings cut_pitch]
    if {$lower eq $strap_layer} {
        add_pdn_connect -grid core -layers [list $lower $layer]
    } elseif {[llength $cut_pitch]} {
        add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
    } else {
        add_pdn_connect -grid core -layers [list $lower $layer]
    }
    set lower $layer
}

# TILES
# The tiles' supply pins are M5 straps, joined from the M6 straps above them.
define_pdn_grid -name tiles -macro -cells [list $tile_master] -halo [list $block_halo] -voltage_domains CORE
add_pdn_connect -grid tiles -layers [list $strap_layer [lindex $mesh 0]]

# MACROS
# The SRAMs' supply pins are M4 bars across the whole macro, joined from the
# M5 straps that pass over them.
define_pdn_grid -name rams -macro -cells [list $weight_master $act_master] -halo [list $block_halo] -voltage_domains CORE
add_pdn_connect -grid rams -layers [list M4 $strap_layer]

pdngen

save_stage power_grid
