# The 1.1 GHz grade of the tile: its constraints at a 909 ps core period,
# read as they stand by the layout flow. The port budgets are the top's wire
# and register times, which do not shrink with the period, so they stay as
# the tile's budget notes derive them; the tile's own side keeps more than the
# 150 ps that it needs (the grade's section of the plan).
if {![info exists clk_period]} { set clk_period 909.0 }
source constraints/stu_tile.sdc
