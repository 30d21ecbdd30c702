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
