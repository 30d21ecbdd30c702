# Shared by both modes, and read as it stands by the layout flow, where scan_en
# is left free so that the shift paths are timed and get hold repair.
if {![info exists clk_period]} { set clk_period 1000.0 }
if {![info exists scan_input_delay]} { set scan_input_delay 400.0 }
if {![info exists scan_output_delay]} { set scan_output_delay 450.0 }

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# weight row, straight from the weight SRAM outputs
set_input_delay {*}$outside -max 400.0 [get_ports wgt_row*]
set_input_delay {*}$outside -min 150.0 [get_ports wgt_row*]

# activation group, slot controls, drain controls and reset, from top registers
set top_registered [get_ports {act_group* ctl_* drain_read drain_index* rst}]
set_input_delay {*}$outside -max 400.0 $top_registered
set_input_delay {*}$outside -min 0.0 $top_registered

# drain data, to the top's read mux and register
set_output_delay {*}$outside -max 450.0 [get_ports drain_data*]
set_output_delay {*}$outside -min 0.0 [get_ports drain_data*]

# scan
set_input_delay {*}$outside -max $scan_input_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
