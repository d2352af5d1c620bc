read_db $::env(CHECK_ODB)

# Mirror the first R0 macro in place, so that its pins face the core edge.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus LOCKED
        puts "turned [$inst getName] to MY"
        break
    }
}

write_db $::env(BAD_ODB)
