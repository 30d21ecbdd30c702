set clk_period 10000.0
set pclk_period 10000.0
set scan_delay 5000.0
set crossing_bound 909.0
source constraints/stu_top.sdc

# Scan shift holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]
