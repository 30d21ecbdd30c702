source flow/common.tcl

# The level as sign-off times it in its main mode, with the parasitics of
# either extraction, so that the two can be told apart from the timer.
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)

# WORST SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "extraction %s %s %s: setup %.2f ps, hold %.2f ps" $::env(COMPARE_NAME) $::env(VIEW_CORNER) \
    $::env(COMPARE_SPEF) $setup $hold]
