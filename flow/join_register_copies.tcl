# The register copies' loads go back to their registers and the copies are
# removed, so that the netlist pairs one to one with the RTL. A copy is
# joined only if it is the same cell as its register, up to drive and
# threshold, and each of its inputs comes from the same source through
# buffers and pairs of inverters. Anything else stops the join.
set block [ord::get_db_block]

proc source_of {net} {
    set polarity 0
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [list [$net getName] $polarity] }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp $::inverter_cells $master]} {
            set polarity [expr {!$polarity}]
        } elseif {![regexp $::buffer_cells $master]} {
            return [list [$net getName] $polarity]
        }
        foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    }
}

proc cell_kind {inst} { regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} }

set joined 0
foreach copy [$block getInsts] {
    if {![regexp {^(.*)_copy[0-9]+$} [$copy getName] -> name]} continue
    set register [$block findInst $name]
    if {$register eq "NULL" || [cell_kind $register] ne [cell_kind $copy]} {
        error "[$copy getName] is no copy of a register $name"
    }
    foreach iterm [$copy getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
            set target [[$register findITerm $pin] getNet]
        } elseif {[$iterm isInputSignal]} {
            if {[source_of [$iterm getNet]] ne [source_of [[$register findITerm $pin] getNet]]} {
                error "[$copy getName]/$pin has another source than its register's"
            }
        }
    }
    foreach load [$out getITerms] {
        if {[$load getInst] eq $copy} continue
        $load disconnect
        $load connect $target
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $out
    incr joined
}
puts "register copies joined: $joined"
