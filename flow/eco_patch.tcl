source flow/common.tcl
source flow/stu_top_eco.cfg.tcl
set ::clock_tree_built 1
set block_db [ord::get_db]

# RELEASED DATABASE
# The released top is read from the released flow's build and written under
# the ECO's own name, so the released database is never changed.
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
source $::env(ECO_EDITS)

proc is_fill {inst} {
    set master [$inst getMaster]
    expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"}
}

proc is_buffer {inst} {
    global buffer_cells
    regexp $buffer_cells [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "NULL" }
    return $net
}

set released [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set released_cells [dict size $released]

# Pins of every signal net, to find the nets that the ECO touches.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set wired [net_pins]

remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS
# Registers become scan flops here, as the flow's scan swap makes them.
# Brackets in a name are escaped, as the database holds the released names,
# so that the layout's readers take them as part of the name and not as a
# bus bit.
proc odb_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

foreach name $eco_nets {
    if {[$block findNet [odb_name $name]] ne "NULL"} { error "net $name is already in the released top" }
    odb::dbNet_create $block [odb_name $name]
}
set new_cells {}
set new_flops {}
foreach {name master kind} $eco_cells {
    set found [$block_db findMaster $master]
    if {$found eq "NULL"} { error "no master $master" }
    if {[$found isSequential] && ![string match $clock_gate_cells $master]} {
        set found [scan_twin $found]
    }
    if {[$block findInst [odb_name $name]] ne "NULL"} { error "cell $name is already in the released top" }
    # A new clock gate drives its flops with no tree below it, so it takes a
    # stronger cell of the same threshold.
    if {[string match $clock_gate_cells $master]} {
        regsub {^ICGx[0-9]+} $master $eco_clock_gate_drive stronger
        set found [$block_db findMaster $stronger]
        if {$found eq "NULL"} { error "no clock gate $stronger" }
    }
    set inst [odb::dbInst_create $block $found [odb_name $name]]
    lappend new_cells $inst
    if {[$found isSequential] && ![string match $clock_gate_cells $master]} { lappend new_flops $inst }
}

# CONNECTIONS
# A released register's changed pin leaves its old net, whose driving cone
# is swept below once nothing else reads it. Pins that read a port are
# joined to the port's tree below.
set sweep_nets {}
set tree_pins {}
set rewired 0
foreach {name pin kind target} $eco_pins {
    set inst [$block findInst [odb_name $name]]
    if {$inst eq "NULL"} { error "no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $name/$pin" }
    if {[lsearch -exact $new_cells $inst] < 0} {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend sweep_nets [$old getName]
            $iterm disconnect
        }
        incr rewired
    }
    switch $kind {
        new - old {
            set net [$block findNet [odb_name $target]]
            if {$net eq "NULL"} { error "no net $target for $name/$pin" }
            $iterm connect $net
        }
        port { lappend tree_pins $iterm $target }
        default { error "unknown source $kind for $name/$pin" }
    }
}

# SWEEP
# Gates of the old cones that drive nothing any more are removed, back to
# registers, ports and cells that still drive other loads.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
set swept {}
while {[llength $sweep_nets]} {
    set net [$block findNet [lindex $sweep_nets 0]]
    set sweep_nets [lrange $sweep_nets 1 end]
    if {$net eq "NULL" || [loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
        || [$driver isDoNotTouch] || [lsearch -exact $new_cells $driver] >= 0} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        set other [signal_net $iterm]
        if {[$iterm isOutputSignal] && $other ne "NULL" && [loads $other]} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
        set other [signal_net $iterm]
        if {$other ne "NULL" && [$iterm isInputSignal]} { lappend sweep_nets [$other getName] }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# PORT TREES
# A pin that reads a data port takes a net of the port's buffer tree, the
# one with the most setup slack, so the new load sits off the port's
# critical branch where the tree has one. The port's own net is left out
# where the tree has buffers, so that the port keeps its load and slew. A
# clock pin takes the nearest leaf of the clock tree once its cell is
# placed, so no branch is added to the tree, and each leaf takes only a few
# new sinks, so that its delay moves little for the released flops on it.
proc tree_nets {port leaves_only} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set leaf 0
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        if {$leaf || !$leaves_only} { lappend found $net }
    }
    return $found
}

proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
        }
    }
    return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] slack_max]
}

