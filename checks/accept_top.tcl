set parent $::env(ACCEPT_DIR)
set corner $::env(ACCEPT_CORNER)
source $parent/parent.tcl

# VIEWS
# Only the unit's hand-off abstract and its Liberty view of this corner are
# read, beside the budget models of its neighbours.
read_lef $::env(TECH_LEF)
read_lef [lindex $::env(CELL_LEFS) 0]
read_lef $::env(UNIT_LEF)
read_lef $parent/budget.lef
read_liberty $::env(UNIT_LIB)
read_liberty -max $parent/budget_max.lib
read_liberty -min $parent/budget_min.lib
read_verilog $parent/parent.v
link_design stu_parent

# FLOORPLAN
# The unit is a fixed block, with the router's model against its west edge and
# the APB master's against its south edge, pins facing pins.
set die_width [expr {$model_depth + $unit_width}]
set die_height [expr {$model_depth + $unit_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
place_inst -name u_unit -location [list $model_depth $model_depth] -status FIRM
place_inst -name u_router -location [list 0 $model_depth] -status FIRM
place_inst -name u_apb -location [list $model_depth 0] -status FIRM
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CLOCKS
# Clocks are propagated, so the unit's views time from its clock pin and carry
# its own insertion. The parent's tree is balanced to the middle of that
# insertion, so each model is clocked that much later than the unit's pin. With
# ideal clocks the timer would move the unit's pin early by the view's least
# insertion instead.
foreach {clock model} {clk u_router pclk u_apb} {
    set budget_row ""
    foreach group [array names budget] {
        if {[lindex $budget($group) 0] eq $clock} { set budget_row $budget($group) }
    }
    if {$budget_row eq ""} { error "the plan gives no budget on $clock" }
    lassign $budget_row name period delay setup hold
    create_clock -name $clock -period $period [get_ports w_$clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
    if {![info exists insertion($clock,$corner)]} { error "the plan gives no $clock insertion at $corner" }
    set_clock_latency $insertion($clock,$corner) [get_pins $model/$clock]
}
set_case_analysis 0 [get_ports w_scan_en]
set_propagated_clock [all_clocks]

# BUDGETS
# Into the unit the endpoint is the unit's own pin; out of it, the model's.
proc worst {pin kind} {
    set paths [find_timing_paths -to $pin -path_delay $kind]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

puts "stand-in parent at $corner: unit $unit_width x $unit_height um, models $model_depth um deep"
puts [format "%-12s %5s %11s %11s  %s" group pins "setup ps" "hold ps" "worst pins"]
set failures {}
set unread_pins 0
foreach {model instance} {router u_router apb u_apb} {
    foreach {direction label} {input in output out} {
        set pins 0
        set worst_setup ""
        set worst_hold ""
        set worst_pin ""
        set hold_pin ""
        foreach member $members($model) {
            lassign $member name way group
            if {$way ne $direction} continue
            set model_pin [string map {[ _ ] {}} $name]
            set pin [expr {$direction eq "input" ? [get_pins u_unit/$name] : [get_pins $instance/$model_pin]}]
            incr pins
            set setup [worst $pin max]
            set hold [worst $pin min]
            if {$setup eq "" || $hold eq ""} {
                if {[lsearch -exact $unread $name] < 0} {
                    lappend failures "$name has no timed path through the model"
                } else {
                    incr unread_pins
                }
                continue
            }
            if {$worst_setup eq "" || $setup < $worst_setup} {
                set worst_setup $setup
                set worst_pin $name
            }
            if {$worst_hold eq "" || $hold < $worst_hold} {
                set worst_hold $hold
                set hold_pin $name
            }
        }
        if {!$pins} {
            lappend failures "no $direction pins on the $model model"
            continue
        }
        if {$worst_setup eq ""} continue
        puts [format "%-12s %5d %+11.1f %+11.1f  %s, %s" "$model $label" $pins $worst_setup $worst_hold $worst_pin $hold_pin]
        if {$worst_setup < 0} { lappend failures [format "$model $label setup %+.1f ps at %s" $worst_setup $worst_pin] }
        if {$worst_hold < 0} { lappend failures [format "$model $label hold %+.1f ps at %s" $worst_hold $hold_pin] }
    }
}

if {$unread_pins} { puts "$unread_pins inputs that the plan lists as unread have no timed path" }
foreach failure $failures { puts "FAIL $corner $failure" }
if {[llength $failures]} {
    puts "budgets at $corner: failed"
    exit 1
}
puts "budgets at $corner: passed"
