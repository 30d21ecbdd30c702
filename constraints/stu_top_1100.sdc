# The 1.1 GHz grade of the top: its constraints at a 909 ps core period, read
# as they stand by the layout flow. The router keeps its 360 ps either way,
# and the crossing and reset bounds are one core period of the grade.
if {![info exists clk_period]} { set clk_period 909.0 }
if {![info exists crossing_bound]} { set crossing_bound 909.0 }
source constraints/stu_top.sdc
