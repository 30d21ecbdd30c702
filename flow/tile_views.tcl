source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

read_db $build/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
