source flow/common.tcl
open_stage detail_place
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# The clock port that a net of the tree comes from, up through its buffers
# and inverters. A net behind a clock gate has none.
proc clock_port {net} {
    global ports_of
    set name [$net getName]
    if {[info exists ports_of($name)]} { return $ports_of($name) }
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$port eq "" && $driver ne "NULL"} {
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $inputs] == 1} { set port [clock_port [[lindex $inputs 0] getNet]] }
    }
    set ports_of($name) $port
}

# SRAM CLOCKS OFF
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers, and clock them about 150 ps early. Their clock pins go
# back on the register tree below.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $ram_masters} continue
    set pin [$inst findITerm $ram_clock_pin]
    lappend rams [list $inst [$pin getNet]]
    $pin disconnect
}

# CLOCK TREE
# The tiles' views carry their own insertion delay, so the tree clocks each
# tile pin that much ahead of the top's registers. The platform's clock wire
# estimate (51 ohm/um) is for thin layers, and the trunks run on M5.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# SRAM CLOCKS ON
# Each SRAM is clocked by a copy of the leaf buffer of the nearest top
# register at its clock pin, since the pin's 25 fF would slow a shared leaf.
# A second copy feeds it from beside the driver of a branch of the tree, so
# that no branch gets a long stub. That tap climbs from the leaf's branch one
# level at a time while the SRAM's inputs miss the hold margin, which puts
# the SRAM's 50 ps hold time inside the clock-to-output delay of the
# registers that feed it. It stops at the first branch that serves, and
# before one that costs the outputs their hold margin or the inputs the
# setup reserve. The SRAMs' typical-only view gives their outputs one delay
# at every corner, so a clock far ahead breaks hold at the tiles at SS.
proc ram_slack {ram direction side} {
    set worst {}
    foreach pin [get_pins -of_objects $ram -filter "direction == $direction"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc tap_on {tap branch} {
    foreach iterm [$tap getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $branch
    }
    $tap setLocation {*}[center [[$branch getFirstOutput] getInst]]
    estimate_parasitics -placement
}

proc clock_copy {master name sink location} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $sink connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match $clock_gate_cells [$master getName]]} continue
    lappend registers [list $inst {*}[center $inst]]
}
set tree_buffers [concat $clock_buffers $clock_root_buffer]
set record [open $build/ram_clocks.txt w]
foreach entry $rams {
    lassign $entry ram root_net
    set pin [$ram findITerm $ram_clock_pin]
    set port [clock_port $root_net]
    set box [$pin getBBox]
    set spot [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best {}
    set best_distance {}
    foreach register $registers {
        lassign $register inst x y
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set leaf [$clock getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
        if {[clock_port $leaf] ne $port} continue
        set gap [distance $spot [list $x $y]]
        if {$best eq "" || $gap < $best_distance} {
            set best $driver
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "no leaf buffer for [$ram getName]" }
    set leaf_buffer [$best getInst]
    set branch NULL
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set branch [$iterm getNet] }
    }
    set name "[$ram getName]_clock"
    regsub -all {[^A-Za-z0-9]+} $name _ name
    set buffer [clock_copy [$leaf_buffer getMaster] $name $pin $spot]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set buffer_input $iterm }
    }
    set tap [clock_copy [$leaf_buffer getMaster] "${name}_tap" $buffer_input [center $leaf_buffer]]
    tap_on $tap $branch

    set sta_ram [get_cells [$ram getName]]
    set levels 0
    while {[ram_slack $sta_ram input min] < $hold_margin} {
        set driver [$branch getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} break
        set parent NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
        }
        if {$parent eq "NULL" || [llength [$parent getBTerms]]} break
        tap_on $tap $parent
        if {[ram_slack $sta_ram output min] < $hold_margin || [ram_slack $sta_ram input max] < $ram_setup_reserve} {
            tap_on $tap $branch
            break
        }
        set branch $parent
        incr levels
    }
    puts $record [format "%s: %s on %s, %d above the branch of %s; hold slack %.1f ps in, %.1f ps out" \
        [$ram getName] [$tap getName] [$branch getName] $levels [$leaf_buffer getName] \
        [ram_slack $sta_ram input min] [ram_slack $sta_ram output min]]
}
close $record
global_connect
detailed_placement

# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree existed, and a stitch
# between two leaves of the tree needs hold buffers for the skew between
# them. The top's own chains are stitched again here, so that a chain takes
# the flops of each leaf in one run and the leaves of one branch one after
# another, since sibling leaves have almost no skew. The rules of the first
# stitch still hold.
proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc centroid {flops} {
    global location
    set x 0.0
    set y 0.0
    foreach flop $flops {
        set x [expr {$x + [lindex $location($flop) 0]}]
        set y [expr {$y + [lindex $location($flop) 1]}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc nearest {flops spot} {
    global location
    set best ""
    foreach flop $flops {
        set gap [distance $location($flop) $spot]
        if {$best eq "" || $gap < $best_gap} {
            set best $flop
            set best_gap $gap
        }
    }
    return $best
}

# The net above a leaf's buffer or clock gate.
proc branch_of {leaf} {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} { return $leaf }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] getFirstInput] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $leaf }
    $input getNet
}

# Groups are {net x y count}. A share is walked up its west half and down
# its east half, so that both ends of the chain lie at the south edge.
proc serpentine {groups} {
    set total [tcl::mathop::+ {*}[lmap group $groups { lindex $group 3 }]]
    set west {}
    set east {}
    set passed 0
    foreach group [lsort -real -index 1 $groups] {
        if {2 * $passed + [lindex $group 3] < $total} { lappend west $group } else { lappend east $group }
        incr passed [lindex $group 3]
    }
    concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]
}

proc leaf_path {flops first last} {
    global location
    set path [list $first]
    set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $flops $first] $last]
    while {[llength $left]} {
        set next [nearest $left $location([lindex $path end])]
        lappend path $next
        set left [lsearch -all -inline -not -exact $left $next]
    }
    if {$last ne $first} { lappend path $last }
    return $path
}

