source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# The views are written from the routed level with its built tree, so the
# port budgets count from the tree's mean arrival and the arcs carry the
# extracted wires and the clock latency that the top must balance to.
read_db $build/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# TIMING VIEW
# One corner per session, because with several corners loaded every view
# takes the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
# The layers up to the level's top layer are closed over the whole outline,
# so the tile leaves the top M6 and M7, and the top leaves its user M8 and M9
# for power alone.
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
