# The tile's 1.1 GHz grade: the 1.0 GHz grade's settings, on that grade's
# floorplan, with the 909 ps core period of its own constraints.
source flow/stu_tile.cfg.tcl
set design_top stu_tile

# FLOORPLAN
# The outline of the 1.0 GHz grade's tile (69.984 x 79.380 um die), so that
# the top takes either grade on one floorplan and the pins stand where they
# stand there.
set core_rows 286
set core_sites 1256
