set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set tile_master stu_tile

# NETLISTS
# The top's netlist takes the tile as a cell, which the tile's own netlist
# defines, so the design is linked whole with every register of both levels.
foreach netlist [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)] {
    if {![file exists $netlist]} {
        puts "FAIL no netlist $netlist"
        puts "flat timing $mode $corner: failed"
        exit 1
    }
}
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design stu_top
set tiles [get_cells -filter "ref_name == $tile_master"]
if {![llength $tiles]} { error "flat timing: no $tile_master instance in the top" }

# CONSTRAINTS AND PARASITICS
# With parasitics the levels are routed, so their clock trees are built and
# the clocks propagate. Each tile instance gets the tile's SPEF under its
# own name.
set routed [expr {$top_spef ne "" && $tile_spef ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(FLAT_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $top_spef
    foreach tile $tiles { read_spef -path [get_full_name $tile] $tile_spef }
    set view "routed netlists and SPEF, propagated clocks"
} else {
    set view "netlists without parasitics, ideal clocks"
}

# SLACK
puts "flat timing, $mode mode, $corner: [llength $tiles] tiles, $view"
set failures 0
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL $check: no timed path"
        incr failures
        continue
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    puts [format "%-5s worst slack %8.1f ps" $check $worst]
    foreach path $paths {
        puts [format "      %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$worst < 0} {
        puts "FAIL $check slack [format %.1f $worst] ps"
        incr failures
    }
}
if {!$routed} {
    puts "FAIL no parasitics: the netlists are not the routed views with their SPEF"
    incr failures
}
puts "flat timing $mode $corner: [expr {$failures ? {failed} : {passed}}]"
exit [expr {$failures ? 1 : 0}]
