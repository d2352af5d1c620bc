# USEFUL SKEW ON INTERNAL SETUP MISSES
# Sourced by the first and second ECO rounds (flow/eco_repair.tcl, flow/eco.tcl) after their setup
# repair, on the extracted block. signoff-08 missed setup at SS by 17.5 ps on a multiplier's final
# adder in the QR engine (u_s_i_r_q.part_high to sum[43], 917 ps of data in all-SLVT cells), whose
# launching register hung on a leaf 72 ps later than the capturing one, in two halves of the core
# trunk; sizing and Vt swaps cannot help it, and the tree after the tree's split point carries the
# 5% derate on either side.
#
# A register whose data pin has less than ECO_SKEW_SETUP_PS of setup slack gets its clock later by
# one BUFx2 (SLVT) between its leaf net and its clock pin, shared by such registers on the same
# leaf, where
# - every other input pin of the register (D, SI, SE) keeps ECO_SKEW_DELAY_PS more hold slack than
#   the hold margin, and
# - its output keeps ECO_SKEW_DELAY_PS more setup slack than the setup margin,
# since the later clock moves both by up to the buffer's delay (ECO_SKEW_DELAY_PS is set above the
# buffer's delay at SS with four clock pins). The new net has no wire in this session until the
# round's detailed route; the next round reads it extracted, and sign-off times it as routed.
# A pass adds at most ECO_SKEW_MAX_BUFFERS buffers: the step is meant for the few registers that
# sizing leaves, and the project's clock report, which judges the insertion limit, reads the
# moved clocks only after the round. Up to ECO_SKEW_PASSES passes run, each on the slacks that
# the last one left, so a register can get a second buffer. On signoff-08's block (scratch session at SS, sign-off's SPEF) one pass
# took the worst register from -17.5 to -6.4 ps with two buffers of two clock pins each.
# A buffer is kept only while each of its registers stays under ECO_SKEW_INSERTION_PS of clock
# insertion at SS in func and in shift, read on the new net before it has a wire. The routed
# block read those registers 4.0 to 6.5 ps later than the session (signoff-10).
# Returns the number of buffers inserted.
source [file join $::env(FLOW_DIR) clock_balance.tcl]

proc eco_useful_skew {round} {
    set added 0
    for {set pass 1} {$pass <= $::env(ECO_SKEW_PASSES)} {incr pass} {
        set new [eco_useful_skew_pass ${round}_$pass]
        incr added $new
        if {$new == 0} {
            break
        }
    }
    utl::info FLW 1014 [format "Useful skew, %s round: %d buffers in all; setup %.1f ps, hold %.1f ps." \
        $round $added [sta::worst_slack -max] [sta::worst_slack -min]]
    return $added
}

