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
