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

# Move the core pulse gate's SE from its tie cell onto the net of another gate's SE, which comes
# from scan_en.
set block [ord::get_db_block]
set pulse_se [[$block findInst u_occ_core.u_pulse_gate.icg] findITerm SE]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
        set scan_net [[$inst findITerm SE] getNet]
        $pulse_se disconnect
        $pulse_se connect $scan_net
        puts "SE of u_occ_core.u_pulse_gate.icg now on [$scan_net getName]"
        break
    }
}

write_db $::env(BAD_ODB)
