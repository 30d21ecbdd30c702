# The top's 1.1 GHz grade: the 1.0 GHz grade's settings and floorplan, with
# the 909 ps core period of its own constraints and the grade's tile.
source flow/stu_top.cfg.tcl
set design_top stu_top
