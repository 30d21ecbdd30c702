source flow/common.tcl
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Overflow stops the flow here, before the detailed route is spent on it.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_worst_slack -max > $build/global_route_report.txt
report_worst_slack -min >> $build/global_route_report.txt
global_route -start_incremental
if {$route_repair_design eq "always" || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
    || [sta::max_fanout_violation_count]} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin

# THRESHOLD RECOVERY
# Cells with more setup slack than the recovery bound take their RVT twin,
# which has the same footprint. That gives back the slack of the short A4
# stage and of paths off the critical ones for leakage, and keeps the lane
# stages' worst paths in one band. Repair then mends what the swap broke,
# with RVT held back again.
set library [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst isDoNotTouch] || ![regexp $recovery_from [$master getName] -> base]} continue
    set worst {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set worst {}; break }
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1} { lappend worst [get_property $pin slack_max] }
    }
    set worst [lsearch -all -inline -not $worst {}]
    if {![llength $worst] || [tcl::mathfunc::min {*}$worst] < $recovery_slack} continue
    set twin [$library findMaster $base$recovery_to]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "threshold recovery: $swapped cells"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
set report [open $build/global_route_report.txt a]
puts $report [format "utilization %.4f" [utilization]]
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $report
report_worst_slack -max >> $build/global_route_report.txt
report_worst_slack -min >> $build/global_route_report.txt
report_tns >> $build/global_route_report.txt
report_clock_skew >> $build/global_route_report.txt
report_wire_length -summary -global_route >> $build/global_route_report.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/global_route_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast > $build/global_route_hold_paths.txt

save_stage global_route
