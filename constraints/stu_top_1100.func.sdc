set clk_period 909.0
set pclk_period 10000.0
set scan_delay 360.0
set crossing_bound 909.0
source constraints/stu_top.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
