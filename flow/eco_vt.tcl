# THIRD ROUND: THRESHOLD-VOLTAGE SWAPS AND SCAN-INPUT HOLD
# Sourced by eco.tcl with ECO_MODE = vt, on the second round's routed block with its extracted
# parasitics. eco-03's block missed setup at SS by 9.3 ps on internal QR paths (a chain of SLVT
# OR3 cells with three LVT cells on it, launched 28 ps after its capture clock), after the second
# round's setup repair had reached +0.1 ps before every wire was routed again. An LVT or RVT cell
# and its SLVT twin have the same footprint and pin shapes in the kit, so a swapped cell keeps its
# place and its wires (eco.tcl writes the block without routing).
#
# Each pass swaps every LVT and RVT cell on the worst path to each endpoint whose setup slack is
# under ECO_VT_SETUP_MARGIN, the flops included, and then swaps back each cell that left hold
# slack at FF under the hold margin on any of its pins. Clock-network cells are left out, so the
# trees stay as built. The margin covers what is left between this session's extraction and
# sign-off's, which agreed to 0.1 ps on eco-02's block.

set_dont_use $::env(DONT_USE_CELLS)

set vt_setup_margin $::env(ECO_VT_SETUP_MARGIN)
set vt_hold_margin $::env(HOLD_SLACK_MARGIN)

proc eco_vt_worst {inst property} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Clock-network cells: clock gates and every cell that drives a clock net. The flops themselves
# stay candidates.
set clock_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_cells [$inst getName] 1
        }
    }
}
utl::info FLW 990 "Vt swaps: [dict size $clock_cells] clock-network cells are left as they are."

set swapped [dict create]
set reverted [dict create]
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set entries [lmap path [find_timing_paths -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $vt_setup_margin] {
        eco_path_cells $path
    }]
    set candidates [dict create]
    foreach cells $entries {
        foreach name $cells {
            if {[dict exists $clock_cells $name] || [dict exists $reverted $name]} {
                continue
            }
            set inst [sta::find_instance $name]
            set master [get_property $inst ref_name]
            set twin [eco_sl_twin $master]
            if {$twin ne ""} {
                dict set candidates $name $master
            }
        }
    }
    if {[dict size $candidates] == 0} {
        utl::info FLW 991 "Vt swaps, pass $pass: [llength $entries] endpoints under the setup margin, no cell left to swap."
        break
    }
    dict for {name master} $candidates {
        replace_cell [sta::find_instance $name] [eco_sl_twin $master]
    }
    # After the swaps, the incremental update left the worst setup slack at -8,900 ps with every
    # path reported met (a first run of this round), so delays and arrivals are found again in full
    # before hold is read.
    sta::delays_invalid
    set back 0
    dict for {name master} $candidates {
        set inst [sta::find_instance $name]
        if {[eco_vt_worst $inst slack_min] < $vt_hold_margin} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            dict set reverted $name 1
            incr back
        } else {
            dict set swapped $name $master
        }
    }
    if {$back > 0} {
        sta::delays_invalid
    }
    utl::info FLW 992 [format "Vt swaps, pass %d: %d endpoints under the setup margin, %d cells swapped, %d swapped back for hold; setup %.1f ps, hold %.1f ps." \
        $pass [llength $entries] [expr {[dict size $candidates] - $back}] $back \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}
# A kept swap is SLVT and never a candidate again, so no cell is both swapped and reverted.
utl::info FLW 993 "Vt swaps: [dict size $swapped] cells to SLVT."
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap input_pin} -digits 1


# HOLD
# The first round's reroute moves slack by a few ps both ways (eco-03: setup from +0.1 to -9.3 ps
# at SS). A hold miss left here is mended without new wires: each pass swaps the SLVT and LVT
# cells on the worst path to each endpoint under the hold margin to their next slower twin, and
# swaps back each cell that leaves setup slack under ECO_VT_SETUP_MARGIN on any of its pins.
proc eco_slow_twin {cell_name} {
    if {[regsub {_ASAP7_75t_SL$} $cell_name {_ASAP7_75t_L} twin] == 0
            && [regsub {_ASAP7_75t_L$} $cell_name {_ASAP7_75t_R} twin] == 0} {
        return ""
    }
    set lib_cell [get_lib_cells -quiet */$twin]
    return [expr {[llength $lib_cell] == 0 ? "" : [lindex $lib_cell 0]}]
}

set slowed [dict create]
set kept_fast [dict create]
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    set entries [lmap path [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $vt_hold_margin] {
        eco_path_cells $path
    }]
    set candidates [dict create]
    foreach cells $entries {
        foreach name $cells {
            if {[dict exists $clock_cells $name] || [dict exists $kept_fast $name]} {
                continue
            }
            set master [get_property [sta::find_instance $name] ref_name]
            if {[eco_slow_twin $master] ne ""} {
                dict set candidates $name $master
            }
        }
    }
    if {[dict size $candidates] == 0} {
        utl::info FLW 996 "Hold swaps, pass $pass: [llength $entries] endpoints under the hold margin, no cell left to swap."
        break
    }
    dict for {name master} $candidates {
        replace_cell [sta::find_instance $name] [eco_slow_twin $master]
    }
    sta::delays_invalid
    set back 0
    dict for {name master} $candidates {
        set inst [sta::find_instance $name]
        if {[eco_vt_worst $inst slack_max] < $vt_setup_margin} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            dict set kept_fast $name 1
            incr back
        } else {
            dict set slowed $name $master
        }
    }
    if {$back > 0} {
        sta::delays_invalid
    }
    utl::info FLW 997 [format "Hold swaps, pass %d: %d endpoints under the hold margin, %d cells slowed, %d swapped back for setup; setup %.1f ps, hold %.1f ps." \
        $pass [llength $entries] [expr {[dict size $candidates] - $back}] $back \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}
utl::info FLW 998 "Hold swaps: [dict size $slowed] cells slowed."
report_checks -path_delay min -format end -group_path_count 10
