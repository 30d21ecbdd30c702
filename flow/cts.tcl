source flow/common.tcl
open_stage register_copies

# CLOCK TREE
# The platform's clock wire estimate (51 ohm/um) is for thin layers; the
# tree's trunks run on M5 at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints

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
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $report
report_worst_slack -max >> $build/cts_report.txt
report_worst_slack -min >> $build/cts_report.txt
report_tns >> $build/cts_report.txt
report_clock_skew >> $build/cts_report.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast > $build/cts_hold_paths.txt

save_stage cts