set clock_pins {}
set data_nets [dict create]
foreach {iterm port} $tree_pins {
    if {$port in {clk pclk}} {
        lappend clock_pins $iterm $port
        continue
    }
    if {![dict exists $data_nets $port]} {
        set nets [tree_nets $port 0]
        set inner [lmap net $nets { if {[llength [$net getBTerms]]} continue; set net }]
        if {[llength $inner]} { set nets $inner }
        set best [lindex $nets 0]
        foreach net $nets { if {[net_slack $net] > [net_slack $best]} { set best $net } }
        dict set data_nets $port $best
    }
    $iterm connect [dict get $data_nets $port]
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the placed cells and ports that it
# connects to, and the cells between new cells follow in a few rounds.
# A flop behind a new clock gate goes to its gate, so that the gated clock
# stays short, and the gate itself follows its enable's cone.
proc gated_by {inst} {
    global new_cells
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    foreach iterm [[$clock getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [lsearch -exact $new_cells $driver] >= 0} { return $driver }
    }
    return ""
}

proc anchors {inst} {
    global new_cells clock_gate_cells
    if {[info exists ::gate_tap($inst)]} { return [list $::gate_tap($inst)] }
    set gate [gated_by $inst]
    if {$gate ne ""} {
        return [expr {[info exists ::placed($gate)] ? [list [center $gate]] : {}}]
    }
    set points {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "NULL"} continue
        if {[string match $clock_gate_cells [[$inst getMaster] getName]] && [$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            if {[lsearch -exact $new_cells $cell] >= 0 && ![info exists ::placed($cell)]} continue
            lappend points [center $cell]
        }
        foreach bterm [$net getBTerms] {
            set pins [$bterm getBPins]
            if {[llength $pins]} {
                set box [[lindex $pins 0] getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return $points
}
proc place_new_cells {} {
    for {set round 0} {$round < 20} {incr round} {
        set progress 0
        foreach inst $::new_cells {
            set points [anchors $inst]
            if {![llength $points]} continue
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set x [expr {round($x / [llength $points])}]
            set y [expr {round($y / [llength $points])}]
            if {![info exists ::placed($inst)] || $::placed($inst) ne [list $x $y]} { incr progress }
            set ::placed($inst) [list $x $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        if {!$progress} break
    }
}
place_new_cells
foreach inst $new_cells {
    if {![info exists ::placed($inst)]} { error "[$inst getName] connects to no placed cell" }
}

# CLOCK LEAVES
proc nearest_net {nets point} {
    set best ""
    set best_distance 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "NONE" || [lsearch -exact $::new_cells $inst] >= 0} continue
            lassign [center $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# A leaf whose flops start or end a path near the released worst slacks is
# left out, since a new sink moves its delay by a few picoseconds.
proc leaf_is_quiet {net} {
    global eco_leaf_setup_slack eco_leaf_hold_slack
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match $::clock_gate_cells [[$inst getMaster] getName]]} continue
        foreach pin {D QN} {
            set found [get_pins -quiet "[$inst getName]/$pin"]
            if {![llength $found]} continue
            set setup [get_property $found slack_max]
            set hold [get_property $found slack_min]
            if {$setup ne "" && $setup < $eco_leaf_setup_slack} { return 0 }
            if {$pin eq "D" && $hold ne "" && $hold < $eco_leaf_hold_slack} { return 0 }
        }
    }
    return 1
}

# A flop takes a leaf that clocks only cells: the top drives the tiles' and
# the SRAMs' clock pins early, and a flop on such a net would sit far
# outside the insertion range of the top's registers. Of those leaves it
# takes one whose arrival lies inside the released range of leaf arrivals,
# so that the range that the timing views give stays as released.
proc clocks_cells_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    return 1
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return 0.0
}

# Leaves below a net of the tree, or "" where a tile or an SRAM hangs below.
proc leaves_below {net} {
    set found {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return "" }
        if {[is_buffer $inst]} {
            incr buffers
            set below [leaves_below [[$inst findITerm Y] getNet]]
            if {$below eq ""} { return "" }
            lappend found {*}$below
        }
    }
    if {!$buffers} { return [list $net] }
    return $found
}

proc with_room {nets limit} {
    lmap net $nets {
        if {[dict exists $::leaf_sinks [$net getName]] && [dict get $::leaf_sinks [$net getName]] >= $limit} continue
        set net
    }
}

# A new clock gate adds more delay than a leaf buffer, so it taps the tree
# above quiet leaves where the arrival lies that much under the latest
# leaf's, and sits beside the tap, so that the flops behind it stay inside
# the released range.
set leaves [dict create]
set taps [dict create]
set leaf_sinks [dict create]
foreach {iterm port} $clock_pins {
    if {![dict exists $leaves $port]} {
        set all [lmap net [tree_nets $port 1] { if {![clocks_cells_only $net]} continue; set net }]
        set arrivals [lmap net $all { net_arrival $net }]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set inside [lmap net $all {
            set arrival [net_arrival $net]
            set edge [dict get $eco_leaf_edge $port]
            if {$arrival < $earliest + $edge || $arrival > $latest - $edge} continue
            set net
        }]
        set calm_leaves [lmap net $all { if {![leaf_is_quiet $net]} continue; set net }]
        set quiet [lmap net $inside { if {[lsearch -exact $calm_leaves $net] < 0} continue; set net }]
        dict set leaves $port [list $quiet $inside]
        set found {}
        foreach net [tree_nets $port 0] {
            set below [leaves_below $net]
            if {$below eq ""} continue
            set calm 1
            foreach leaf $below { if {[lsearch -exact $calm_leaves $leaf] < 0} { set calm 0 } }
            set arrival [net_arrival $net]
            if {$calm && $arrival <= $latest - $eco_gate_delay && $arrival >= $latest - $eco_gate_delay - $eco_gate_window} {
                lappend found $net
            }
        }
        dict set taps $port $found
    }
    set inst [$iterm getInst]
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
        set open [with_room [dict get $taps $port] 1]
    } else {
        lassign [dict get $leaves $port] quiet inside
        set open [with_room $quiet [dict get $eco_leaf_new_sinks $port]]
        if {![llength $open]} { set open [with_room $inside [dict get $eco_leaf_new_sinks $port]] }
    }
    set net [nearest_net $open [center $inst]]
    if {$net eq ""} { error "no net of $port's tree with room near [$inst getName]" }
    $iterm connect $net
    dict incr leaf_sinks [$net getName]
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set ::gate_tap($inst) [center [$other getInst]] }
        }
    }
}

