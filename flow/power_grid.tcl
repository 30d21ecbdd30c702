source flow/common.tcl
open_stage floorplan

# TAPS
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        # the LVT tap, so that taps don't count against the SLVT share
        if {[$master getType] eq "CORE_WELLTAP" && [string match *_L [$master getName]]} {
            set tap_master [$master getName]
        }
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on both row layers, straps on the top layer of the level, which are
# also its supply pins, so the next level feeds them from above.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]
pdngen

save_stage power_grid
