# PORT WINDOW TRIM
# Sourced by eco.tcl with ECO_MODE = trim, on the first round's routed block with its extracted
# parasitics. The first round pads the data inputs' hold on nets that have no wire in its
# session, and after the reroute the tc_ready paths into u_tuner/tc_state read 53 ps more at SS
# and 19 ps more at FF than the session had timed them: setup -22 ps at SS with +48 ps of hold at
# FF (signoff-07). Delay cells are therefore taken out again, or made smaller, where a data-input
# path misses ECO_TRIM_SETUP_PS of setup at SS and every path through the cell keeps
# ECO_TRIM_HOLD_PS of hold at FF, which centres the path in its window with room for the reroute.

set_dont_use $::env(DONT_USE_CELLS)
set trim_setup_target $::env(ECO_TRIM_SETUP_PS)
set trim_hold_target $::env(ECO_TRIM_HOLD_PS)

set trim_inputs [eco_data_inputs]

# Delay cells of a path with the delay of each from input pin to output pin, in path order.
proc eco_trim_cells {path} {
    set cells {}
    set input_cell ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[get_property $pin direction] eq "input"} {
            set input_cell $name
            set input_arrival [get_property $point arrival]
        } elseif {$name eq $input_cell && [string match HB* [get_property $cell ref_name]]} {
            lappend cells [list $name [expr {[get_property $point arrival] - $input_arrival}]]
        }
    }
    return $cells
}

proc eco_trim_output_pin {cell_name} {
    return [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
}

# remove_buffers refuses the HB cells (RSZ-0097), so a cell is taken out in the database: its
# loads move to its input net, and the cell and its output net are deleted.
proc eco_trim_remove {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set source_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set load_net [$output getNet]
    if {[llength [$load_net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$load_net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $source_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $load_net
    return 1
}

# Delay of each HB size at FF into one light load (ps), read on the first round's routed paths.
set trim_cell_delays {1 11.0 2 17.0 3 23.0 4 30.0}
set removed_cells 0
set resized_cells 0
for {set pass 1} {$pass <= $::env(ECO_TRIM_PASSES)} {incr pass} {
    set entries [lmap path [find_timing_paths -path_delay max -from $trim_inputs -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $trim_setup_target] {
        list [get_property $path slack] [eco_trim_cells $path]
    }]
    set chosen {}
    set blocked [dict create]
    foreach entry $entries {
        lassign $entry slack cells
        # The cell nearest the endpoint first, since it has the fewest other paths through it. A
        # cell on the paths of one already taken out in this pass waits for the next, because
        # its slack was read before that removal.
        foreach item [lreverse $cells] {
            lassign $item name setup_delay
            if {[dict exists $blocked $name]} {
                continue
            }
            set pin [eco_trim_output_pin $name]
            set hold [get_property $pin slack_min]
            set hold_paths [find_timing_paths -path_delay min -through $pin -corner BC]
            if {[llength $hold_paths] == 0} {
                continue
            }
            set hold_cells [eco_trim_cells [lindex $hold_paths 0]]
            set fast_delay ""
            foreach hold_item $hold_cells {
                if {[lindex $hold_item 0] eq $name} {
                    set fast_delay [lindex $hold_item 1]
                }
            }
            if {$fast_delay eq ""} {
                continue
            }
            # The cell is taken out where its whole delay can go, and otherwise made the smallest
            # delay cell whose delay keeps the hold target, its delay scaled from the current
            # cell's by the cells' delays at FF into one light load.
            set room [expr {$hold - $trim_hold_target}]
            set master [get_property [get_cells $name] ref_name]
            regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $master -> size vt
            set action ""
            if {$fast_delay <= $room} {
                set action remove
                set saved $setup_delay
            } else {
                for {set smaller 1} {$smaller < $size} {incr smaller} {
                    set ratio [expr {[dict get $trim_cell_delays $smaller] / [dict get $trim_cell_delays $size]}]
                    if {$fast_delay * (1.0 - $ratio) <= $room} {
                        set action HB${smaller}xp67_ASAP7_75t_$vt
                        set saved [expr {$setup_delay * (1.0 - $ratio)}]
                        break
                    }
                }
            }
            if {$action eq ""} {
                continue
            }
            lappend chosen [list $name $action]
            foreach other [concat $cells $hold_cells] {
                dict set blocked [lindex $other 0] 1
            }
            utl::info FLW 1001 [format "Trim: %s %s (setup %.1f ps at SS, %.1f ps of it in the cell, %.1f ps saved; hold %.1f ps at FF, %.1f ps of it in the cell)." \
                $name [expr {$action eq "remove" ? "out" : "to $action"}] $slack $setup_delay $saved $hold $fast_delay]
            break
        }
    }
    if {[llength $chosen] == 0} {
        utl::info FLW 1002 "Trim, pass $pass: [llength $entries] data-input endpoints under the setup target, no cell to take out."
        break
    }
    foreach entry $chosen {
        lassign $entry name action
        if {$action eq "remove"} {
            incr removed_cells [eco_trim_remove $name]
        } else {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$action] 0]
            incr resized_cells
        }
    }
    sta::delays_invalid
    utl::info FLW 1003 [format "Trim, pass %d: %d data-input endpoints under the setup target, %d delay cells taken out or made smaller; setup %.1f ps, hold %.1f ps." \
        $pass [llength $entries] [llength $chosen] [sta::worst_slack -max] [sta::worst_slack -min]]
}
utl::info FLW 1004 "Trim: $removed_cells delay cells taken out, $resized_cells made smaller."
foreach port {tc_ready cx_ready m_axis_tready} {
    report_checks -path_delay max -from [get_ports $port] -format end
    report_checks -path_delay min -from [get_ports $port] -format end
}
