source flow/common.tcl
open_stage scan_stitch
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The fanout bound gives scan_en, the reset and the slot controls buffer trees.
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# FLOW CHECKS
# An unconstrained endpoint, an open supply pin or a macro that is not fixed
# inside the core stops the flow here.
global_connect
check_setup -unconstrained_endpoints -no_clock -verbose > $build/detail_place_setup.txt
set setup [open $build/detail_place_setup.txt]
set gaps [split [read $setup] "\n"]
close $setup

# A synchronizer's first stage has only a set_max_delay from its pin, which
# the report counts as unconstrained; anything else stops the flow.
set open_ends {}
foreach line $gaps {
    if {![string match "  *" $line]} continue
    set held 0
    foreach pattern $sync_first_stage {
        if {[string match $pattern [string trim $line]]} { set held 1 }
    }
    if {!$held} { lappend open_ends [string trim $line] }
}
set warnings [llength [lsearch -all $gaps "Warning*"]]
set only_synchronizers [expr {$warnings == 1 && [string match "*unconstrained endpoints*" [lindex $gaps 0]]}]
if {[llength $open_ends] || ($warnings && !$only_synchronizers)} {
    error "constraint gaps, see $build/detail_place_setup.txt"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro [$inst getName] is not fixed"
        }
        if {![$core contains [[$inst getBBox] getBox]]} { error "macro [$inst getName] lies outside the core" }
    }
}
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
estimate_parasitics -placement
set report [open $build/detail_place_report.txt w]
puts $report [format "utilization %.4f" [utilization]]
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
set thresholds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $threshold_suffix [[$inst getMaster] getName] -> flavour]} { dict incr thresholds $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $thresholds]]
dict for {flavour count} $thresholds {
    puts $report [format "threshold %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
report_worst_slack -max >> $build/detail_place_report.txt
report_tns >> $build/detail_place_report.txt
report_design_area >> $build/detail_place_report.txt
report_checks -path_delay max -group_path_count 30 -format end > $build/detail_place_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/detail_place_paths.txt

save_stage detail_place
write_def $build/detail_place.def
