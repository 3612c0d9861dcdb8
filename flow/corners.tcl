# ============================================================================
# corners.tcl
# Liberty files of each timing corner
# ============================================================================

# Each typical Liberty lies beside its slow one, under the typical corner's
# name.
proc corner_libraries {corner} {
    global slow_libs fast_libs
    switch -- $corner {
        slow { return $slow_libs }
        fast { return $fast_libs }
        typ {
            set typ_libs {}
            foreach lib $slow_libs {
                set typ [string map {_slow_1p08V_125C _typ_1p20V_25C} $lib]
                if {$typ eq $lib || ![file exists $typ]} {
                    error "corners: no typical Liberty beside $lib"
                }
                lappend typ_libs $typ
            }
            return $typ_libs
        }
    }
    error "corners: unknown corner $corner"
}
