# Times a routed tile at another core period and tells, for each stage, what
# that period asks of it: the worst slack, the endpoints that fail, and the
# cells on failing paths. Then it measures two levers on the worst paths, a
# swap to the fast threshold and one drive step up, each undone before the
# next, so that a grade's plan rests on the tile's own paths. Wires stay as
# routed, so a lever's figure leaves out what re-placement would change.
#
# MEASURE_DESIGN  routed database          MEASURE_SPEF    its parasitics
# MEASURE_SDC     the grade's functional SDC  MEASURE_REPORT  the report to write
# MEASURE_REPAIR  optional: a repair_timing move list (size, vt_swap) to run
#                 on the routed cells in place of the survey and the levers
set design $::env(MEASURE_DESIGN)
set lever_endpoints 200         ;# worst endpoints whose paths the levers are tried on

foreach lib $::env(LIBERTY) { read_liberty $lib }
read_db $design
set ::clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)
set clk_period [get_property [get_clocks clk] period]

set out [open $::env(MEASURE_REPORT) w]
proc say {line} { global out; puts $out $line; puts $line }

# STAGES
# A lane stage is known by the registers written at its end, as in the stage
# balance check. The input stage is the tile's registers that ports feed,
# the drain its output registers, and a port ends the paths out of the tile.
set stages {
    input {^(slot_row|act_hold|reset_lane)}
    L1 {\.u_lane\.l1_}
    L2 {\.u_lane\.l2_}
    A1 {\.u_lane\.a1_}
    A2 {\.u_lane\.a2_}
    A3 {\.u_lane\.a3_}
    A4 {\.u_lane\.accumulator\[\d+\]\.}
    drain {^drain_data\[}
}
set stage_names [concat [dict keys $stages] port other]
proc stage_of {endpoint} {
    global stages
    if {[string first / $endpoint] < 0} { return port }
    set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    foreach {stage pattern} $stages {
        if {[regexp $pattern $inst]} { return $stage }
    }
    return other
}
proc cells_of {path} {
    set cells {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash > 0} { dict set cells [string range $name 0 [expr {$slash - 1}]] 1 }
    }
    dict keys $cells
}

# One path for each endpoint, worst first.
proc logic_cells {} {
    lmap inst [get_cells *] {
        if {[get_property $inst is_hierarchical]} continue
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} continue
        set inst
    }
}
proc endpoint_paths {} {
    find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack
}

# REPAIR
# One kind of repair move on the routed cells, which stay where they are.
if {[info exists ::env(MEASURE_REPAIR)]} {
    set moves $::env(MEASURE_REPAIR)
    set masters {}
    foreach inst [logic_cells] { dict set masters [get_full_name $inst] [get_property $inst ref_name] }
    set before [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
    repair_timing -setup -sequence $moves
    set changed 0
    foreach inst [logic_cells] {
        set name [get_full_name $inst]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [get_property $inst ref_name]} { incr changed }
    }
    set after [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
    say [format "repair_timing -setup -sequence %s in place, whole tile: worst %.1f ps to %.1f ps, %d cells changed or added" \
        $moves $before $after $changed]
    close $out
    exit 0
}

# SURVEY
say "Tile timed at $clk_period ps at SS: [file tail $design], with [file tail $::env(MEASURE_SPEF)]"
say "propagated clocks; uncertainty, derates and port budgets of [file tail $::env(MEASURE_SDC)]"
say ""
set paths [endpoint_paths]
set by_stage {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict lappend by_stage [stage_of $endpoint] [list [get_property $path slack] $endpoint $path]
}
say [format "%-6s %10s %9s %9s %9s  %s" stage "worst ps" endpoints failing cells "worst endpoint"]
set all_failing_cells {}
set loop_sum 0.0
foreach stage $stage_names {
    if {![dict exists $by_stage $stage]} continue
    set rows [lsort -real -index 0 [dict get $by_stage $stage]]
    set failing 0
    set cells {}
    foreach row $rows {
        lassign $row slack endpoint path
        if {$slack >= 0} break
        incr failing
        foreach cell [cells_of $path] { dict set cells $cell 1; dict set all_failing_cells $cell 1 }
    }
    lassign [lindex $rows 0] worst endpoint
    if {$stage in {A1 A2 A3 A4}} { set loop_sum [expr {$loop_sum + $worst}] }
    say [format "%-6s %10.1f %9d %9d %9d  %s" $stage $worst [llength $rows] $failing [dict size $cells] $endpoint]
}
say ""
say [format "sum of the loop stages' worst slacks (A1 to A4): %.1f ps" $loop_sum]
say "cells on a failing endpoint's worst path, all stages together: [dict size $all_failing_cells]"

# Cells on any failing path, by the worst slack through their output pins.
set negative 0
set instances 0
foreach inst [logic_cells] {
    incr instances
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < 0} { incr negative; break }
    }
}
say "cells with a negative slack at an output pin: $negative of $instances"
say ""

# LEVERS
# The cells on the worst endpoints' paths, clock tree left out, are swapped
# or sized, the same endpoints timed again, and the change undone.
set lever_cells {}
set lever_ends {}
foreach path [lrange $paths 0 [expr {$lever_endpoints - 1}]] {
    lappend lever_ends [get_property $path endpoint]
    foreach cell [cells_of $path] {
        set master [get_property [get_cells $cell] ref_name]
        if {[regexp {^(DFF|SDF|ICG|BUFx12|BUFx16f|BUFx24)} $master]} continue
        dict set lever_cells $cell $master
    }
}
proc worst_of {ends} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $ends -group_path_count [llength $ends] -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc swap_to {cells rule} {
    set changed 0
    dict for {cell master} $cells {
        set new [apply $rule $master]
        if {$new eq "" || $new eq $master || ![llength [get_lib_cells -quiet */$new]]} continue
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$new] 0]
        incr changed
    }
    return $changed
}
proc restore {cells} {
    dict for {cell master} $cells {
        if {[get_property [get_cells $cell] ref_name] ne $master} {
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
        }
    }
}
set to_slvt {{master} {
    if {[regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL new]} { return $new }
    return ""
}}
set size_up {{master} {
    if {![regexp {^(.*?x)(\d+)(.*_ASAP7_75t_\w+)$} $master -> head drive tail]} { return "" }
    foreach step {2 3 4 6 8 10 12 16} {
        if {$step > $drive && [llength [get_lib_cells -quiet */$head$step$tail]]} { return $head$step$tail }
    }
    return ""
}}
set before [worst_of $lever_ends]
say "levers on the worst $lever_endpoints endpoints' paths: [dict size $lever_cells] cells, clock tree and registers left out"
say [format "  as routed:                worst %.1f ps" $before]
set changed [swap_to $lever_cells $to_slvt]
say [format "  all of them SLVT:         worst %.1f ps (%d cells swapped)" [worst_of $lever_ends] $changed]
restore $lever_cells
set changed [swap_to $lever_cells $size_up]
say [format "  one drive step up, all:   worst %.1f ps (%d cells sized; each loads the cell before it more)" [worst_of $lever_ends] $changed]
restore $lever_cells
say [format "  restored:                 worst %.1f ps" [worst_of $lever_ends]]

# Every cell with a negative slack, all to SLVT, against the whole tile.
set cone {}
foreach inst [logic_cells] {
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|BUFx12|BUFx16f|BUFx24)} $master]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < 0} { dict set cone [get_full_name $inst] $master; break }
    }
}
set changed [swap_to $cone $to_slvt]
set worst [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
say [format "every failing cell SLVT (%d swapped of %d), whole tile: worst %.1f ps" $changed [dict size $cone] $worst]
restore $cone
close $out
