
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set out_dir [file dirname [setting SYNTH_NETLIST]]
set_thread_count [setting SYNTH_THREADS 8]

# LIBRARIES
# The first Liberty file sets the time unit (ps for the kit's cells).
read_liberty [setting SYNTH_LIBERTY]
set_dont_use [setting SYNTH_DONT_USE]
read_lef [setting SYNTH_LEF]

# DESIGN RULES
# Registers keep their names, count and polarity, so that the RTL check and the
# scan swap see every flop of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW] -per_port

# SOURCES
read_rtl -top $top {*}[setting SYNTH_RTL]
link_design $top

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/synth_stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt
write_netlist [setting SYNTH_NETLIST]
