source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# The delays are those of the hand-off: the routed level with its built
# tree, the views' SDC and the SPEF that the hand-off carries for the corner.
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${design_top}_$corner.spef

# DELAYS
# One corner per session, as for the timing views, so that every delay is
# this corner's.
write_sdf $::env(SDF_FILE)
