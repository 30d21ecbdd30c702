source flow/common.tcl
open_stage detail_place
set block [ord::get_db_block]

proc master_name {inst} { [$inst getMaster] getName }
proc is_buffer {inst} { regexp $::buffer_cells [master_name $inst] }
proc is_inverter {inst} { regexp $::inverter_cells [master_name $inst] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Clock pins and scan enables are not counted as sinks.
proc counted {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    expr {!([[$inst getMaster] isSequential] && $pin in $::uncounted_pins)}
}

# Sinks behind one load, through buffers and inverters.
proc weight {iterm} {
    if {![counted $iterm]} { return 0 }
    set inst [$iterm getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} { return 1 }
    set net [output_net $inst]
    if {$net eq "NULL"} { return 0 }
    set total [llength [$net getBTerms]]
    foreach load [loads $net] { incr total [weight $load] }
    return $total
}

# The loads at the end of the buffers and inverters behind a net, each with
# its polarity, and the buffers and inverters passed. One that drives a port
# is kept whole.
proc leaves {net polarity} {
    set found {}
    set passed {}
    foreach load [loads $net] {
        set inst [$load getInst]
        set out [output_net $inst]
        if {([is_buffer $inst] || [is_inverter $inst]) && $out ne "NULL" && ![llength [$out getBTerms]]} {
            lassign [leaves $out [expr {$polarity ^ [is_inverter $inst]}]] more also
            lappend found {*}$more
            lappend passed $inst {*}$also
        } else {
            lappend found [list $load $polarity]
        }
    }
    list $found $passed
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc middle {entries} {
    set x 0
    set y 0
    foreach entry $entries {
        incr x [lindex $entry 3]
        incr y [lindex $entry 4]
    }
    list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

proc unique_name {stem} {
    set index 1
    while {[$::block findInst "$stem$index"] ne "NULL"} { incr index }
    return "$stem$index"
}

proc place_at {inst point} {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# REGISTER COPIES
# A register whose sinks exceed the limit gets copies that share its D,
# clock, scan enable and scan input, so each copy holds the same value in
# every mode and the chain keeps its order. The buffers and inverters behind
# it are taken out, its loads are cut into groups along the longer side of
# their spread, and each group is driven by one register, with one inverter
# for the loads that were inverted. Scan inputs stay on the original.
# A copy's scan input is one more sink of the register ahead of it in the
# chain, so the pass is repeated until no register is over the limit.
set record [open $build/register_copies.txt w]
set inverter_master [[ord::get_db] findMaster $copy_inverter]
set registers 0
set copies 0
for {set round 1} {$round <= 4} {incr round} {
    set flops [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match $clock_gate_cells [master_name $inst]]} continue
        set inst
    }]
    set over 0
    foreach inst $flops {
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set total [llength [$net getBTerms]]
        foreach load [loads $net] { incr total [weight $load] }
        if {$total <= $max_fanout} continue

        lassign [leaves $net 0] found passed
        set filled [llength [$net getBTerms]]
        set kept {}
        set shared {}
        foreach leaf $found {
            lassign $leaf load polarity
            set sinks [weight $load]
            if {$sinks > $max_fanout} { error "[$inst getName]: a port's buffer carries $sinks sinks" }
            set entry [list $load $polarity $sinks {*}[center [$load getInst]]]
            if {[[$load getMTerm] getName] in $scan_input_pins} {
                lappend kept $entry
                incr filled $sinks
            } else {
                lappend shared $entry
            }
        }
        set xs [lmap entry $shared { lindex $entry 3 }]
        set ys [lmap entry $shared { lindex $entry 4 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 3 : 4}]
        set groups [expr {($total + $max_fanout - 1) / $max_fanout}]
        set target [expr {($total + $groups - 1) / $groups}]

        set cuts {}
        set group {}
        foreach entry [lsort -integer -index $axis $shared] {
            set sinks [lindex $entry 2]
            if {[llength $group] && ($filled + $sinks > $max_fanout || $filled >= $target)} {
                lappend cuts $group
                set group {}
                set filled 0
            }
            lappend group $entry
            incr filled $sinks
        }
        lappend cuts $group
        lset cuts 0 [concat $kept [lindex $cuts 0]]

        foreach leaf $found { [lindex $leaf 0] disconnect }
        foreach passed_inst $passed {
            set out [output_net $passed_inst]
            odb::dbInst_destroy $passed_inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
        }

        set index 0
        foreach group $cuts {
            if {$index == 0} {
                set driver $net
            } else {
                set name [unique_name "[$inst getName]_copy"]
                set copy [odb::dbInst_create $block [$inst getMaster] $name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set driver [odb::dbNet_create $block "${name}_q"]
                foreach iterm [$copy getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $driver } }
                place_at $copy [middle $group]
                incr copies
            }
            set inverted [lmap entry $group { if {[lindex $entry 1]} { set entry } else continue }]
            if {[llength $inverted]} {
                set name [unique_name "[$inst getName]_inverter"]
                set inverter [odb::dbInst_create $block $inverter_master $name]
                set inverted_net [odb::dbNet_create $block "${name}_y"]
                foreach iterm [$inverter getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $driver }
                    if {[$iterm isOutputSignal]} { $iterm connect $inverted_net }
                }
                place_at $inverter [middle $inverted]
            }
            foreach entry $group {
                [lindex $entry 0] connect [expr {[lindex $entry 1] ? $inverted_net : $driver}]
            }
            incr index
        }
        incr over
        puts $record "round $round: [$inst getName] $total sinks, [llength $cuts] registers"
    }
    incr registers $over
    if {!$over} break
}
if {$over} { error "registers still over $max_fanout sinks after [incr round -1] rounds" }
close $record
puts "register copies: $copies for $registers registers"
global_connect

# REPAIR
# The loads that lost their buffers are buffered again under the fanout
# limit, which counts pins, and the copies take legal sites.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage register_copies
