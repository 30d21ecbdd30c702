set design $::env(CHECK_DESIGN)
source flow/[expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "stu_top"}].cfg.tcl

# TARGETS
# From the specification and the plan, not from the settings, which are held
# to them too.
set target {
    aspect 1.3 aspect_tolerance 0.05 keepout 30.0 tile_channel 12.0 pin_channel 10.0
    west_ports {rx_* tx_* clk rst_n} south_ports {apb_* pclk presetn scan_*}
    pin_layers {M4 M5 M6 M7} top_layer M7 max_chain 700
    async_inputs {rst_n presetn}
}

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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "ok   $text" }
proc um {value} { expr {double($value) / $::dbu} }
proc overlaps {box area} {
    expr {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0]
        && [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]}
}
proc covers {box area} {
    expr {[$box xMin] <= [lindex $area 0] && [$box xMax] >= [lindex $area 2]
        && [$box yMin] <= [lindex $area 1] && [$box yMax] >= [lindex $area 3]}
}
proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# SETTINGS
if {[lindex [split $signal_layers -] end] ne [dict get $target top_layer]
    || [lindex [split $clock_layers -] end] ne [dict get $target top_layer]} {
    fail "settings: signal layers $signal_layers and clock layers $clock_layers must end at [dict get $target top_layer]"
}
if {$keepout_size < [dict get $target keepout] || $tile_channel > [dict get $target tile_channel]
    || $min_pin_channel < [dict get $target pin_channel]} {
    fail "settings: keep-out $keepout_size, tile channel $tile_channel, pin channel $min_pin_channel um"
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
set text [format "die %.3f x %.3f um, aspect %.3f, target %.2f within %.2f" \
    [um [$die dx]] [um [$die dy]] $aspect [dict get $target aspect] [dict get $target aspect_tolerance]]
if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} { fail $text } else { pass $text }

# KEEP-OUT
# No instance, row, pin, wire or grid shape in the north-east square, and a
# hard blockage and an obstruction on every routing layer keep it so.
set size [expr {round([dict get $target keepout] * $dbu)}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { lappend intruders "instance [$inst getName]" }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $keepout]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $keepout]} { lappend intruders "[$net getName] grid on [[$box getTechLayer] getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[overlaps [$shape getBox] $keepout]} { lappend intruders "net [$net getName]"; break }
    }
}
set text "keep-out [dict get $target keepout] um square at the north-east corner is empty"
if {[llength $intruders]} {
    fail "$text: [llength $intruders] intrusions, such as [lrange [lsort -unique $intruders] 0 4]"
} else {
    pass $text
}
set held 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} { set held 1 }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set closed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers $box $keepout]} { set closed 1 }
    }
    if {!$closed} { lappend open_layers [$layer getName] }
}
set text "keep-out held by a placement blockage and obstructions on every routing layer"
if {!$held || [llength $open_layers]} {
    fail "$text: [expr {$held ? {} : {no placement blockage, }}]open on [join $open_layers {, }]"
} else {
    pass $text
}