proc eco_useful_skew_pass {tag} {
    set delay $::env(ECO_SKEW_DELAY_PS)
    set hold_floor [expr {$::env(HOLD_SLACK_MARGIN) + $delay}]
    set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + $delay}]
    set groups [dict create]
    set refused 0
    # The endpoints are read out before any slack query, which can rebuild the paths' storage.
    set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $::env(ECO_SKEW_SETUP_PS)] {
        get_property $path endpoint
    }]
    foreach pin $endpoints {
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {![atc_is_sequential [$inst getMaster]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        set leaf [$clock_iterm getNet]
        set driver [$leaf getFirstOutput]
        if {[$leaf getSigType] ne "CLOCK" || $driver eq "NULL"
                || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            incr refused
            continue
        }
        set fits 1
        foreach data_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $data_pin lib_pin_name] eq "CLK"} {
                continue
            }
            set hold [get_property $data_pin slack_min]
            if {$hold ne "" && $hold < $hold_floor} {
                set fits 0
            }
        }
        foreach out_pin [get_pins -of_objects $cell -filter "direction == output"] {
            set setup [get_property $out_pin slack_max]
            if {$setup ne "" && $setup < $setup_floor} {
                set fits 0
            }
        }
        if {!$fits} {
            incr refused
            continue
        }
        dict lappend groups [$leaf getName] $clock_iterm
    }
    # Registers already at the insertion limit less the buffer's delay are left out before any
    # buffer goes in.
    set limit $::env(ECO_SKEW_INSERTION_PS)
    set insertion [eco_skew_insertion [concat {*}[dict values $groups]]]
    set late [dict keys [dict filter $insertion script {iterm value} {
        expr {$value > $limit - $::env(ECO_SKEW_DELAY_PS) / 2.0}
    }]]
    set added 0
    set over_limit 0
    set inserted {}
    dict for {leaf_name iterms} $groups {
        if {$added >= $::env(ECO_SKEW_MAX_BUFFERS)} {
            utl::warn FLW 1015 "Useful skew, pass $tag: [expr {[dict size $groups] - $added}] leaves left, over ECO_SKEW_MAX_BUFFERS."
            break
        }
        set iterms [lmap iterm [lsort -unique $iterms] {
            expr {$iterm in $late ? [continue] : $iterm}
        }]
        if {[llength $iterms] == 0} {
            incr over_limit
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [atc_iterm_center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $iterms]
        set load_pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/CLK" }]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $load_pins \
            -location [list [atc_um [expr {$sum_x / $count}]] [atc_um [expr {$sum_y / $count}]]] \
            -buffer_name eco_skew_${tag}_buffer_$added -net_name eco_skew_${tag}_net_$added
        set new_net [[lindex $iterms 0] getNet]
        if {[$new_net getName] eq $leaf_name} {
            utl::error FLW 1011 "The useful-skew buffer on $leaf_name was not inserted."
        }
        $new_net setSigType CLOCK
        lappend inserted [list $leaf_name $new_net $iterms]
        incr added
    }

    # Buffers that took a register past the limit come out again.
    set insertion [eco_skew_insertion [concat {*}[lmap entry $inserted { lindex $entry 2 }]]]
    foreach entry $inserted {
        lassign $entry leaf_name new_net iterms
        set latest [tcl::mathfunc::max {*}[lmap iterm $iterms { dict get $insertion $iterm }]]
        if {$latest > $limit} {
            eco_skew_undo $iterms [[atc_block] findNet $leaf_name] $new_net
            incr added -1
            incr over_limit
            continue
        }
        utl::info FLW 1012 [format "Useful skew: %d clock pins of %s behind one BUFx2, insertion up to %.1f ps." \
            [llength $iterms] $leaf_name $latest]
    }
    utl::info FLW 1013 [format "Useful skew, pass %s: %d buffers, %d registers refused, %d leaves over %.0f ps of insertion; setup %.1f ps, hold %.1f ps." \
        $tag $added $refused $over_limit $limit [sta::worst_slack -max] [sta::worst_slack -min]]
    return $added
}

# Insertion of each clock pin at SS, the later of func and shift. The flow's arrivals carry the
# late derate of the constraints, which the clock report leaves out, so they are divided by it.
proc eco_skew_insertion {iterms} {
    set insertion [dict create]
    if {[llength $iterms] == 0} {
        return $insertion
    }
    foreach mode {func shift} {
        set_mode $mode
        foreach iterm $iterms {
            set arrival [arrival_ps $iterm]
            if {$arrival eq ""} {
                utl::error FLW 1016 "No $mode clock arrival at [[$iterm getInst] getName]."
            }
            set value [expr {$arrival / $::env(ECO_SKEW_LATE_DERATE)}]
            if {![dict exists $insertion $iterm] || $value > [dict get $insertion $iterm]} {
                dict set insertion $iterm $value
            }
        }
    }
    set_mode free
    return $insertion
}

# The clock pins go back to their leaf, and the buffer and its net are deleted.
proc eco_skew_undo {iterms leaf net} {
    set driver [$net getFirstOutput]
    if {$leaf eq "NULL" || $driver eq "NULL"} {
        utl::error FLW 1017 "The useful-skew buffer on [$net getName] can't be taken out."
    }
    set buffer [$driver getInst]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
