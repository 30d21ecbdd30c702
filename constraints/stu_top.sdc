# Shared by both modes, and read as it stands by the layout flow, where scan_en
# is left free so that the shift paths are timed and get hold repair.
if {![info exists clk_period]} { set clk_period 1000.0 }
if {![info exists pclk_period]} { set pclk_period 10000.0 }
if {![info exists scan_delay]} { set scan_delay 360.0 }
if {![info exists crossing_bound]} { set crossing_bound 1000.0 }

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [get_ports {rx_ready tx_valid tx_data*}]
set_load 5.0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ROUTER
set router_in [get_ports {rx_valid rx_data* tx_ready}]
set router_out [get_ports {rx_ready tx_valid tx_data*}]
set_input_delay {*}$core -max 360.0 $router_in
set_input_delay {*}$core -min 0.0 $router_in
set_output_delay {*}$core -max 360.0 $router_out
set_output_delay {*}$core -min 0.0 $router_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 5000.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# SCAN
# The last chain holds the APB domain's flops, the others the core's.
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat scan_en $core_scan_in]]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports [list "scan_in\[$last\]"]]
set apb_scan_out [get_ports [list "scan_out\[$last\]"]]
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$apb -max $scan_delay $apb_scan_in
set_input_delay {*}$apb -min 0.0 $apb_scan_in
set_input_delay {*}$apb -max $scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$apb -max $scan_delay $apb_scan_out
set_output_delay {*}$apb -min 0.0 $apb_scan_out

# RESETS
# rst_n and presetn are asynchronous and go only into two-flop synchronizers
# in their own domains. The bound keeps their wires short, and hold is
# meaningless for a signal with no clock.
set resets [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on data that a synchronized handshake holds stable, so it is
# bounded to one core period of the functional mode, and its hold check has
# no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
