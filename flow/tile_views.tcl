source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# The views are written from the routed tile with its built tree, so the
# port budgets count from the tree's mean arrival and the arcs carry the
# extracted wires and the clock latency that the top must balance to.
read_db $build/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/stu_tile_$corner.spef
read_spef $views/stu_tile_$corner.spef

# TIMING VIEW
# One corner per session, because with several corners loaded every view
# takes the slow clock-to-output.
write_timing_model -library_name stu_tile_$corner -cell_name stu_tile $views/stu_tile_$corner.lib

# ABSTRACT
# The layers up to the tile's top layer are closed over the whole outline, so
# the top routes over the tile on M6 and M7 only.
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/stu_tile.lef
}
