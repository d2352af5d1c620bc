# INPUT HOLD PADDING
# repair_timing left the paths from the ready inputs up to 104 ps short of its hold margin at FF
# on the tree of signoff-06 (RSZ-0064). The nets behind a ready input also reach the spare
# register's logic, whose other inputs have little setup slack.
# Here each input path still short of the margin gets one delay cell a round at the last load pin
# on its path whose setup slack covers the cell, which pads the input's own branch alone.

# HB cells, each with the setup slack that it needs, 1.3 times its delay at SS into one light load
# (73, 56, 40 and 26 ps). At 1.5 times the tc_ready paths were left 3 ps short in the estimate,
# with 41 ps of setup slack where the last cell needed 45.
set ::atc_hold_pad_cells {{HB4xp67_ASAP7_75t_R 95} {HB3xp67_ASAP7_75t_R 73} {HB2xp67_ASAP7_75t_R 52}
    {HB1xp67_ASAP7_75t_R 34}}

# reestimate is run after each round (estimate_parasitics before routing, nothing on extracted
# parasitics, where the new nets lie under their load pin). ports limits the padding to the paths
# from those inputs (all inputs when empty); prefix names the new cells and nets.
proc atc_pad_input_hold {margin_ps rounds reestimate {ports {}} {prefix input_hold_pad}} {
    set cells $::atc_hold_pad_cells
    set added 0
    set from [expr {[llength $ports] > 0 ? [list -from $ports] : {}}]
    for {set round 0} {$round < $rounds} {incr round} {
        set chains {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $margin_ps {*}$from] {
            if {![[get_property $path startpoint] is_top_level_port]} {
                continue
            }
            set loads {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
                    set loads [linsert $loads 0 $pin]
                }
            }
            lappend chains $loads
        }

        # Paths are read out completely before any slack query, which can rebuild their storage.
        # A path gets one cell a round: a pin on a path that already has one this round is not
        # taken, since its setup slack was read without that cell.
        set targets [dict create]
        set covered [dict create]
        foreach loads $chains {
            set names [lmap pin $loads { get_full_name $pin }]
            if {[llength [lmap name $names { expr {[dict exists $targets $name] ? 1 : [continue]} }]] > 0} {
                continue
            }
            foreach pin $loads name $names {
                if {[dict exists $covered $name]} {
                    continue
                }
                set setup [get_property $pin slack_max]
                set cell ""
                foreach entry $cells {
                    if {$setup >= [lindex $entry 1]} {
                        set cell [lindex $entry 0]
                        break
                    }
                }
                if {$cell ne ""} {
                    dict set targets $name [list $pin $cell]
                    foreach other $names {
                        dict set covered $other 1
                    }
                    break
                }
            }
        }
        if {[dict size $targets] == 0} {
            break
        }
        dict for {name target} $targets {
            lassign $target pin cell
            lassign [atc_iterm_center [sta::sta_to_db_pin $pin]] x y
            insert_buffer -buffer_cell $cell -load_pins $pin -location [list [atc_um $x] [atc_um $y]] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
        eval $reestimate
        utl::info FLW 963 "Input hold padding, round $round: [dict size $targets] delay cells."
    }
    return $added
}
