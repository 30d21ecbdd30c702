source flow/common.tcl
set ::clock_tree_built 1
open_stage fill
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# ROUTING CHECKS
drt::check_drc -output_file $build/final_drc.rpt
set antenna_faults [check_antennas -report_file $build/final_antennas.txt]

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef

# The timer sees the extracted wires only once the SPEF is read back.
read_spef $build/final.spef

# REPORTS
set report [open $build/final_report.txt w]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} { incr cells }
}
puts $report [format "utilization %.4f" [utilization]]
puts $report [format "cells %d" $cells]
puts $report "antenna_violations $antenna_faults"
foreach corner {slow fast} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
        puts $report [format "%s %s slack %.2f" $corner $side [get_property $path slack]]
    }
}
close $report
report_tns >> $build/final_report.txt
report_tns -min >> $build/final_report.txt
report_clock_skew >> $build/final_report.txt
report_clock_skew -hold >> $build/final_report.txt
report_design_area >> $build/final_report.txt
report_wire_length -summary -detailed_route >> $build/final_report.txt
report_checks -path_delay max -group_path_count 20 -format end > $build/final_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/final_paths.txt
report_checks -path_delay min -group_path_count 10 -scenes fast > $build/final_hold_paths.txt
