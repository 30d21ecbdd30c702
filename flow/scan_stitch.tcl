source flow/common.tcl
open_stage global_place
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# A chain runs up one half of its stripe and down the other, so that both ends
# lie at the pin edge. Each half is swept in bands across, turning at each band.
proc order_stripe {flops} {
    global block
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set banded [lmap entry $part {
            lassign $entry inst x y
            set row [expr {$y / $band}]
            if {$direction eq "down"} { set row [expr {-$row}] }
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# CHAINS
set record [open $build/scan_chains.txt w]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
foreach {clock inputs} [scan_chains] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst }
    }
    set count [llength $inputs]
    if {[llength $flops] > $count * $chain_max_flops} {
        error "$clock: [llength $flops] flops need more than $count chains of $chain_max_flops"
    }

    # stripes of equal count across the edge
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {[llength $by_x] * $chain / $count}]
        set last [expr {[llength $by_x] * ($chain + 1) / $count - 1}]
        set order [order_stripe [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]

        # A synchronizer's first stage must not end the chain, so it trades
        # places with the flop before it.
        set tail [lindex $order end]
        foreach pattern $sync_first_stage {
            if {[string match $pattern [$tail getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 $tail]
            }
        }

        # wiring
        set scan_in [lindex $inputs $chain]
        set scan_out [string map {scan_in scan_out} $scan_in]
        set in_term [$block findBTerm $scan_in]
        set source [$in_term getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block $scan_in]
            $in_term connect $source
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $source
            set source [output_net [$inst findITerm QN]]
        }

        # The scan output was tied low in the RTL: its tie cell goes, and a
        # buffer from the last flop drives the port.
        set out_net [[$block findBTerm $scan_out] getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set driving [lmap term [$tie getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set term } else continue
            }]
            if {![llength $driving]} { odb::dbInst_destroy $tie }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {\[ _ \] {}} $scan_out]"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[center $tail]
        $buffer setPlacementStatus PLACED

        puts $record "chain $chain $clock $scan_in $scan_out [llength $order]"
        foreach inst $order { puts $record "  [$inst getName]" }
    }
}
close $record
global_connect

save_stage scan_stitch