# BLOCKS
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend tiles [list $index $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set blocks [concat $tiles $macros]

# The longest run of free space in front of an edge, up to the needed depth:
# the first block or die edge that the strip meets bounds it.
proc free_depth {inst side depth} {
    global blocks die
    set box [$inst getBBox]
    switch $side {
        left   { set reach [expr {[$box xMin] - [$die xMin]}] }
        right  { set reach [expr {[$die xMax] - [$box xMax]}] }
        bottom { set reach [expr {[$box yMin] - [$die yMin]}] }
        top    { set reach [expr {[$die yMax] - [$box yMax]}] }
    }
    foreach other $blocks {
        if {$other eq $inst} continue
        set near [$other getBBox]
        switch $side {
            left - right {
                if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
                set gap [expr {$side eq "left" ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
            }
            bottom - top {
                if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} continue
                set gap [expr {$side eq "bottom" ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
            }
        }
        if {$gap >= 0 && $gap < $reach} { set reach $gap }
    }
    return $reach
}

# The edge of a block that holds its signal pins, or "mixed".
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { dict set sides left 1 } \
        elseif {[$pin xMax] == [$box xMax]} { dict set sides right 1 } \
        elseif {[$pin yMin] == [$box yMin]} { dict set sides bottom 1 } \
        elseif {[$pin yMax] == [$box yMax]} { dict set sides top 1 } \
        else { dict set sides inside 1 }
    }
    expr {[dict size $sides] == 1 ? [dict keys $sides] : "mixed"}
}

# TILES
# Logical tile t sits in the north row for even t and the south row for odd
# t, in order along x, with its pin edge facing the middle band.
set needed [expr {round([dict get $target pin_channel] * $dbu)}]
if {![llength $tiles]} { fail "no $tile_master instances" }
set north_y [[[lindex $tiles 0] getBBox] yMin]
set misplaced {}
set last_x(north) -1
set last_x(south) -1
foreach inst $tiles {
    set t [lsearch $tiles $inst]
    set box [$inst getBBox]
    set row [expr {$t % 2 ? "south" : "north"}]
    set facing [expr {$t % 2 ? "top" : "bottom"}]
    if {($row eq "north") != ([$box yMin] == $north_y)} {
        lappend misplaced "[$inst getName] not in the $row row"
    }
    if {[$box xMin] <= $last_x($row)} { lappend misplaced "[$inst getName] out of order along x" }
    set last_x($row) [$box xMin]
    set side [pin_side $inst]
    if {$side ne $facing} { lappend misplaced "[$inst getName] pins on $side, not $facing" }
    set depth [free_depth $inst $facing $needed]
    if {$depth < $needed} { lappend misplaced [format "[$inst getName] faces %.2f um" [um $depth]] }
}
set text "[llength $tiles] tiles alternate north and south in order, pins facing the middle band"
if {[llength $misplaced]} { fail "$text: [lrange $misplaced 0 4]" } else { pass $text }

# Plain channels between neighbours of a row.
set widest 0
foreach row {north south} {
    set boxes [lsort -integer -index 0 [lmap inst $tiles {
        set box [$inst getBBox]
        if {([$box yMin] == $north_y) != ($row eq "north")} continue
        list [$box xMin] [$box xMax]
    }]]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
    }
}
set text [format "widest channel between tiles %.3f um, at most %.1f" [um $widest] [dict get $target tile_channel]]
if {$widest > round([dict get $target tile_channel] * $dbu)} { fail $text } else { pass $text }

# MACROS
# Upright, with the pin edge facing a channel of the needed width.
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {[$box dy] < [$box dx]} { lappend wrong "[$inst getName] lies flat" }
    if {$side ni {left right}} {
        lappend wrong "[$inst getName] pins on $side"
        continue
    }
    set depth [free_depth $inst $side $needed]
    if {$depth < $needed} { lappend wrong [format "[$inst getName] %s pins face %.2f um" $side [um $depth]] }
}
set text "[llength $macros] macros upright, pins facing a channel of [dict get $target pin_channel] um or more"
if {![llength $macros] || [llength $wrong]} { fail "$text: [lrange $wrong 0 4]" } else { pass $text }

# PINS
set misplaced {}
set band_low 0
set band_high [$die yMax]
foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box yMin] == $north_y} { set band_high [expr {min($band_high, [$box yMin])}] } \
    else { set band_low [expr {max($band_low, [$box yMax])}] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [expr {[matches $name [dict get $target west_ports]] ? "left" : "bottom"}]
    if {![matches $name [concat [dict get $target west_ports] [dict get $target south_ports]]]} {
        lappend misplaced "$name has no edge"
    }
    set boxes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr boxes
            set layer [[$box getTechLayer] getName]
            set on [expr {$edge eq "left" ? [$box xMin] == [$die xMin] : [$box yMin] == [$die yMin]}]
            if {!$on} { lappend misplaced "$name off the $edge edge" }
            if {$layer ni [dict get $target pin_layers]} { lappend misplaced "$name on $layer" }
            if {$edge eq "left" && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
                lappend misplaced "$name beside a tile row"
            }
        }
    }
    if {!$boxes} { lappend misplaced "$name not placed" }
}
set text "router, clk and rst_n on the west edge between the tile rows, APB and scan on the south edge"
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
proc scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} }

