set clk_period 10000.0
set scan_input_delay 5300.0
set scan_output_delay 5300.0
source constraints/stu_tile.sdc

# Scan shift holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]
