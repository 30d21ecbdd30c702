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

# BUMPS
# Each rail has its bumps on a square lattice of the per-rail pitch, and the
# other rail's lattice is shifted by half a pitch both ways. None lies over
# the keep-out. Each bump feeds its rail's M9 straps under the pad,
# at points spread along them, which sign-off takes as the supply's sources.
set die [$block getDieArea]
set lattice [expr {$bump_pitch / 2.0}]
set half_pad [expr {$bump_pad / 2.0}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $bump_pad) / $lattice) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $lattice) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $lattice) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $lattice) / 2.0}]
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set pad_layer [[[ord::get_db] getTech] findLayer [lindex $mesh end-1]]
set feeds {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set bump_list [open $build/bumps.csv w]
puts $bump_list "net,x_um,y_um,pad_um"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {$column % 2 != $row % 2} continue
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $lattice}]
        set y [expr {$y0 + $row * $lattice}]
        if {$x + $half_pad > $keepout_x && $y + $half_pad > $keepout_y} continue
        set points {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $pad_layer} continue
                set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($strap_x - $x) > $half_pad} continue
                for {set feed [expr {$y - $half_pad}]} {$feed <= $y + $half_pad + 1e-6} {set feed [expr {$feed + $bump_feed_step}]} {
                    if {$feed * $dbu < [$box yMin] || $feed * $dbu > [$box yMax]} continue
                    lappend points [format {["%s", %.3f, %.3f]} [$pad_layer getName] $strap_x $feed]
                }
            }
        }
        if {![llength $points]} { error "bump at $x $y meets no $net strap" }
        dict lappend feeds $net {*}$points
        dict incr bumps $net
        puts $bump_list [format "%s,%.3f,%.3f,%.1f" $net $x $y $bump_pad]
    }
}
close $bump_list
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[\n    [join [dict get $feeds $net] ",\n    "]\n\]"
}
close $sources
puts [format "bumps: %d VDD and %d VSS at %.1f um per rail, %.1f um pads" \
    [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $bump_pad]

save_stage power_grid
