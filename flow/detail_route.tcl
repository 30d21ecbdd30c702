source flow/common.tcl
set ::clock_tree_built 1
open_stage global_route
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $build/detail_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
set antenna_faults [check_antennas -report_file $build/detail_route_antennas.txt]

# REPORTS
set report [open $build/detail_route_report.txt w]
puts $report "antenna_violations $antenna_faults"
close $report
report_wire_length -summary -detailed_route >> $build/detail_route_report.txt

save_stage detail_route
