source flow/common.tcl

read_verilog $build/synth.v
link_design $design_top
read_constraints
set block [ord::get_db_block]

# SCAN-SWAPPED AREA
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 $master]}]
        incr flops
    }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $placement_growth)}]

# OUTLINE
# The core holds the placed cells and the taps at the target utilization. Taps
# depend on the core's width, so the size is found in a few rounds.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} { set tap_master $master }
    }
}
set site [$tap_master getSite]
set site_width [expr {[$site getWidth] / double([$block getDbUnitsPerMicron])}]
set row_height [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]
set tap_area [area_um2 $tap_master]
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($placed_area + $tap_total) / $utilization}]
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set height [expr {$width * $aspect_ratio}]
    set rows [expr {int(round($height / $row_height / 2.0)) * 2}]
    set sites [expr {int(round($width / $site_width))}]
    set taps_per_row [expr {2 + int($sites * $site_width / $tap_distance)}]
    set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
# A grade that shares another grade's floorplan gives its core in rows and
# sites, and the cells then fill it as they come.
if {[info exists core_rows]} {
    set rows $core_rows
    set sites $core_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $build/floorplan_report.txt w]
puts $report [format "cells %d flops %d" [llength [$block getInsts]] $flops]
puts $report [format "cell_area_um2 %.1f scan_area_um2 %.1f placed_area_um2 %.1f taps_um2 %.1f" \
    $cell_area $scan_area $placed_area $tap_total]
puts $report [format "core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]
close $report

# PINS
# Each group gets a stretch of the edge in proportion to its pins, in bit
# order, and the pins are spread as far apart as the edge allows.
set groups [pin_groups]
set total 0
foreach group $groups { incr total [llength $group] }
set edge_begin $core_margin
set edge_length $core_width
set placed 0
foreach group $groups {
    set begin [expr {$edge_begin + $edge_length * $placed / $total}]
    incr placed [llength $group]
    set end [expr {$edge_begin + $edge_length * $placed / $total}]
    set ports [get_ports [lsort -dictionary $group]]
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $pin_edge $begin $end]
    set_io_pin_constraint -pin_names $ports -group -order
}
set closed {}
foreach edge [lsearch -all -inline -not {top bottom left right} $pin_edge] { lappend closed -exclude $edge:* }
set pitch [[[ord::get_db_tech] findLayer $pin_layers([expr {$pin_edge in {top bottom} ? "vertical" : "horizontal"}])] getPitch]
set spacing [expr {max(2, int($edge_length * [$block getDbUnitsPerMicron] / $total / $pitch))}]
place_pins -hor_layers $pin_layers(horizontal) -ver_layers $pin_layers(vertical) \
    -min_distance $spacing -min_distance_in_tracks {*}$closed

save_stage floorplan
