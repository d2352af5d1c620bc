source [file join $::env(FLOW_DIR) setup.tcl]

set block [atc_block]

# PROPAGATED CLOCKS
# Before the tree the constraints assume an insertion delay. Read again with
# clock_tree_built set, they time every path on the propagated tree.
atc_clock_wire_rc
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

source [file join $::env(FLOW_DIR) clock_balance.tcl]

# A clock buffer of the given master centred on (x, y) in DBU, its input on feed_net and its
# output on a new clock net, which is returned for the loads to join.
proc clock_branch_buffer {name net_name master x y feed_net} {
    set buffer [odb::dbInst_create [atc_block] $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [atc_block] $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    return $net
}

# LATENCY BALANCING
# The tree builder put chains of up to 20 delay buffers (about 300 ps at SS) ahead of the register
# tree and of every gated branch, which took the core tree from about 500 to 800 ps. The chains
# are taken out, each buffer's loads moving to its input net.
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    incr removed
}
utl::info FLW 946 "Removed $removed delay buffers of the tree builder."

# TAP ROOTS
# Under each trunk tap the tree builder put a root buffer of its own, the tap net's only load, so
# every core register passed one buffer more than the tree needs. The root is taken out and its
# loads move onto the tap net, which the tap buffer drives directly.
set tap_roots 0
if {[info exists ::tap_nets]} {
    foreach tap $::tap_nets {
        set tap_net [lindex $tap 0]
        set loads [lmap iterm [$tap_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            continue
        }
        set root [[lindex $loads 0] getInst]
        if {![string match BUF* [[$root getMaster] getName]]} {
            continue
        }
        set output_net [[$root findITerm Y] getNet]
        odb::dbInst_destroy $root
        foreach iterm [$output_net getITerms] {
            $iterm disconnect
            $iterm connect $tap_net
        }
        odb::dbNet_destroy $output_net
        incr tap_roots
    }
}
utl::info FLW 956 "Took out $tap_roots root buffers under the trunk taps."

# ROOT BUFFERS
# The tree builder left the fb controller's mux (AO22x2) driving a single buffer 74 um up the
# strip, whose input then took 98 ps of slew (signoff-04 tree). A root net whose nearest load
# lies more than root_reach_um from the mux gets an SLVT buffer beside the mux, which cut the fb
# mean by 16 ps in an estimate on that tree. The core trunk already has its root buffer there.
set root_reach_um 20.0
dict for {domain root_name} $::atc_root_nets {
    set root_net [$block findNet $root_name]
    set mux [[$root_net getFirstOutput] getInst]
    lassign [atc_iterm_center [$root_net getFirstOutput]] mux_x mux_y
    set loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set nearest ""
    foreach iterm $loads {
        lassign [atc_iterm_center $iterm] x y
        set distance [atc_um [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq "" || $nearest <= $root_reach_um} {
        continue
    }
    set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set buffered [clock_branch_buffer ${domain}_root_buffer ${domain}_root_buffered $root_master \
        $mux_x [[$mux getBBox] yMax] $root_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    utl::info FLW 962 [format "Root buffer beside the %s mux, whose nearest load was %.1f um away." \
        $domain $nearest]
}
estimate_parasitics -placement

# TREE SINKS
set register_sinks {}
dict for {domain root_name} $::atc_root_nets {
    dict set register_sinks $domain [lmap iterm [atc_tree_sinks [$block findNet $root_name]] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
    }]
}

# LEAF SPLIT
# The tree builder clusters sinks within 50 um and 30 pins, but left fb leaf buffers that drive
# registers spread up to 66 um of half perimeter, whose clock pins reached 204 ps of slew at TT
# (signoff-03). Only 24 of 547 core leaves span 30 um or more (cts-11). A leaf
# over leaf_limit_um of half perimeter or leaf_max_sinks registers is cut along its longer side
# into groups of leaf_span_um or less, and each group after the first gets a buffer of the leaf's
# size at its centre, fed from the leaf buffer's input, so every register stays at the same depth.
set leaf_limit_um 40.0
set leaf_span_um 30.0
set leaf_max_sinks 30
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # A clock inverter or gate on a leaf stays with the leaf buffer, and only the registers are
    # regrouped. signoff-05 left three fb leaves of 110 to 120 um unsplit because each also fed an
    # inverter, and their clock pins reached 180 ps of slew at TT.
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load_master [[$iterm getInst] getMaster]
        if {[atc_is_sequential $load_master]} {
            lappend sinks $iterm
        } elseif {[string match BUF* [$load_master getName]]} {
            set sinks {}
            break
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set xs [lmap iterm $sinks { lindex [atc_iterm_center $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [atc_iterm_center $iterm] 1 }]
    set width [atc_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [atc_um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$width + $height <= $leaf_limit_um && [llength $sinks] <= $leaf_max_sinks} {
        continue
    }
    set groups [expr {max(int(ceil(($width + $height) / $leaf_span_um)),
        int(ceil([llength $sinks] / double($leaf_max_sinks))), 2)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lmap entry [lsort -real -index 0 [lmap iterm $sinks {
        list [lindex [atc_iterm_center $iterm] $axis] $iterm
    }]] { lindex $entry 1 }]
    set leaf_buffer [$driver getInst]
    set master [$leaf_buffer getMaster]
    set feed_net [[$leaf_buffer findITerm A] getNet]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [atc_iterm_center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$first == 0} {
            $leaf_buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
            continue
        }
        set group_net [clock_branch_buffer leaf_split_buffer_$split_buffers leaf_split_net_$split_buffers \
            $master $x $y $feed_net]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        incr split_buffers
    }
    incr split_nets
}
utl::info FLW 954 "Leaf split: $split_nets leaf nets over $leaf_limit_um um or $leaf_max_sinks sinks, $split_buffers buffers added."

# LEAF CENTRING
# signoff-06's tree left 74 leaf buffers 15 to 125 um from the median of their registers, seven
# of them fb leaves whose clock pins reached 215 ps of slew at TT. Each such buffer is moved to
# that median (atc_center_leaves), ahead of the balancing below, when CTS_LEAF_CENTRING is 1
# (the flow's setting since signoff-09; signoff-06 to signoff-08 were built without).
if {[env_var_equals CTS_LEAF_CENTRING 1]} {
    set centred [atc_center_leaves 15.0]
    utl::info FLW 973 "Leaf centring: [llength $centred] clock cells moved."
}

# MACRO CLOCK PINS
# Each SRAM clock pin is clocked with the nearest register below its own root, outside the clock
# gates, so the macro is clocked with the registers that talk to it. Joined straight to that
# register's leaf net, a pin up to 95 um away slowed every register on the net and took the fb
# tree's skew to 227 ps (signoff-02). So the macro gets a buffer of its own beside its pin, of
# the leaf buffer's size and fed from the leaf buffer's input, which puts it at the same depth.
set macro_buffers 0
foreach entry $::atc_macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [atc_iterm_center $iterm] x y
    set nearest ""
    set best_distance 0
    foreach sink [atc_tree_sinks [$block findNet $root_name] 0] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            continue
        }
        lassign [atc_iterm_center $sink] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $sink
            set best_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 941 "No register below $root_name for $inst_name/$pin_name."
    }
    set leaf_net [$nearest getNet]
    set leaf_driver [$leaf_net getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        $iterm connect $leaf_net
        utl::info FLW 942 [format "%s/%s joins %s, %.1f um away." $inst_name $pin_name \
            [$leaf_net getName] [atc_um $best_distance]]
        continue
    }
    set leaf_buffer [$leaf_driver getInst]
    set master [$leaf_buffer getMaster]
    set net [clock_branch_buffer macro_clock_buffer_$macro_buffers macro_clock_net_$macro_buffers \
        $master $x $y [[$leaf_buffer findITerm A] getNet]]
    $iterm connect $net
    incr macro_buffers
    utl::info FLW 949 [format "%s/%s: own %s beside the pin, fed like %s, whose register is %.1f um away." \
        $inst_name $pin_name [$master getName] [$leaf_buffer getName] [atc_um $best_distance]]
}
estimate_parasitics -placement

# NORTH PORT REGISTERS
# The tc_, m_axis_ and s_axis_tready outputs are timed from the clock at the pin, so their
# registers take the clock early, from a net as far up the tree as keeps them within
# port_early_ps of the tree's mean, inside the port-skew allowance at sign-off.
set port_early_ps 45.0
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match {tc_*} [$bterm getName]] &&
            ![string match {m_axis_*} [$bterm getName]] && [$bterm getName] ne "s_axis_tready"} {
        continue
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[atc_is_sequential [$inst getMaster]]} {
            lappend port_registers $inst
            break
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
}
set port_registers [lsort -unique $port_registers]
if {[llength $port_registers] == 0} {
    utl::error FLW 947 "No register found behind the north outputs."
}

