source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# The views are written from the routed level with its built tree, so the
# port budgets count from the tree's mean arrival and the arcs carry the
# extracted wires and the clock latency that the top must balance to.
read_db $build/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design_top}_$corner.spef
read_spef $views/${design_top}_$corner.spef

# TIMING VIEW
# One corner per session, because with several corners loaded every view
# takes the slow clock-to-output.
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib

# ABSTRACT
# The layers up to the level's top layer are closed over the whole outline,
# so the tile leaves the top M6 and M7, and the top leaves its user M8 and M9
# for power alone.
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}

# KEEP-OUT IN THE ABSTRACT
# The outline's obstructions leave the north-east keep-out open on every
# layer, so that the core can place and wire its monitor there. Each
# obstruction over the whole outline becomes two: the part below the
# keep-out and the part west of it.
if {$::env(VIEW_ABSTRACT) && [info exists keepout_size]} {
    set lef_file $views/$design_top.lef
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set keepout_x [expr {$width - $keepout_size}]
    set keepout_y [expr {$height - $keepout_size}]
    set outline [format {RECT 0 0 %g %g ;} $width $height]
    set notched 0
    set rewritten {}
    foreach line $lines {
        if {[regsub -all {\s+} [string trim $line] { }] eq $outline} {
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            lappend rewritten [format {%sRECT 0 0 %g %g ;} $indent $width $keepout_y]
            lappend rewritten [format {%sRECT 0 %g %g %g ;} $indent $keepout_y $keepout_x $height]
            incr notched
        } else {
            lappend rewritten $line
        }
    }
    if {!$notched} { error "no obstruction over the outline in $lef_file" }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $rewritten \n]
    close $channel
    puts "abstract: keep-out of $keepout_size um left open on $notched layers"
}
