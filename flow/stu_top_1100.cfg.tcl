# The top's 1.1 GHz grade: the 1.0 GHz grade's settings and floorplan, with
# the 909 ps core period of its own constraints and the grade's tile.
source flow/stu_top.cfg.tcl
set design_top stu_top

# PINS
# Every port's pin where the 1.0 GHz grade's floorplan placed it, so that
# core integration takes either grade on one floorplan.
set pin_file flow/stu_top.pins.tcl
