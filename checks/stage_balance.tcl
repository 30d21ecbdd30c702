set design $::env(CHECK_DESIGN)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set band 150.0                  ;# ps between the worst slacks of any two stages

# STAGES
# Each lane stage is known by the registers written at its end, named as in
# the lane's RTL. T0, the tile's input registers, is timed by port budgets.
set stages {
    L1 {\.u_lane\.l1_}
    L2 {\.u_lane\.l2_}
    A1 {\.u_lane\.a1_}
    A2 {\.u_lane\.a2_}
    A3 {\.u_lane\.a3_}
    A4 {\.u_lane\.accumulator\[\d+\]\.}
}

# DESIGN
foreach lib $::env(LIBERTY) { read_liberty $lib }
switch [file extension $design] {
    .odb { read_db $design }
    .v {
        read_verilog $design
        link_design $::env(CHECK_TOP)
    }
    default { error "stage balance: no design in $design" }
}

# PARASITICS AND CLOCKS
# A routed database comes with its extracted SPEF and its clock tree. A placed
# one is timed with placement estimates and ideal clocks.
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$spef ne ""} {
    read_spef $spef
    set view "routed, parasitics from $spef"
} elseif {[file extension $design] ne ".v"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set view "placed, placement estimates"
} else {
    set view "netlist, no wires"
}
set view "$view, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"

# ENDPOINTS
# Every register of a lane must belong to exactly one stage, so that a
# renamed register is not silently left out.
set lane_registers 0
set failures {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {\.u_lane\.} $name]} continue
    incr lane_registers
    set found {}
    foreach {stage pattern} $stages {
        if {[regexp $pattern $name]} { lappend found $stage }
    }
    if {[llength $found] != 1} {
        lappend failures "register $name is in [expr {[llength $found] ? [join $found { and }] : {no stage}}]"
        continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {![llength $pin]} {
        lappend failures "register $name has no D pin"
        continue
    }
    dict lappend endpoints [lindex $found 0] $pin
}

# WORST PATHS
puts "stage balance of [current_design], SS: $view"
puts [format "%-5s %9s %9s  %-44s %s" stage delay slack endpoint startpoint]
set slacks {}
foreach {stage pattern} $stages {
    if {![dict exists $endpoints $stage]} {
        lappend failures "stage $stage has no registers"
        continue
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -to [dict get $endpoints $stage] -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
        lappend failures "stage $stage has no timed path"
        continue
    }
    set points [get_property $worst points]
    set launch [get_property [lindex $points 0] arrival]
    set delay [expr {[get_property $worst arrival] - $launch}]
    set slack [get_property $worst slack]
    dict set slacks $stage $slack
    puts [format "%-5s %9.1f %9.1f  %-44s %s" $stage $delay $slack \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}

# SPREAD
if {[dict size $slacks]} {
    set values [dict values $slacks]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set low [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
    set high [lindex [lsort -real -stride 2 -index 1 -decreasing $slacks] 0]
    puts [format "spread %.1f ps between %s and %s, at most %.0f ps, over %d lane registers" $spread $low $high $band $lane_registers]
    if {$spread > $band} { lappend failures [format "spread %.1f ps" $spread] }
}
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "stage balance: failed"
    exit 1
}
puts "stage balance: passed"
