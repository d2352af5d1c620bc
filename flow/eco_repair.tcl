# CLOCK LEAVES
# Leaf buffers far from their registers gave clock-pin slew up to 215 ps at TT against 60 ps
# (signoff-06, seven fb leaves). A leaf whose registers see more than ECO_LEAF_SLEW_PS of clock
# slew at either corner and whose buffer lies more than 15 um from their median gets its buffer
# moved there. The moved nets keep their extracted parasitics until they are routed again, so
# the repairs below see those registers' clocks as before the move, when the long wire lay on the
# leaf (at most a few ps late; the leaf wire's delay moves ahead of the buffer).
proc eco_slow_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne "" && [get_property $pin slew_max] > $::env(ECO_LEAF_SLEW_PS)} {
            return 1
        }
    }
    return 0
}
set moved_leaf_cells [atc_center_leaves 15.0 eco_slow_leaf]
utl::info FLW 971 "Leaf centring moved [llength $moved_leaf_cells] clock cells."

remove_fillers
global_route -start_incremental

# SHIFT BALANCE ON THE EXTRACTED BLOCK
# The tree's balance reads placement parasitics. In signoff-08 it left the two trees' means 7.8 ps
# apart in shift, and the routed block read 29.7 ps (core 328.9, fb 299.2 ps at SS), so the skew
# across both trees came to 98.0 ps against 80. The routed trees are balanced again here, on the
# extracted wires, with the same buffers at the fb controller's scan_clk input, once the
# incremental global route follows the changes.
source [file join $::env(FLOW_DIR) clock_balance.tcl]
set balance_roots {}
set balance_sinks {}
foreach domain {core fb} {
    set root [[atc_block] findNet ${domain}_clk_tree]
    if {$root eq "NULL"} {
        utl::error FLW 1010 "The routed block has no net ${domain}_clk_tree, the $domain tree's root."
    }
    dict set balance_roots $domain $root
    dict set balance_sinks $domain [lmap iterm [atc_tree_sinks $root] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
    }]
}
atc_shift_balance [dict get $balance_roots fb] [dict get $balance_roots core] \
    [dict get $balance_sinks fb] [dict get $balance_sinks core] $::env(CTS_BALANCE_STEP_PS) 0

# REPAIR
# Setup is repaired by sizing and Vt swap alone. Rebuffering builds its trees from the global
# routes, which no longer reach every pin of a routed net, and stopped the first ECO with RSZ-0074
# (eco-01). Buffer removal and gate cloning are left out as well, because they merge or split
# routed nets.
set_dont_use $::env(DONT_USE_CELLS)
# Data slew: the lib limit is 320 ps, and sign-off read up to 336 ps at FF on a 99-load net that
# the ECO of signoff-06 left (one slew violation found, one buffer added). The repair here works
# to ECO_SLEW_MARGIN percent below the limit.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
repair_design_helper

# Scan flops of larger drive have the same pins and function; the ECO may size port and path
# registers up to them.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# A repair that stops on a net whose stored global route misses a pin (RSZ-0074 in eco-01) keeps
# the moves made before it, and the ECO goes on with the next repair.
proc eco_repair {what args} {
    if {[catch {repair_timing_helper {*}$args} message]} {
        utl::warn FLW 959 "The $what repair stopped ($message); its moves so far are kept."
    }
}

# The output ports miss by the clock insertion, so a first pass leaves them out and spends its
# moves on the internal paths. A second bounded pass with the outputs in sizes the stages of the
# output paths (as after the tree, cts-07).
proc eco_setup_passes {} {
    set moves [list -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -max_iterations $::env(ECO_SETUP_ITERATIONS)]
    set_false_path -setup -to [all_outputs]
    eco_repair "first setup" -setup {*}$moves
    unset_path_exceptions -setup -to [all_outputs]
    eco_repair "second setup" -setup {*}$moves
}
eco_setup_passes
source [file join $::env(FLOW_DIR) eco_skew.tcl]
eco_useful_skew first

# The HB delay cells are freed for hold repair, as after the tree.
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells
eco_repair hold -hold -skip_buffer_removal
source [file join $::env(FLOW_DIR) input_hold.tcl]
set padded [atc_pad_input_hold $::env(HOLD_SLACK_MARGIN) 8 {}]
utl::info FLW 964 "Input hold padding: $padded delay cells."
set_dont_use $hold_cells

source [file join $::env(FLOW_DIR) eco_ports.tcl]
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
