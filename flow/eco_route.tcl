source flow/common.tcl
source flow/stu_top_eco.cfg.tcl
set ::clock_tree_built 1
open_stage eco_patch
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The router's extraction reaches the timer only through a SPEF file.
proc read_parasitics {name} {
    global build
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}

proc route_unwired {} {
    global signal_layers
    detailed_route -output_drc $::build/eco_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter 64 -verbose 1
}

proc placements {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc figures {} {
    dict create \
        setup_slow [worst_slack -max -scene slow] \
        setup_fast [worst_slack -max -scene fast] \
        hold_slow [worst_slack -min -scene slow] \
        hold_fast [worst_slack -min -scene fast] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# ROUTE
# Only the nets that the patch stage left without wires are routed.
route_unwired
read_parasitics eco_route_first
set first [figures]
report_checks -path_delay min -scenes fast -slack_max $eco_route_hold_floor -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $build/eco_route_hold_misses.txt
report_checks -path_delay max -scenes slow -slack_max $eco_route_setup_floor -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $build/eco_route_setup_misses.txt

# REPAIR ON ROUTES
# A miss left after routing is repaired on the changed cells and nets alone,
# as in the patch stage, and routed again.
set repairs {}
if {[dict get $first setup_slow] < $eco_route_setup_floor || [dict get $first hold_fast] < $eco_route_hold_floor
    || [dict get $first slew] || [dict get $first capacitance]} {
    set kept [placements]
    set held [dict create]
    foreach name [split [string trim [read [open $build/eco_held.txt]]] \n] { dict set held $name 1 }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    set open_cells [lmap inst [$block getInsts] {
        if {[dict exists $held [$inst getName]]} continue
        $inst getName
    }]
    unset_dont_touch [get_cells $open_cells]
    set open_nets {}
    foreach inst [get_cells $open_cells] {
        foreach pin [get_pins -of_objects $inst] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { lappend open_nets [get_full_name $net] }
        }
    }
    unset_dont_touch [get_nets [lsort -unique $open_nets]]
    global_route -start_incremental
    if {[dict get $first slew] || [dict get $first capacitance]} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        lappend repairs design
    }
    if {[dict get $first setup_slow] < $eco_route_setup_floor} {
        repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_buffer_removal -skip_pin_swap
        lappend repairs setup
    }
    # A released path whose clock leaf took a new sink may fall under the
    # released hold, so the net into each endpoint under it is opened too.
    if {[dict get $first hold_fast] < $eco_route_hold_floor} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $eco_route_hold_floor \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            lappend endpoints [get_full_name $pin]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { unset_dont_touch $net }
        }
        repair_timing -hold -hold_margin $eco_route_hold_floor -skip_buffer_removal
        lappend repairs "hold at [join $endpoints {, }]"
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    set outputs [get_cells -quiet scan_out_buffer_*]
    if {[llength $outputs]} { set_dont_touch $outputs }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $held [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    dict for {name place} [placements] {
        if {[dict exists $kept $name] && [dict get $kept $name] ne $place} {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    route_unwired
    read_parasitics eco_route_after
}
set last [figures]

# REPORT
set lines [list [format "%-32s %12s %12s" Figure "First route" "Final"]]
foreach {key label form} {
    setup_slow  "Setup WNS at SS (ps)" %.2f
    setup_fast  "Setup WNS at FF (ps)" %.2f
    hold_slow   "Hold WNS at SS (ps)"  %.2f
    hold_fast   "Hold WNS at FF (ps)"  %.2f
    slew        "Slew violations"      %d
    capacitance "Capacitance violations" %d
    fanout      "Fanout violations"    %d
} {
    lappend lines [format "%-32s %12s %12s" $label [format $form [dict get $first $key]] [format $form [dict get $last $key]]]
}
lappend lines "Repair on routes: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"
set report [open $build/eco_route_report.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -scenes slow -format end > $build/eco_route_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -format end > $build/eco_route_hold_paths.txt

save_stage eco
