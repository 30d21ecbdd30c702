set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.cfg.tcl
# A speed grade's level builds the module of the level that it is a grade of.
if {![info exists design_top]} { set design_top $level }

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
# From the clock tree on, the fast corner is read beside the slow one, so
# that hold is repaired where sign-off judges it.
if {[info exists ::env(LIBERTY_FAST)]} {
    define_corners slow fast
    foreach lib $::env(LIBERTY) { read_liberty -corner slow $lib }
    foreach lib $::env(LIBERTY_FAST) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(LIBERTY) { read_liberty $lib }
}

proc open_stage {stage} {
    global build
    read_db $build/$stage.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    if {[llength [info procs flow_constraints]]} { flow_constraints }
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::signal_wire_rc]} { set_wire_rc -signal {*}$::signal_wire_rc }
    set_dont_use $::env(DONT_USE)
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

# Cells and taps over the core, fill aside.
proc utilization {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {double($area) / ([$core dx] * [$core dy])}
}

# The scan flop that replaces a plain one of the same drive and threshold, or "".
proc scan_twin {master} {
    global scan_map
    set name [$master getName]
    if {![regsub [lindex $scan_map 0] $name [lindex $scan_map 1] twin]} { return "" }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} { error "no scan flop $twin for $name" }
    return $found
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc port_names {ports} { lmap port $ports { get_full_name $port } }
