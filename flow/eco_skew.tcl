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
# Returns the number of buffers inserted.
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
    set added 0
    dict for {leaf_name iterms} $groups {
        if {$added >= $::env(ECO_SKEW_MAX_BUFFERS)} {
            utl::warn FLW 1015 "Useful skew, pass $tag: [expr {[dict size $groups] - $added}] leaves left, over ECO_SKEW_MAX_BUFFERS."
            break
        }
        set iterms [lsort -unique $iterms]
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
        utl::info FLW 1012 "Useful skew: $count clock pins of $leaf_name behind one BUFx2."
        incr added
    }
    utl::info FLW 1013 [format "Useful skew, pass %s: %d buffers, %d registers refused; setup %.1f ps, hold %.1f ps." \
        $tag $added $refused [sta::worst_slack -max] [sta::worst_slack -min]]
    return $added
}
