source flow/common.tcl
open_stage power_grid
set block [ord::get_db_block]

# SWAP
# As at the tile, every flop of the top's own logic becomes its scan twin of
# the same drive under its own name and on its own nets. The tiles and SRAMs
# are blocks with chains or no flops of their own, and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin $master]
    if {$twin eq ""} {
        if {[$master isSequential] && ![string match $clock_gate_cells [$master getName]]} {
            error "[$inst getName]: [$master getName] has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

save_stage scan_swap
