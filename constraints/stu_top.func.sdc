set clk_period 1000.0
set pclk_period 10000.0
set scan_delay 360.0
source constraints/stu_top.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
