set clk_period 1000.0
set scan_input_delay 400.0
set scan_output_delay 450.0
source constraints/stu_tile.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