# The gates move beside their taps, so that the gated clocks are short, and
# their flops and the rest follow.
place_new_cells

# SCAN ENABLE
# New flops take the nearest net of the scan enable's tree.
set enable_nets [tree_nets scan_en 0]
foreach inst $new_flops {
    [$inst findITerm SE] connect [nearest_net $enable_nets [center $inst]]
}

# SCAN CHAINS
# The top's own chains are traced from their scan inputs. Each new flop is
# put into the chain of its clock behind the nearest flop whose output
# feeds the next scan input directly, in a chain with room for it.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[$iterm isInputSignal] && [string match scan_out_buffer_* [[$iterm getInst] getName]]} { return $iterm }
    }
    return ""
}

set chain_of [dict create]
set chain_length [dict create]
dict for {clock ports} [scan_chains] {
    foreach port $ports {
        set length 0
        set net [[$block findBTerm $port] getNet]
        set guard 0
        while {$net ne "NULL" && [incr guard] < 5000} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    dict set chain_of [$inst getName] [list $port $clock]
                    incr length
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[is_buffer $inst] && ![string match scan_out_buffer_* [$inst getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            set net $next
        }
        dict set chain_length $port $length
    }
}

set stitched 0
set remaining $new_flops
while {[llength $remaining]} {
    set best ""
    foreach inst $remaining {
        set clock [clock_root $inst]
        if {$clock eq ""} { error "[$inst getName] has no clock from a port" }
        lassign [center $inst] x y
        dict for {name place} $chain_of {
            lassign $place port chain_clock
            if {$chain_clock ne $clock || [dict get $chain_length $port] >= $chain_max_flops} continue
            set anchor [$block findInst $name]
            if {[scan_successor $anchor] eq ""} continue
            lassign [center $anchor] ax ay
            set distance [expr {abs($ax - $x) + abs($ay - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} { set best [list $inst $anchor $distance $port $clock] }
        }
    }
    if {$best eq ""} { error "no chain has room for [[lindex $remaining 0] getName]" }
    lassign $best inst anchor distance port clock
    set successor [scan_successor $anchor]
    set link [[$anchor findITerm QN] getNet]

    # A new flop after a chain's last one feeds the buffer at the scan
    # output, whose dont_touch bars any change to its terms, so the mark is
    # lifted for the move and put back.
    set held [$successor getInst]
    set held_touch [$held isDoNotTouch]
    $held setDoNotTouch 0
    $successor disconnect
    [$inst findITerm SI] connect $link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco_scan_[$inst getId]"]
        [$inst findITerm QN] connect $output
    }
    $successor connect $output
    $held setDoNotTouch $held_touch
    dict set chain_of [$inst getName] [list $port $clock]
    dict incr chain_length $port
    set remaining [lsearch -all -inline -not -exact $remaining $inst]
    incr stitched
}

# LEGALIZE
# Released cells are locked at their own sites while new cells are placed
# and repaired, so only new cells move.
proc lock_released {} {
    global released
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIRM COVER NONE UNPLACED} || ![dict exists $released [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
    return $locked
}
set locked [lock_released]
detailed_placement

# REPAIR
# Released cells keep their size; repair may size new cells and buffer the
# changed nets. Nets are estimated from the global routes of the released
# wires and of the new nets.
proc touched_nets {} {
    global wired
    set block [ord::get_db_block]
    set found {}
    dict for {name pins} [net_pins] {
        if {![dict exists $wired $name] || [dict get $wired $name] ne $pins} { lappend found [$block findNet $name] }
    }
    return $found
}
foreach net [touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing
set before_setup [worst_slack -max -scene slow]
set before_hold [worst_slack -min -scene fast]
report_checks -path_delay max -scenes slow -slack_max $eco_patch_setup_margin -group_path_count 1000 \
    -endpoint_path_count 1 -format end > $build/eco_patch_setup_misses.txt
report_checks -path_delay max -scenes slow -fields {cap slew fanout} > $build/eco_patch_worst_path.txt

# Released cells and the released nets whose pins did not change are held
# for the repair, which otherwise buffers long released wires that already
# meet every limit.
set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} { lappend new_names [$inst getName] }
}
set open_nets [lmap net [touched_nets] { $net getName }]
foreach net [$block getNets] {
    if {![dict exists $wired [$net getName]]} { lappend open_nets [$net getName] }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $open_nets]
global_route -start_incremental
# As in the released flow on global routes, the design repair runs only for
# a slew, capacitance or fanout miss, since it otherwise buffers nets into
# the tiles and SRAMs that meet every limit.
set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$design_misses} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
repair_timing -setup -setup_margin $eco_patch_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_patch_hold_margin -skip_buffer_removal
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set outputs [get_cells -quiet scan_out_buffer_*]
if {[llength $outputs]} { set_dont_touch $outputs }
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
foreach net [touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/eco_patch_congestion.rpt
estimate_parasitics -global_routing

# CHECK
set moved {}
set removed {}
dict for {name place} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact $swept $name] < 0} { lappend removed $name }
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved "$name: $place to [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]"
    }
}
if {[llength $moved]} { error "[llength $moved] released cells moved or resized, such as [join [lrange $moved 0 4] {; }]" }
if {[llength $removed]} { error "[llength $removed] released cells removed outside the swept cones, such as [lindex $removed 0]" }
check_placement

