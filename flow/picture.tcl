read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VIEW
# The die with a border of 4% all round, so that the marks below can be put
# on the picture's own scale.
set die [$block getDieArea]
set border [expr {0.04 * max([$die dx], [$die dy])}]
set area [lmap value [list [expr {[$die xMin] - $border}] [expr {[$die yMin] - $border}] \
    [expr {[$die xMax] + $border}] [expr {[$die yMax] + $border}]] { expr {double($value) / $dbu} }]

# MARKS
# The viewer draws macros that stand back to back as one block, and the pins
# of a macro are too fine to see at this size, so every block is outlined and
# the edge that holds its signal pins is marked. Keep-outs, which hold an
# obstruction on every routing layer, are crossed.
proc um {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
set marks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend marks "box [um $box]"
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { dict incr sides left } \
        elseif {[$pin xMax] == [$box xMax]} { dict incr sides right } \
        elseif {[$pin yMin] == [$box yMin]} { dict incr sides bottom } \
        elseif {[$pin yMax] == [$box yMax]} { dict incr sides top }
    }
    if {![dict size $sides]} continue
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    lassign [um $box] x0 y0 x1 y1
    switch $side {
        left { lappend marks "edge $x0 $y0 $x0 $y1" }
        right { lappend marks "edge $x1 $y0 $x1 $y1" }
        bottom { lappend marks "edge $x0 $y0 $x1 $y0" }
        top { lappend marks "edge $x0 $y1 $x1 $y1" }
    }
}
set layers [llength [lmap layer [[[ord::get_db] getTech] getLayers] { if {[$layer getType] ne "ROUTING"} continue; set layer }]]
set obstructions {}
foreach obstruction [$block getObstructions] {
    dict incr obstructions [um [$obstruction getBBox]]
}
dict for {box count} $obstructions {
    if {$count >= $layers} { lappend marks "cross $box" }
}
# NEW CELLS
# An ECO's picture marks the cells that it added, listed one name a line, so
# that the change shows against the released layout. A name that the
# database lacks stops the picture.
if {[info exists ::env(PICTURE_NEW_CELLS)] && $::env(PICTURE_NEW_CELLS) ne ""} {
    set channel [open $::env(PICTURE_NEW_CELLS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no cell $name in the database" }
        lassign [um [$inst getBBox]] x0 y0 x1 y1
        lappend marks "dot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
    }
    puts "picture: [llength $names] new cells marked"
}
set file [open $::env(PICTURE).marks w]
puts $file "area $area"
puts $file [join $marks "\n"]
close $file

# Supply nets and fill are left out, so the cells and signal routing show.
# Where there are blocks the routing goes too, so that the blocks and the
# channels between them show.
set hidden {{Nets/Power} {Nets/Ground} {Instances/Physical/Fill cell}}
if {[llength $marks]} {
    lappend hidden {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} \
        {Shape Types/Special Routing/Segments} {Instances/Physical/Welltap}
}
save_image -area $area -width $::env(PICTURE_WIDTH) \
    {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] $::env(PICTURE)
