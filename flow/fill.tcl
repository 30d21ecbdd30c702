source flow/common.tcl
set ::clock_tree_built 1
open_stage eco

# FILL
# Plain fillers only: their metal is the rails, so the routed wires keep
# their spacing.
filler_placement $filler_cells
global_connect
check_placement

save_stage fill
