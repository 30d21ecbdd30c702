source flow/common.tcl

read_verilog $build/synth.v
link_design $design_top
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Sizes are kept in database units, so that every sum stays on its grid.
proc dbu {microns} { expr {round($microns * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }
proc up_to {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }
proc down_to {value grid} { expr {($value / $grid) * $grid} }
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
}

# BLOCKS
# Tiles and macros are found by master and ordered by the last number in their
# instance name (u_tile_3, macro[3]).
proc blocks_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            error "[$inst getName]: no index in the instance name"
        }
        lappend found [list $index $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set tiles [blocks_of $tile_master]
set weight_macros [blocks_of $weight_master]
set act_macros [blocks_of $act_master]
if {[llength $tiles] % 2 || [llength $tiles] == 0} { error "[llength $tiles] tiles do not fill two rows" }
if {[llength $act_macros] != 2} { error "[llength $act_macros] activation macros, two expected" }
if {[llength $weight_macros] < 2} { error "[llength $weight_macros] weight macros" }
set columns [expr {[llength $tiles] / 2}]

set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width [$tile_master_db getWidth]
set tile_height [$tile_master_db getHeight]
set macro_width [[[lindex $weight_macros 0] getMaster] getWidth]
set macro_height [[[lindex $weight_macros 0] getMaster] getHeight]
set act_width [[[lindex $act_macros 0] getMaster] getWidth]
set act_height [[[lindex $act_macros 0] getMaster] getHeight]

# GRIDS
# Blocks sit on the site grid and on the M5 track pitch in x, so the tiles'
# M5 pins land on the top's tracks. Macros sit on the M4 pitch in y for the
# same reason, and tiles on the row grid.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} { set site [$master getSite] }
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_grid [lcm $site_width [[$tech findLayer M5] getPitch]]
set macro_y_grid [[$tech findLayer M4] getPitch]
set inset [dbu $core_inset]

# OUTLINE
# The width holds a tile row, its channels and the keep-out; the height holds
# two tile rows, the middle band and its two channels. The margin is the one
# that gives the aspect, or the least margin if that is more.
set column_pitch [down_to [expr {$tile_width + [dbu $tile_channel]}] $x_grid]
set south_offset [up_to [dbu $keepout_size] $x_grid]
set band_height [up_to [expr {max($macro_height, 2 * $act_height)}] $row_height]
set channel [up_to [dbu $band_channel] $row_height]
set tile_rows_height [up_to $tile_height $row_height]
set inner_width [expr {($columns - 1) * $column_pitch + $tile_width + $south_offset}]
set inner_height [expr {2 * $tile_rows_height + 2 * $channel + $band_height}]
set margin [expr {max([dbu $edge_margin], round(($inner_width - $die_aspect * $inner_height) / (2.0 * ($die_aspect - 1.0))))}]
set margin_x [expr {$inset + [up_to [expr {$margin - $inset}] $x_grid]}]
set margin_y [expr {$inset + [up_to [expr {$margin - $inset}] $row_height]}]
set die_width [expr {$inner_width + 2 * $margin_x}]
set die_height [expr {$inner_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $inset] [um $inset] [um [expr {$die_width - $inset}]] [um [expr {$die_height - $inset}]]] \
    -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TILES
# Tile t sits in the north row for even t and the south row for odd t, so that
# the tiles' order along x follows the weight macros'. The south row is
# mirrored to face its pins north, to the middle band.
set south_y $margin_y
set band_y [expr {$south_y + $tile_rows_height + $channel}]
set north_y [expr {$band_y + $band_height + $channel}]
set placements {}
foreach inst $tiles {
    set index [lsearch $tiles $inst]
    set column [expr {$index / 2}]
    if {$index % 2 == 0} {
        lappend placements $inst [expr {$margin_x + $column * $column_pitch}] $north_y R0
    } else {
        lappend placements $inst [expr {$margin_x + $south_offset + $column * $column_pitch}] $south_y MX
    }
}

# MIDDLE BAND
# From the west: the west logic, the activation macros facing it, then the
# weight macros in pairs, the first of each pair mirrored so that both pin
# edges face one channel between them. An odd last macro is mirrored to face
# the channel at the east end. Whatever the fixed widths leave is shared out
# over the pair channels.
set macro_y [up_to $band_y $macro_y_grid]
set act_x [expr {$margin_x + [up_to [dbu $west_region] $x_grid]}]
# The upper one sits at the top of the band, so the rows' spare height lies
# between the two: abutted, the router shorts the upper one's lowest pin to
# the supply strap beside it.
lappend placements [lindex $act_macros 0] $act_x [up_to $band_y $macro_y_grid] R0
lappend placements [lindex $act_macros 1] $act_x [down_to [expr {$band_y + $band_height - $act_height}] $macro_y_grid] R0
set count [llength $weight_macros]
set pairs [expr {$count / 2}]
set east_x [expr {$die_width - $margin_x}]
set end_width [expr {$count % 2 ? [dbu $end_channel] : 0}]
set spare [expr {$east_x - $end_width - $act_x - $act_width - $count * $macro_width}]
set pair_channel [down_to [expr {$spare / $pairs}] $x_grid]
if {$pair_channel < [dbu $min_pin_channel]} {
    error "pair channels of [um $pair_channel] um, under [um [dbu $min_pin_channel]] um"
}
# A macro's read pins fill the lower part of its pin edge. A macro whose read
# data go mostly to the north row is turned upside down (MX, or R180 for the
# mirrored one of a pair), so that those pins stand at the top of the band.
proc reads_north {macro} {
    global tiles
    set north 0
    set south 0
    foreach iterm [$macro getITerms] {
        if {![string match $::read_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set index [lsearch $tiles [$load getInst]]
            if {$index < 0} continue
            if {$index % 2 == 0} { incr north } else { incr south }
        }
    }
    expr {$north > $south}
}

set x [expr {$act_x + $act_width}]
foreach inst $weight_macros {
    set index [lsearch $weight_macros $inst]
    set turned [reads_north $inst]
    if {$index % 2 == 0} {
        lappend placements $inst $x $macro_y [expr {$turned ? "R180" : "MY"}]
        set x [expr {$x + $macro_width + $pair_channel}]
    } else {
        lappend placements $inst $x $macro_y [expr {$turned ? "MX" : "R0"}]
        set x [expr {$x + $macro_width}]
    }
}
set end_width [expr {$east_x - ($x - ($count % 2 ? $pair_channel : 0))}]

# A turned macro's pins fall between the M4 tracks, since the macro's height
# is a whole number of pitches and its pins sit off the middle of one; it
# moves up to the next track.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set placed {}
foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    if {[[$inst getMaster] getName] eq $weight_master && $orientation in {MX R180}} {
        set box [[lindex [$inst getITerms] 0] getBBox]
        foreach iterm [$inst getITerms] {
            if {[string match $read_pins [[$iterm getMTerm] getName]]} { set box [$iterm getBBox]; break }
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set shift [expr {(($track_origin - $centre) % $track_step + $track_step) % $track_step}]
        set y [expr {$y + $shift}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    }
    $inst setPlacementStatus FIRM
    lappend placed $inst $x $y $orientation
}
set placements $placed

# KEEP-OUT
# The north-east corner holds no cell, wire or grid: a hard placement
# blockage and an obstruction on every routing layer.
set keepout [list [expr {$die_width - [dbu $keepout_size]}] [expr {$die_height - [dbu $keepout_size]}] $die_width $die_height]
create_blockage -region [lmap value $keepout { um $value }]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$keepout
}

# Rows that come within the halo of the keep-out end west of it, so that no
# tap, end cap or rail lands in it or at its edge.
set halo [dbu $block_halo]
set row_limit [list [expr {[lindex $keepout 0] - $halo}] [expr {[lindex $keepout 1] - $halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $row_limit 1] || [$box xMax] <= [lindex $row_limit 0]} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set row_site [$row getSite]
    set orientation [$row getOrient]
    set sites [expr {([lindex $row_limit 0] - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites [$row_site getWidth]
}

# PINS
# Router, core clock and reset on the west edge at the middle band's height;
# APB, its clock and reset at the west end of the south edge below the APB
# corner, and scan beside them.
set band_top [expr {$band_y + $band_height}]
set_io_pin_constraint -pin_names [get_ports $router_ports] -region [format "left:%.3f-%.3f" [um $band_y] [um $band_top]]
foreach group {rx_* tx_*} {
    set_io_pin_constraint -pin_names [get_ports [lsort -dictionary [port_names [get_ports $group]]]] -group -order
}
set apb_end [expr {$margin_x + $south_offset}]
set_io_pin_constraint -pin_names [get_ports $apb_ports] -region [format "bottom:%.3f-%.3f" [um $inset] [um $apb_end]]
set_io_pin_constraint -pin_names [get_ports [lsort -dictionary [port_names [get_ports apb_p*]]]] -group -order

# A tile's chains end on the south edge below it, since functional mode times
# them against the router's 360 ps budget and a tile at the east end is too
# far from the APB corner for that. The top's own chains and scan_en stay
# beside the APB.
set tile_scan {}
foreach {inst x y orientation} $placements {
    if {[$inst getMaster] ne $tile_master_db} continue
    set ports {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match scan_in* [[$iterm getMTerm] getName]] && ![string match scan_out* [[$iterm getMTerm] getName]]} continue
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    }
    set low [expr {max($x, $apb_end)}]
    set_io_pin_constraint -pin_names [get_ports $ports] -region [format "bottom:%.3f-%.3f" [um $low] [um [expr {$x + $tile_width}]]]
    lappend tile_scan {*}$ports
}
set own_scan [lmap port [port_names [get_ports $scan_ports]] { if {$port in $tile_scan} continue; set port }]
set scan_end [expr {$apb_end + $tile_width / 2}]
set_io_pin_constraint -pin_names [get_ports $own_scan] -region [format "bottom:%.3f-%.3f" [um $apb_end] [um $scan_end]]
proc fixed_pin {name layer x1 y1 x2 y2} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
if {[info exists pin_file]} {
    source $pin_file
} else {
    place_pins -hor_layers $pin_layers(horizontal) -ver_layers $pin_layers(vertical) -exclude top:* -exclude right:*
}

# REPORT
set report [open $build/floorplan_report.txt w]
puts $report [format "die %.3f x %.3f um, aspect %.3f, margin %.3f x %.3f um" \
    [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}] [um $margin_x] [um $margin_y]]
puts $report [format "rows: south tiles %.3f, band %.3f to %.3f, north tiles %.3f, channels %.3f um" \
    [um $south_y] [um $band_y] [um $band_top] [um $north_y] [um $channel]]
puts $report [format "tile pitch %.3f um, channel %.3f um, south offset %.3f um" \
    [um $column_pitch] [um [expr {$column_pitch - $tile_width}]] [um $south_offset]]
puts $report [format "pair channel %.3f um, end channel %.3f um, west region %.3f um" \
    [um $pair_channel] [um $end_width] [um [expr {$act_x - $margin_x}]]]
foreach {inst x y orientation} $placements {
    puts $report [format "%-10s %-24s %9.3f %9.3f %s" [[$inst getMaster] getName] [$inst getName] [um $x] [um $y] $orientation]
}
close $report

save_stage floorplan