set record [open $build/scan_chains.txt w]
set loose {}
set crossings 0
set branch_crossings 0
foreach {clock inputs} [scan_chains] {
    set leaf_flops [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} continue
        set location($inst) [center $inst]
        dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
    }
    set branch_leaves [dict create]
    dict for {leaf flops} $leaf_flops { dict lappend branch_leaves [branch_of $leaf] $leaf }

    # chain heads and scan output buffers
    set heads {}
    set buffers {}
    foreach scan_in $inputs {
        set net [[$block findBTerm $scan_in] getNet]
        while {[llength [loads $net]] == 1 && [[[lindex [loads $net] 0] getMTerm] getName] ne "SI"} {
            set net [[[[lindex [loads $net] 0] getInst] findITerm Y] getNet]
        }
        lappend heads $net
        set scan_out [string map {scan_in scan_out} $scan_in]
        set buffer [$block findInst "scan_out_buffer_[string map {\[ _ \] {}} $scan_out]"]
        if {$buffer eq "NULL"} { error "no scan output buffer for $scan_out" }
        $buffer setDoNotTouch 0
        lappend buffers $buffer
        lappend loose [[[$buffer findITerm A] getNet] getName]
        [$buffer findITerm A] disconnect
    }
    foreach inst [concat {*}[dict values $leaf_flops]] {
        set si [$inst findITerm SI]
        lappend loose [[$si getNet] getName]
        $si disconnect
    }

    # shares of about equal count across the die, whole branches each
    set branches {}
    dict for {branch leaves} $branch_leaves {
        set flops [concat {*}[lmap leaf $leaves { dict get $leaf_flops $leaf }]]
        lappend branches [list $branch {*}[centroid $flops] [llength $flops]]
    }
    set total [tcl::mathop::+ {*}[lmap branch $branches { lindex $branch 3 }]]
    set chains [llength $inputs]
    set shares [lrepeat $chains {}]
    set passed 0
    foreach branch [lsort -real -index 1 $branches] {
        set share [expr {min($chains - 1, (2 * $passed + [lindex $branch 3]) * $chains / (2 * $total))}]
        lset shares $share end+1 $branch
        incr passed [lindex $branch 3]
    }

    set chain 0
    foreach scan_in $inputs head $heads buffer $buffers share $shares {
        set scan_out [string map {scan_in scan_out} $scan_in]
        if {![llength $share]} { error "$scan_in: no flops left for the chain" }

        # the leaves of each branch, nearest first
        set start [center [$block findBTerm $scan_in]]
        set spot $start
        set leaves {}
        foreach branch [serpentine $share] {
            set left [dict get $branch_leaves [lindex $branch 0]]
            while {[llength $left]} {
                set best ""
                foreach leaf $left {
                    set gap [distance [centroid [dict get $leaf_flops $leaf]] $spot]
                    if {$best eq "" || $gap < $best_gap} {
                        set best $leaf
                        set best_gap $gap
                    }
                }
                lappend leaves $best
                set left [lsearch -all -inline -not -exact $left $best]
                set spot [centroid [dict get $leaf_flops $best]]
            }
        }

        # Each leaf runs from the flop nearest the leaf before it to the flop
        # nearest the next leaf, or at the ends of the chain, its scan ports.
        set order {}
        set first [nearest [dict get $leaf_flops [lindex $leaves 0]] $start]
        foreach leaf $leaves next [lrange $leaves 1 end] {
            set flops [dict get $leaf_flops $leaf]
            set exits [lsearch -all -inline -not -exact $flops $first]
            if {![llength $exits]} { set exits [list $first] }
            set entry ""
            if {$next eq ""} {
                set last [nearest $exits [center [$block findBTerm $scan_out]]]
            } else {
                set best_gap ""
                foreach from $exits {
                    foreach to [dict get $leaf_flops $next] {
                        set gap [distance $location($from) $location($to)]
                        if {$best_gap eq "" || $gap < $best_gap} {
                            set best_gap $gap
                            set last $from
                            set entry $to
                        }
                    }
                }
            }
            lappend order {*}[leaf_path $flops $first $last]
            set first $entry
        }
        if {[llength $order] > $chain_max_flops} {
            error "$scan_in: [llength $order] flops, more than $chain_max_flops"
        }

        # A synchronizer's first stage must not end the chain, so it trades
        # places with the flop before it.
        set tail [lindex $order end]
        foreach pattern $sync_first_stage {
            if {[string match $pattern [$tail getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $tail]
            }
        }

        # wiring
        set source $head
        set previous ""
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings
                if {[branch_of $leaf] ne [branch_of $previous]} { incr branch_crossings }
            }
            set previous $leaf
        }
        set tail [lindex $order end]
        [$buffer findITerm A] connect $source
        $buffer setLocation {*}$location($tail)
        $buffer setPlacementStatus PLACED

        puts $record "chain $chain $clock $scan_in $scan_out [llength $order]"
        foreach inst $order { puts $record "  [$inst getName]" }
        incr chain
    }
}
close $record

# Buffers that placement repair put on the old stitches now drive nothing.
set removed 0
foreach name $loose {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [loads $net]] && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} break
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
        incr removed
    }
}
puts "scan chains: $crossings stitches between leaves, $branch_crossings of them between branches;\
    $removed buffers of the old stitches removed"
detailed_placement

# PORT BUFFERS
# Setup repair at placement can take out the buffer of a critical input
# (tx_ready). Each input that reaches logic gets one back, and every input's
# buffer is kept through the later repairs.
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads [$net getITerms]
    set bare [lmap iterm $loads {
        if {[$iterm isInputSignal] && ![regexp $buffer_cells [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
    }]
    if {[llength $bare]} {
        set name "input_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]_buffer"
        set buffer [odb::dbInst_create $block $port_buffer $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        foreach iterm $bare { $iterm disconnect; $iterm connect $buffered }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
            if {[$iterm isOutputSignal]} { $iterm connect $buffered }
        }
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        puts "input buffer $name for [llength $bare] loads"
    }
    foreach iterm [$net getITerms] {
        if {[regexp $buffer_cells [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
global_connect
detailed_placement

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $build/cts_report.txt w]
puts $report [format "utilization %.4f" [utilization]]
puts $report [format "instances %d" [llength [$block getInsts]]]
close $report
report_worst_slack -max >> $build/cts_report.txt
report_worst_slack -min >> $build/cts_report.txt
report_tns >> $build/cts_report.txt
report_clock_skew >> $build/cts_report.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast > $build/cts_hold_paths.txt

save_stage cts
