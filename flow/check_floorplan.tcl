set level $::env(LEVEL)
set design $::env(CHECK_DESIGN)
source flow/$level.cfg.tcl

# TARGETS
# From the specification, not from the settings, which are held to them too.
set targets(stu_tile) {
    utilization 0.58 tolerance 0.01 pin_edges bottom pin_layers M5 top_layer M5
    max_chain 700 async_inputs {}
}
set targets(stu_top) {
    utilization {} tolerance {} pin_edges {left bottom} pin_layers {M4 M5 M6 M7} top_layer M7
    max_chain 700 async_inputs {rst_n presetn}
}
# The 1.1 GHz grade keeps the 1.0 GHz grade's targets.
set targets(stu_tile_1100) $targets(stu_tile)
set targets(stu_top_1100) $targets(stu_top)
set target $targets($level)

# DESIGN
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "ok   $text" }

# SETTINGS
if {[dict get $target utilization] ne "" && $utilization != [dict get $target utilization]} {
    fail "settings: utilization $utilization, target [dict get $target utilization]"
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    if {[lindex [split $range -] end] ne [dict get $target top_layer]} {
        fail "settings: $kind layers $range end below or above [dict get $target top_layer]"
    }
}

# UTILIZATION
# Cells and taps over the core, fill aside, before the clock tree.
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set used [expr {$area / ([$core dx] * double([$core dy]))}]
if {[dict get $target utilization] ne ""} {
    set miss [expr {abs($used - [dict get $target utilization])}]
    set text [format "utilization %.2f%%, target %.0f%% within %.0f point" \
        [expr {100 * $used}] [expr {100 * [dict get $target utilization]}] [expr {100 * [dict get $target tolerance]}]]
    if {$miss > [dict get $target tolerance]} { fail $text } else { pass $text }
}

# PINS
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] == [$die yMin]} { lappend edges bottom }
            if {[$box yMax] == [$die yMax]} { lappend edges top }
            if {[$box xMin] == [$die xMin]} { lappend edges left }
            if {[$box xMax] == [$die xMax]} { lappend edges right }
            if {$layer ni [dict get $target pin_layers]} { lappend misplaced "[$bterm getName] on $layer" }
        }
    }
    if {![llength $edges]} { lappend misplaced "[$bterm getName] inside the die" }
    foreach edge $edges {
        if {$edge ni [dict get $target pin_edges]} { lappend misplaced "[$bterm getName] on the $edge edge" }
    }
}
set text "pins on the [join [dict get $target pin_edges] { and }] edge, on [join [dict get $target pin_layers] {, }]"
if {[llength $misplaced]} { fail "$text: [llength $misplaced] not, such as [lrange $misplaced 0 4]" } else { pass $text }

# ROUTING LAYERS
if {[file extension $design] ne ".def"} {
    set top [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
    set text "routing layers end at [dict get $target top_layer]"
    if {[$block getMaxRoutingLayer] != $top || [$block getMaxLayerForClock] != $top} {
        fail "$text: signal to level [$block getMaxRoutingLayer], clock to [$block getMaxLayerForClock]"
    } else {
        pass $text
    }
}

# SCAN CHAINS
# A flop's clock is the port found back through buffers, inverters and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst getFirstInput] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# What drives a net, back through buffers and inverters: a port's name, or
# "inst" and a flop.
proc data_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[scan_flop $inst]} { return [list inst $inst] }
        set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# What a scan net leads to, through buffers and inverters: "flop" and the
# flop whose scan input it drives, "port" and a scan output, or "".
proc scan_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} { return [list flop [$iterm getInst]] }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
    }
    if {$depth > 8} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        set outputs [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
        set found [scan_next [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} }

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_flop $inst]} { lappend flops $inst; continue }
    if {[$master isSequential] && ![string match $clock_gate_cells [$master getName]]} {
        fail "flop [$inst getName] ([$master getName]) is no scan flop"
    }
}

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    incr chains
    set name [$bterm getName]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
        lassign [scan_next $net] kind next
        if {$kind ne "flop"} {
            if {$kind eq "port"} { set end $next }
            break
        }
        incr length
        set last $next
        dict set clocks [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    set text "chain $name: $length flops to [expr {$end eq "" ? "no scan output" : $end}], clocks [dict keys $clocks]"
    if {$end eq "" || $length == 0 || $length > [dict get $target max_chain] || [dict size $clocks] != 1} {
        fail $text
        continue
    }
    set source [data_source [[$last findITerm D] getNet]]
    set first_stage [expr {$source in [dict get $target async_inputs]}]
    if {[string match "inst *" $source] && [clock_root [[lindex $source 1] findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
        set first_stage 1
    }
    if {$first_stage} { fail "$text, ends on the synchronizer stage [$last getName]" } else { pass $text }
}
set needed [expr {([llength $flops] + [dict get $target max_chain] - 1) / [dict get $target max_chain]}]
set text "$chains chains hold $chained of [llength $flops] flops, at least $needed needed"
if {$chained != [llength $flops] || $chains < $needed} { fail $text } else { pass $text }

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
