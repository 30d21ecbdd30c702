source flow/common.tcl
set ::clock_tree_built 1
open_stage detail_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The router's extraction reaches the timer only through a SPEF file, so each
# reading is written out and read back.
proc read_parasitics {name} {
    global build
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}

proc is_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}
}

# Load pins of every signal net.
proc fanouts {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        dict set found [$net getName] $loads
    }
    return $found
}

proc figures {} {
    global max_fanout
    set cells 0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_cell $inst]} continue
        incr cells
        if {[[$inst getMaster] isSequential]} { incr flops }
    }
    set loads [dict values [fanouts]]
    dict create \
        setup_wns [worst_slack -max -scene slow] \
        setup_tns [total_negative_slack -max -scene slow] \
        hold_wns [worst_slack -min -scene fast] \
        hold_tns [total_negative_slack -min -scene fast] \
        hold_slow [worst_slack -min -scene slow] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        wide_nets [llength [lmap count $loads { if {$count > $max_fanout} { set count } else continue }]] \
        largest_fanout [tcl::mathfunc::max {*}$loads] \
        cells $cells \
        flops $flops
}

# Master, origin and orientation of every instance.
proc placements {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# Pins of every net that the router wires, power and ground aside.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# BEFORE
read_parasitics eco_before
set before [figures]
set placed [placements]
set wired [net_pins]

# REPAIR
# Slew, capacitance and fanout are held to the limits of Liberty and the
# constraints, which sign-off judges. The register fanout target counts sinks
# through buffers, so buffering cannot meet it, and nets of more loads were
# sized for timing by the earlier repairs.
# Buffers are never removed, and the flop count is checked below, so that no
# cell leaves a scan chain and no flop joins one. Timing repair runs only
# where a slack is under its margin, because the hold repair otherwise pads
# endpoints that already meet it.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set repairs {}
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    lappend repairs setup
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
    lappend repairs hold
}

# CHANGED CELLS
set changed [dict create]
set added 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        dict set changed $name 1
        incr added
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
        incr resized
    } elseif {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
        dict set changed $name 1
        incr shifted
    }
}
set removed [lmap name [dict keys $placed] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]
if {[llength $removed]} { error "the repair removed [llength $removed] cells, such as [lindex $removed 0]" }

# LEGALIZE
# Every cell that the repair left alone is locked at its own site, so the
# legalizer moves only new, resized and moved cells.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# TOUCHED NETS
# A net is routed again when its pins changed or one of its cells moved. Its
# old wire is destroyed, so the router starts it afresh from the new guides.
set moved {}
dict for {name place} [placements] {
    if {![dict exists $placed $name] || [dict get $placed $name] ne $place} { lappend moved [$block findInst $name] }
}
set touched [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $wired $name] || [dict get $wired $name] ne $pins} { dict set touched $name 1 }
}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# INCREMENTAL ROUTE
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
if {[dict size $touched]} {
    detailed_route -output_drc $build/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter 64 -verbose 1
}

# AFTER
read_parasitics eco_after
set after [figures]
if {[dict get $after flops] != [dict get $before flops]} {
    error "the flop count went from [dict get $before flops] to [dict get $after flops]"
}

# REPORT
set rows {
    setup_wns      "Setup WNS at SS (ps)"         %.2f
    setup_tns      "Setup TNS at SS (ps)"         %.2f
    hold_wns       "Hold WNS at FF (ps)"          %.2f
    hold_tns       "Hold TNS at FF (ps)"          %.2f
    hold_slow      "Hold WNS at SS (ps)"          %.2f
    slew           "Slew violations"              %d
    capacitance    "Capacitance violations"       %d
    fanout         "Fanout violations"            %d
    wide_nets      "Nets over $max_fanout loads"  %d
    largest_fanout "Largest fanout (loads)"       %d
    cells          "Cells"                        %d
}
set lines [list "ECO margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps, slew $eco_slew_margin%, capacitance $eco_cap_margin%"]
lappend lines [format "%-32s %12s %12s" Figure Before After]
foreach {key label form} [subst $rows] {
    lappend lines [format "%-32s %12s %12s" $label [format $form [dict get $before $key]] [format $form [dict get $after $key]]]
}
lappend lines [format "%-32s %12s %12d" "Cells added" "" $added]
lappend lines [format "%-32s %12s %12d" "Cells resized" "" $resized]
lappend lines [format "%-32s %12s %12d" "Cells moved by the repair" "" $shifted]
lappend lines [format "%-32s %12s %12d" "Nets routed again" "" [dict size $touched]]
lappend lines "Timing repair: [expr {[llength $repairs] ? [join $repairs { and }] : {none, every slack meets its margin}}]"
set report [open $build/eco_report.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -scenes slow -format end > $build/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -format end > $build/eco_hold_paths.txt

save_stage eco
