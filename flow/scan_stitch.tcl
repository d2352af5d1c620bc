source [file join $::env(FLOW_DIR) setup.tcl]

set block [atc_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# SCAN FLOPS BY DOMAIN
set flops [dict create fb {} core {}]
foreach inst [$block getInsts] {
    if {![atc_is_scan_flop $inst]} {
        continue
    }
    set domain [atc_clock_domain $inst]
    if {![dict exists $flops $domain]} {
        utl::error FLW 920 "Scan flop [$inst getName] is clocked by neither controller."
    }
    dict lappend flops $domain $inst
}

proc atc_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in strips 5 um high, alternating west to east and back, rising or falling.
proc atc_serpentine {insts direction} {
    set strip [atc_dbu 5.0]
    set keyed {}
    foreach inst $insts {
        lassign [atc_location $inst] x y
        set row [expr {$y / $strip}]
        lappend keyed [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered { lindex $entry 2 }]
}

proc atc_sort_by {axis insts} {
    set keyed [lmap inst $insts { list [lindex [atc_location $inst] $axis] $inst }]
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

proc atc_place_near_pin {inst bterm} {
    set box [$bterm getBBox]
    set core [[atc_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CHAINS
# Each domain's flops are cut by x into slices of equal count, one slice a chain, so no chain
# leaves its domain. A chain rises through the west half of its slice and falls through the
# east half, so that it starts and ends near the scan pins at the south end of the west edge.
# SDFH has only QN, so every link inverts the shifted data.
set old_nets {}
set chain_file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
foreach {domain chains} $::atc_chain_plan {
    set members [atc_sort_by 0 [dict get $flops $domain]]
    set count [llength $members]
    set chain_count [llength $chains]
    if {$count < 2 * $chain_count} {
        utl::error FLW 921 "Domain $domain has $count scan flops for $chain_count chains."
    }

    set start 0
    foreach chain $chains {
        set index [lsearch -exact $chains $chain]
        set end [expr {($index + 1) * $count / $chain_count}]
        set slice [lrange $members $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $slice] / 2}]
        set links [concat \
            [atc_serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
            [atc_serpentine [lrange $slice $half end] -1]]

        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            utl::error FLW 922 "Ports scan_in\[$chain\] or scan_out\[$chain\] are missing."
        }

        set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
        [$in_buffer findITerm A] connect [$in_port getNet]
        set net [odb::dbNet_create $block scan_chain_${chain}_in]
        [$in_buffer findITerm Y] connect $net
        atc_place_near_pin $in_buffer $in_port

        foreach flop $links {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${chain}_[$flop getId]]
                $output connect $net
            }
        }

        lappend old_nets [$out_port getNet]
        $out_port disconnect
        set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$out_buffer findITerm A] connect $net
        set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
        [$out_buffer findITerm Y] connect $out_net
        $out_port connect $out_net
        atc_place_near_pin $out_buffer $out_port

        puts $chain_file "chain $chain $domain [llength $links]"
        foreach flop $links {
            puts $chain_file "  [$flop getName]"
        }
        utl::info FLW 923 "Chain $chain ($domain): [llength $links] flops."
    }
}

close $chain_file

# TIE CLEANUP
# The RTL ties scan_out low. The tie cells and buffers left without a load are removed.
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
}
