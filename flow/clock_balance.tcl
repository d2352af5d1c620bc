# CLOCK ARRIVALS, MODES AND THE SHIFT BALANCE
# Shared by the tree's post-processing (flow/post_cts.tcl, on placement parasitics) and the ECO's
# first round (flow/eco_repair.tcl, on the routed block's extracted parasitics).

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrivals are read straight from the timing graph, which is brought up to date first.
proc arrival_ps {iterm} {
    sta::find_timing_cmd 0
    set pin [sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc mean_arrival_ps {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [arrival_ps $iterm]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 940 "No clock arrival on any of [llength $iterms] sinks."
    }
    return [expr {$total / $count}]
}

# Case analysis of one mode on top of the flow's constraints, which leave the test inputs free.
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in shift the gates'
# test enables are released.
set ::mode_pins {}
proc set_mode {mode} {
    if {[llength $::mode_pins] > 0} {
        unset_case_analysis $::mode_pins
        set ::mode_pins {}
    }
    if {$mode eq "free"} {
        return
    }
    # In func only scan_en is held. With test_mode at 0 as well, the controller's pulse gate has
    # its enable held at 1, and OpenSTA then passes no rising edge through it, which left every
    # register without an arrival. scan_en at 0 alone selects the same gate output.
    set held [expr {$mode eq "func" ? [get_ports scan_en] : [get_ports {test_mode scan_en}]}]
    set_case_analysis [dict get {func 0 shift 1} $mode] $held
    lappend ::mode_pins {*}$held
    set gate_test_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
        -filter "lib_pin_name == SE"]
    if {$mode eq "shift" && [llength $gate_test_pins] > 0} {
        set_case_analysis 0 $gate_test_pins
        lappend ::mode_pins {*}$gate_test_pins
    }
}

# Cells in the fan-in of a net, back to the registers.
proc backward_cone {net} {
    set cells [dict create]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cells [$inst getName]] || [atc_is_sequential [$inst getMaster]]} {
            continue
        }
        dict set cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $cells
}

# SHIFT BALANCE
# In shift both trees run on scan_clk. BUFx2 cells go ahead of the first cell on the scan_clk path
# that only the fb controller uses (its mux input, or the last balance buffer), until the core
# tree's mean arrival minus the fb tree's is at most half a step. The functional fb tree stays as
# it is. One BUFx2 moved the fb mean by about 26 ps (signoff-06, where a first step of 20 ps let
# a 10.5 ps gap become -15.7 ps); later steps take the last buffer's measured effect. With
# refresh set, the placement parasitics are estimated again after each buffer; without it, the
# extracted parasitics stay, and the new buffers' short nets count without wires.
proc atc_shift_balance {fb_root core_root fb_sinks core_sinks step refresh} {
    set block [atc_block]
    set fb_cone [backward_cone $fb_root]
    set core_cone [backward_cone $core_root]
    set delay_pin ""
    set pending [list [[$block findBTerm scan_clk] getNet]]
    while {$delay_pin eq "" && [llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![$iterm isInputSignal] || ![dict exists $fb_cone $name]} {
                continue
            }
            if {![dict exists $core_cone $name]} {
                set delay_pin $iterm
                break
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {$delay_pin eq ""} {
        utl::error FLW 944 "No scan_clk input found that only the fb controller uses."
    }
    set pin_name [[$delay_pin getInst] getName]/[[$delay_pin getMTerm] getName]

    set_mode shift
    set delay_master BUFx2_ASAP7_75t_R
    set gap [expr {[mean_arrival_ps $core_sinks] - [mean_arrival_ps $fb_sinks]}]
    set initial_gap $gap
    lassign [atc_iterm_center $delay_pin] x y
    set load_pin [sta::find_pin $pin_name]
    set prefix [expr {$refresh ? "scan_balance" : "eco_scan_balance"}]
    set added 0
    while {$gap > $step / 2 && $added < 24} {
        insert_buffer -buffer_cell $delay_master -load_pins $load_pin \
            -location [list [atc_um $x] [atc_um $y]] \
            -buffer_name ${prefix}_buffer_$added -net_name ${prefix}_net_$added
        incr added
        if {$refresh} {
            estimate_parasitics -placement
        }
        set new_gap [expr {[mean_arrival_ps $core_sinks] - [mean_arrival_ps $fb_sinks]}]
        set step [expr {max($gap - $new_gap, 1.0)}]
        set gap $new_gap
    }
    if {$refresh} {
        estimate_parasitics -placement
    }
    utl::info FLW 945 [format "Shift balance: %d buffers on %s, core mean minus fb mean %.1f ps, %.1f ps before." \
        $added $pin_name $gap $initial_gap]
    set_mode free
    return $added
}
