set clk_period 909.0
set scan_input_delay 400.0
set scan_output_delay 450.0
source constraints/stu_tile_1100.sdc

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
