source flow/common.tcl
read_db $::env(CAUSE_DESIGN)
set block [ord::get_db_block]

# ADDED BUFFERS
# A buffer or inverter whose name synthesis did not write was added by the
# flow. Its class is its name without the trailing count.
set synthesized [dict create]
set netlist [open $::env(CAUSE_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9_]+\s+(\S+)\s*\($} $line -> name]} { dict set synthesized [string trimleft $name \\] 1 }
}
close $netlist

set added [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    if {[dict exists $synthesized [$inst getName]]} continue
    dict set added [$inst getName] $inst
}

proc kind {name} {
    regsub {[0-9_]+$} $name {} base
    if {$base eq ""} { set base other }
    return $base
}

# TREES
# Every added buffer belongs to the tree of the nearest pin above it that is
# not an added buffer. The tree's cause follows from that root and from the
# pins below the tree's buffers.
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc root_of {inst} {
    global added
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
            return "none"
        }
        set up [$driver getInst]
        if {![dict exists $added [$up getName]]} { return [list pin [pin_name $driver] [[$up getMaster] getName]] }
        set net [input_net $up]
    }
    return "none"
}

proc sinks_below {net} {
    global added
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $added [$inst getName]]} {
            set out [output_net $inst]
            if {$out ne "NULL"} { lappend found {*}[sinks_below $out] }
        } else {
            lappend found [list pin [pin_name $iterm] [[$inst getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    return $found
}

proc cause {root sinks} {
    set masters [lmap sink $sinks { lindex $sink 2 }]
    set pins [lmap sink $sinks { lindex [split [lindex $sink 1] /] end }]
    set root_pin [lindex [split [lindex $root 1] /] end]
    set root_master [lindex $root 2]
    set ports [lmap sink $sinks { if {[lindex $sink 0] eq "port"} { lindex $sink 1 } else continue }]
    if {$root eq "port scan_en"} { return "scan_en" }
    if {[string match "port scan_*" $root] || [lsearch -glob $ports scan_*] >= 0} { return "tile chain ends" }
    if {$root_master eq "stu_tile" && [string match drain_* $root_pin]} { return "drain data" }
    if {$root_master eq "fakeram_256x128"} { return "read data" }
    if {$root_master eq "fakeram_256x64"} { return "activation read data" }
    if {[lsearch -glob $pins scan_in*] >= 0} { return "tile chain ends" }
    if {[lsearch -glob $pins wd_in*] >= 0} { return "write word" }
    if {[lsearch -regexp $pins {^(addr_in|ce_in|we_in)}] >= 0} { return "SRAM controls" }
    if {[lsearch -glob $pins act_*] >= 0} { return "activation broadcast" }
    if {[lsearch -glob $pins ctl_*] >= 0} { return "slot controls" }
    if {[lsearch -glob $pins wgt_*] >= 0} { return "tile weight pins" }
    if {$root_pin eq "QN" && [llength $pins] && [llength [lsearch -all -inline -not $pins SI]] == 0} {
        return "scan stitches"
    }
    if {[string match "port rx_*" $root] || [string match "port tx_*" $root]} { return "router ports" }
    if {[lsearch -glob $ports tx_*] >= 0} { return "router ports" }
    if {[string match "port *rst*" $root] || [string match "port presetn" $root]} { return "reset ports" }
    if {[string match "port apb_*" $root] || [lsearch -glob $ports apb_*] >= 0} { return "APB ports" }
    return "top logic"
}

set causes [dict create]
set kinds [dict create]
set trees [dict create]
dict for {name inst} $added {
    set out [output_net $inst]
    if {$out ne "NULL" && [$out getSigType] eq "CLOCK" || [string match clkbuf* $name] || [string match *_clock* $name]} {
        dict incr causes "clock tree"
        dict incr kinds "clock tree,[expr {[string match clkbuf* $name] ? "clkbuf" : "sram_clock"}]"
        continue
    }
    set root [root_of $inst]
    set out [output_net $inst]
    set sinks [expr {$out eq "NULL" ? {} : [sinks_below $out]}]
    set reason [cause $root $sinks]
    if {$reason eq "top logic"} {
        set owner [lindex [split [lindex $root 1] ./] 0]
        if {![string match u_* $owner]} { set owner top }
        set reason "top logic $owner"
    }
    dict incr causes $reason
    dict incr kinds "$reason,[kind $name]"
}

# REPORT
set cells 0
set blocks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master isBlock]} { incr blocks; continue }
    incr cells
}
set report [open $::env(CAUSE_REPORT) w]
puts $report "design $::env(CAUSE_DESIGN)"
puts $report [format "placed cells %d (blocks aside: %d), added buffers and inverters %d" $cells $blocks [dict size $added]]
foreach reason [lsort [dict keys $causes]] {
    set split [lsort [lmap key [dict keys $kinds "$reason,*"] {
        format "%s %d" [lindex [split $key ,] 1] [dict get $kinds $key]
    }]]
    puts $report [format "%-22s %6d   %s" $reason [dict get $causes $reason] [join $split ", "]]
}
close $report