# The single input and output of a buffer or inverter, or "".
proc passes {inst} {
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
        if {[$term isOutputSignal]} { lappend outputs $term }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock]} { return "" }
    list [lindex $inputs 0] [lindex $outputs 0]
}

# A flop's clock: the port found back through buffers, inverters and clock gates.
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

# What a scan net leads to through buffers and inverters: "flop" and the flop
# whose scan input it drives, "tile" and a tile's scan input, "port" and a
# scan output, or "".
proc scan_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [scan_flop $inst]} { return [list flop $inst] }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list tile $iterm] }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
    }
    if {$depth > 64} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set through [passes [$iterm getInst]]
        if {$through eq "" || [[lindex $through 1] getNet] eq "NULL"} continue
        set found [scan_next [[lindex $through 1] getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# What drives a net back through buffers and inverters: a port's name, or
# "inst" and a flop.
proc data_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[scan_flop $inst]} { return [list inst $inst] }
        set through [passes $inst]
        if {$through eq ""} break
        set net [[lindex $through 0] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[scan_flop $inst]} { lappend flops $inst; continue }
    if {[$master isSequential] && ![string match $clock_gate_cells [$master getName]]} {
        fail "flop [$inst getName] ([$master getName]) is no scan flop"
    }
}

set chained 0
set clocks_of_chains {}
set tile_chains 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
        if {[string match scan_in* [$term getName]]} { set term } else continue }]] {
    set name [$bterm getName]
    set expected [string map {scan_in scan_out} $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} { fail "chain $name: not connected"; continue }
    lassign [scan_next $net] kind next

    # through a tile: the tile's scan output of the same chain must reach the port
    if {$kind eq "tile"} {
        set out [[$next getInst] findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
        set reached ""
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lassign [scan_next [$out getNet]] kind reached }
        set text "chain $name: through [[$next getInst] getName] to [expr {$reached eq "" ? "no scan output" : $reached}]"
        if {$kind ne "port" || $reached ne $expected} { fail $text } else { incr tile_chains }
        continue
    }

    # through the top's own flops
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$kind eq "flop" && $length <= [llength $flops]} {
        incr length
        set last $next
        dict set clocks [clock_root [$next findITerm CLK]] 1
        lassign [scan_next [[$next findITerm QN] getNet]] kind next
    }
    if {$kind eq "port"} { set end $next }
    incr chained $length
    set text "chain $name: $length flops to [expr {$end eq "" ? "no scan output" : $end}], clocks [dict keys $clocks]"
    if {$end ne $expected || $length == 0 || $length > [dict get $target max_chain] || [dict size $clocks] != 1} {
        fail $text
        continue
    }
    dict incr clocks_of_chains [dict keys $clocks]
    set source [data_source [[$last findITerm D] getNet]]
    set first_stage [expr {$source in [dict get $target async_inputs]}]
    if {[string match "inst *" $source] && [clock_root [[lindex $source 1] findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
        set first_stage 1
    }
    if {$first_stage} { fail "$text, ends on the synchronizer stage [$last getName]" } else { pass $text }
}
set tile_inputs 0
foreach inst $tiles {
    foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} { incr tile_inputs }
    }
}
set text "$tile_chains of $tile_inputs tile chains pass through to their own scan outputs"
if {$tile_chains != $tile_inputs || $tile_inputs == 0} { fail $text } else { pass $text }

# Each clock needs ceil(flops / 700) chains of its own.
set flops_of_clock {}
foreach flop $flops { dict incr flops_of_clock [clock_root [$flop findITerm CLK]] }
set needed_chains {}
dict for {clock count} $flops_of_clock {
    dict set needed_chains $clock [expr {($count + [dict get $target max_chain] - 1) / [dict get $target max_chain]}]
}
set by_clock [lsort -stride 2 $clocks_of_chains]
set text "top chains by clock $by_clock, [lsort -stride 2 $needed_chains] needed, hold $chained of [llength $flops] flops"
if {$chained != [llength $flops] || $by_clock ne [lsort -stride 2 $needed_chains]} { fail $text } else { pass $text }

if {$failures} {
    puts "top floorplan check: $failures failed"
    exit 1
}
puts "top floorplan check: passed"
