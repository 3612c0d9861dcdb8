# ============================================================================
# overflow.tcl
# Global-route overflow from the congestion markers
# ============================================================================

# Global routing marks the gcells whose edges exceed their adjusted capacity
# in this marker category, and adds none when no edge is over. The markers are
# cleared before each route, so that a count after it is that route's own.
set overflow_category "Global route"

proc clear_overflow {} {
    set markers [[ord::get_db_block] findMarkerCategory $::overflow_category]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

proc overflow_gcells {} {
    set markers [[ord::get_db_block] findMarkerCategory $::overflow_category]
    if {$markers eq "NULL"} {
        return 0
    }
    $markers getMarkerCount
}