# REPORT
set added 0
foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![dict exists $released [$inst getName]]} { incr added }
}
set lines [list \
    [format "%-40s %d" "Released cells" $released_cells] \
    [format "%-40s %d" "Cells copied from the patched netlist" [llength $new_cells]] \
    [format "%-40s %d" "Of which scan flops" [llength $new_flops]] \
    [format "%-40s %d" "Released register pins rewired" $rewired] \
    [format "%-40s %d" "Gates swept from the old cones" [llength $swept]] \
    [format "%-40s %d" "Cells added in all, repair included" $added] \
    [format "%-40s %d" "Flops stitched into chains" $stitched] \
    [format "%-40s %d" "Nets touched" [llength [touched_nets]]] \
    [format "%-40s %d" "Slew, capacitance and fanout misses" $design_misses] \
    [format "%-40s %.2f / %.2f" "Setup WNS at SS before / after repair (ps)" $before_setup [worst_slack -max -scene slow]] \
    [format "%-40s %.2f / %.2f" "Hold WNS at FF before / after repair (ps)" $before_hold [worst_slack -min -scene fast]]]
dict for {port length} $chain_length { lappend lines [format "%-40s %d" "Chain $port flops" $length] }
set report [open $build/eco_patch_report.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
set held_file [open $build/eco_held.txt w]
puts $held_file [join [lsort [lmap name [dict keys $released] { if {[$block findInst $name] eq "NULL"} continue; set name }]] \n]
close $held_file
set registers_file [open $build/eco_registers.txt w]
foreach {name master kind} $eco_cells {
    if {$kind eq "register"} { puts $registers_file $name }
}
close $registers_file
set swept_file [open $build/eco_swept.txt w]
puts $swept_file [join [lsort $swept] \n]
close $swept_file
report_checks -path_delay max -group_path_count 10 -scenes slow -format end > $build/eco_patch_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -format end > $build/eco_patch_hold_paths.txt

save_stage eco_patch
