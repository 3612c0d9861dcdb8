# ============================================================================
# write_netlist.tcl
# Verilog netlist of a layout database
# ============================================================================

read_db $::env(NETLIST_DB)

# Fill, tap and other cells without logic pins are left out
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical $master }
}
puts "netlist: cells left out: [expr {[llength $physical] ? $physical : {none}}]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