# OUTPUT STAGES IN SLVT
# An output is clock port driver, tree, clock to QN, inverter and port buffer against 420 ps at
# SS, and the stage after the tree measured 112 ps in signoff-03 with LVT and RVT cells. Every
# cell from an output's register to its pin takes its SLVT twin.
set output_stage_cells 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr output_stage_cells
            }
        }
        if {[atc_is_sequential $master]} {
            break
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
}
utl::info FLW 955 "Output stages: $output_stage_cells cells swapped to SLVT."

set_mode func
set core_mean [mean_arrival_ps [dict get $register_sinks core]]
# Hung straight on a tree net, up to 81 registers loaded one tree buffer and their clock pins
# reached 204 ps of slew at TT (signoff-03). So each group of up to port_group_size registers
# gets a buffer of its own, of the size of the tree buffer it replaces and fed from that
# buffer's input.
set port_group_size 24
set moved 0
set groups [dict create]
foreach inst $port_registers {
    set clock_pin [$inst findITerm CLK]
    set leaf_driver [[$clock_pin getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        continue
    }
    # Tree buffers from the leaf upward, trunk included. A group fed from the input of buffer k
    # is clocked about when buffer k - 1 is, so the highest k whose buffer k - 1 still sees the
    # clock within port_early_ps of the mean is taken.
    set chain [list [$leaf_driver getInst]]
    while {[llength $chain] < 8} {
        set upper [[[[lindex $chain end] findITerm A] getNet] getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
            break
        }
        lappend chain [$upper getInst]
    }
    set choice -1
    for {set level 1} {$level < [llength $chain]} {incr level} {
        set early [arrival_ps [[lindex $chain [expr {$level - 1}]] findITerm A]]
        if {$early eq "" || $early < $core_mean - $port_early_ps} {
            break
        }
        set choice $level
    }
    if {$choice < 0} {
        continue
    }
    dict lappend groups [[lindex $chain $choice] getName] $clock_pin
}
set early_buffers 0
dict for {driver_name pins} $groups {
    set driver [$block findInst $driver_name]
    set master [$driver getMaster]
    set feed_net [[$driver findITerm A] getNet]
    set pins [lmap entry [lsort -real -index 0 [lmap pin $pins {
        list [lindex [atc_iterm_center $pin] 0] $pin
    }]] { lindex $entry 1 }]
    for {set first 0} {$first < [llength $pins]} {incr first $port_group_size} {
        set group [lrange $pins $first [expr {$first + $port_group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [atc_iterm_center $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        set net [clock_branch_buffer port_early_buffer_$early_buffers port_early_net_$early_buffers \
            $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $feed_net]
        foreach pin $group {
            $pin connect $net
        }
        incr early_buffers
        incr moved $count
    }
}
utl::info FLW 953 "North port registers: $early_buffers early buffers."
estimate_parasitics -placement
set arrivals [lmap inst $port_registers { arrival_ps [$inst findITerm CLK] }]
utl::info FLW 943 [format "North port registers: %d of %d clocked early, arrival %.1f to %.1f ps against a core mean of %.1f ps." \
    $moved [llength $port_registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean_arrival_ps [dict get $register_sinks core]]]

# SHIFT BALANCE
# In shift both trees run on scan_clk, and the fb tree is the shorter one. Buffers go on the
# scan_clk input of the fb controller until the two trees' mean arrivals agree, which leaves the
# functional fb tree as it is. The ECO's first round balances again on the extracted block.
atc_shift_balance [$block findNet [dict get $::atc_root_nets fb]] \
    [$block findNet [dict get $::atc_root_nets core]] \
    [dict get $register_sinks fb] [dict get $register_sinks core] $::env(CTS_BALANCE_STEP_PS) 1
set_mode free
foreach inst $::atc_root_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# CTS_REPAIR lists what is repaired here: setup, hold or both. Setup repair can be left out while
# the RTL is still far from closing, where it runs for hours and changes little.
if {[lsearch -exact $::env(CTS_REPAIR) setup] >= 0} {
    # Output ports are timed from the clock at the pin, so while the tree is longer than planned
    # they miss by the insertion, which no sizing can win back, and the repair would spend every
    # pass on them. They are left out of this repair only and timed again right after.
    set_false_path -setup -to [all_outputs]
    set setup_limit {}
    if {[env_var_exists_and_non_empty CTS_SETUP_ITERATIONS]} {
        set setup_limit [list -max_iterations $::env(CTS_SETUP_ITERATIONS)]
    }
    repair_timing_helper -setup {*}$setup_limit
    unset_path_exceptions -setup -to [all_outputs]

    # The output paths themselves can still be made shorter: in cts-06 the register behind
    # m_axis_tvalid took 135 ps from clock to QN with four loads, and two BUFx2 took 115 ps more
    # to the pin. A second bounded pass with the outputs back in sizes those stages.
    repair_timing_helper -setup {*}$setup_limit
}

# The inputs have a 0 ps minimum against the clock at the pin, so each input path needs about the
# tree's insertion in delay at FF. The platform's don't-use list bars the HB delay cells (*xp*),
# and with plain buffers alone the first tree's hold repair did not converge (cts-01). They are
# freed for hold repair only, in every Vt. With the SLVT ones alone (1.65 times slower at SS than
# at FF, against 1.95 for RVT) the repair stopped at -311 ps after 167 buffers, where with every
# Vt it placed 7,887 and reached -88 ps (cts-06 and cts-07).
if {[lsearch -exact $::env(CTS_REPAIR) hold] >= 0} {
    set hold_cells [get_lib_cells -quiet {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    if {[llength $hold_cells] == 0} {
        utl::error FLW 948 "No HB delay cell found in the libraries."
    }
    unset_dont_use $hold_cells
    repair_timing_helper -hold
    if {[env_var_equals CTS_INPUT_HOLD_PAD 1]} {
        source [file join $::env(FLOW_DIR) input_hold.tcl]
        set padded [atc_pad_input_hold $::env(HOLD_SLACK_MARGIN) 8 {estimate_parasitics -placement}]
        utl::info FLW 964 "Input hold padding: $padded delay cells."
    }
    set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

atc_report_figures cts
