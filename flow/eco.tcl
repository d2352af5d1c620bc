source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_DIR) setup.tcl]

# ROUTED DESIGN
# The routed block of ECO_FROM is read in place, and the result goes to this variant, which
# the flow's final report and GDS steps then finish.
set source_dir ../$::env(ECO_FROM)
# An ECO variant's own final step writes no 6_final.sdc; its 6_1_fill.sdc holds the same
# constraints, and the flow's SDC is sourced again below in any case.
set source_sdc $source_dir/6_final.sdc
if {![file exists $::env(RESULTS_DIR)/$source_sdc]} {
    set source_sdc $source_dir/6_1_fill.sdc
}
load_design $source_dir/6_final.odb $source_sdc
# ECO_MODE = full (the first round, on the flow's routed block) repairs clock leaves, slew, setup
# and hold, then the data-input windows and the scan inputs' hold (flow/eco_repair.tcl,
# flow/eco_ports.tcl). ECO_MODE = trim (the second round) takes delay cells out of data-input
# paths that the first round's padding left short of setup (flow/eco_trim.tcl). Both route every
# wire again. ECO_MODE = vt (the third round) swaps cells to their Vt twins, which keep their
# place and wires (flow/eco_vt.tcl).
set ::eco_mode [expr {[env_var_exists_and_non_empty ECO_MODE] ? $::env(ECO_MODE) : "full"}]
if {$::eco_mode ni {full trim vt}} {
    utl::error FLW 980 "ECO_MODE is $::eco_mode; it must be full, trim or vt."
}
set block [atc_block]

# The inputs keep their 0 ps minimum here, because extracted timing matches sign-off's.
atc_clock_wire_rc
set ::clock_tree_built 1
set ::input_hold_margin 0
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# The scan inputs reach only SI pins, whose setup sign-off times in shift at scan_clk's 10 ns.
# Against the functional clocks here their hold padding read as a setup miss of 8 ps (a trial on
# the global-routed block), which the Vt round would have undone with faster cells.
set_false_path -setup -from [get_ports scan_in*]

# PARASITICS
# Each corner reads its own SPEF, because one read serves only the first corner and left
# fast-corner hold a few ps off sign-off.
foreach corner $::env(CORNERS) {
    set variable ECO_SPEF_$corner
    set spef [expr {[env_var_exists_and_non_empty $variable] ? $::env($variable) :
        "$::env(RESULTS_DIR)/$source_dir/6_final.spef"}]
    if {![file exists $spef]} {
        utl::error FLW 950 "No parasitics for corner $corner at $spef."
    }
    read_spef -corner $corner $spef
}
atc_report_figures eco_before

# SNAPSHOT
# Masters, locations, pin connections and pin counts before the repair, to find what it touched.
proc inst_pin_nets {inst} {
    return [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
}
set old_masters [dict create]
set old_locations [dict create]
set old_pin_nets [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
    dict set old_locations [$inst getName] [$inst getLocation]
    dict set old_pin_nets [$inst getName] [inst_pin_nets $inst]
}
# A cell swapped to another threshold voltage of the same cell keeps its footprint and pin
# shapes in the kit, so it stays where it is.
proc eco_same_footprint {old new} {
    if {$old eq $new} {
        return 1
    }
    return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $old {} a] && [regsub {_ASAP7_75t_(R|L|SL)$} $new {} b]
        && $a eq $b}]
}
set old_pin_counts [dict create]
foreach net [$block getNets] {
    dict set old_pin_counts [$net getName] [llength [$net getITerms]]
}

# The data inputs, for the port windows and the trim. The test ports are left out, because
# sign-off times them in their own modes.
proc eco_data_inputs {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![string match scan_* $name] && ![string match test_* $name]} {
            lappend inputs $port
        }
    }
    return $inputs
}

# The SLVT twin of an LVT or RVT cell, and a path's cells.
proc eco_sl_twin {cell_name} {
    if {![regsub {_ASAP7_75t_(R|L)$} $cell_name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    set lib_cell [get_lib_cells -quiet */$twin]
    return [expr {[llength $lib_cell] == 0 ? "" : [lindex $lib_cell 0]}]
}

# The cells of a path, read out before any slack query, which can rebuild the paths' storage.
proc eco_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    return $cells
}

if {$::eco_mode eq "vt"} {
    # Only masters change: every cell keeps its place and every wire, fill included, and the flow's
    # final report extracts the block again.
    source [file join $::env(FLOW_DIR) eco_vt.tcl]
    atc_report_figures eco
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

if {$::eco_mode eq "trim"} {
    remove_fillers
    global_route -start_incremental
    source [file join $::env(FLOW_DIR) eco_trim.tcl]
    source [file join $::env(FLOW_DIR) eco_skew.tcl]
    eco_useful_skew trim

    # HOLD ON THE EXTRACTED BLOCK
    # The first round times its hold repair on the clock wires as they lay before the leaf
    # centring, so a moved leaf can shift the clock of its parent's other loads unseen. This
    # round reads the first round's routed block, so its hold repair sees those clocks.
    set_dont_use $::env(DONT_USE_CELLS)
    set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    unset_dont_use $hold_cells
    if {[catch {repair_timing_helper -hold -skip_buffer_removal} message]} {
        utl::warn FLW 1005 "The hold repair of the trim round stopped ($message); its moves so far are kept."
    }
    set_dont_use $hold_cells
    utl::info FLW 1006 [format "Trim round, after the hold repair: setup %.1f ps, hold %.1f ps." \
        [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    source [file join $::env(FLOW_DIR) eco_repair.tcl]
}

# PIN ACCESS
# The ECO's detailed routing stopped on DRT-1231 (no access point) at the D pin of
# u_qr.units[0].u_unit.store[20][17] in three runs on signoff-06's block, with different repairs
# and with and without padding beside the new cells; the full route of the block had reached
# that pin. A cell named in ECO_ACCESS_MOVES is moved two sites east before the legalization, so
# that the router computes its access afresh and its nets are routed again.
set access_moves [expr {$::eco_mode eq "full" && [env_var_exists_and_non_empty ECO_ACCESS_MOVES] ?
    $::env(ECO_ACCESS_MOVES) : ""}]
foreach name [split $access_moves ","] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "ECO_ACCESS_MOVES names $name, which the block does not have."
    }
    lassign [$inst getLocation] x y
    set site [[lindex [$block getRows] 0] getSite]
    $inst setLocation [expr {$x + 2 * [$site getWidth]}] $y
    $inst setPlacementStatus PLACED
    utl::info FLW 975 "Pin access: $name moved two sites east."
}

# Cells that kept their master and place stay where they are while the new, resized and moved
# ones are legalized. Those get a site of padding on each side, so that none of them abuts a
# kept cell: in signoff-06 the router then found no access point on a kept register's D pin
# (DRT-1231) beside the new cells, twice.
set locked {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $old_masters $name] && [eco_same_footprint [dict get $old_masters $name] [[$inst getMaster] getName]]
            && [dict get $old_locations $name] eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend free $inst
    }
}
utl::info FLW 972 "[llength $free] new, resized or moved cells are legalized with a site of padding."
set_placement_padding -instances [lmap inst $free { sta::find_instance [$inst getName] }] -left 1 -right 1
detailed_placement
set_placement_padding -instances [lmap inst $free { sta::find_instance [$inst getName] }] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# TOUCHED NETS
# Nets of every new, resized, moved or rewired cell, and nets that gained or lost pins, lose their
# wires so that the router lays them again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [eco_same_footprint [dict get $old_masters $name] [[$inst getMaster] getName]]
            && [dict get $old_locations $name] eq [$inst getLocation]
            && [dict get $old_pin_nets $name] eq [inst_pin_nets $inst]} {
        continue
    }
    lappend changed $inst
}
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $old_pin_counts $name] || [dict get $old_pin_counts $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}

# NEIGHBOUR NETS
# A kept wire can end on a pin whose access point a new or resized neighbour has taken, and the
# router then stops with DRT-1231 on a net that was not touched. Signal nets of the cells within
# a margin of each changed cell in its row are then rerouted as well. Clock nets keep their wires
# unless touched.
proc eco_neighbour_nets {block changed margin_um} {
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set margin [atc_dbu $margin_um]
    set bin_width [atc_dbu 2.0]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
            dict lappend bins "$row,$bin" $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        set first [expr {([$box xMin] - $margin) / $bin_width}]
        set last [expr {([$box xMax] + $margin) / $bin_width}]
        for {set bin $first} {$bin <= $last} {incr bin} {
            if {![dict exists $bins "$row,$bin"]} {
                continue
            }
            foreach neighbour [dict get $bins "$row,$bin"] {
                set other [$neighbour getBBox]
                if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin} {
                    continue
                }
                foreach iterm [$neighbour getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    return $nets
}

proc eco_destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

utl::info FLW 951 "ECO changed [llength $changed] cells and touched [dict size $touched] nets."
eco_destroy_wires $touched

# Kept wires: on signoff-06's block the incremental route stopped on DRT-1231 at a kept cell's pin
# in four runs (u_qr.units[0].u_unit.store[20][17]/D three times, in the second pass, and,
# with that register moved, u_basis/taps_order3[72]/SE in the third pass, eco-02). Each stop
# costs a full first pass again. Each stop came on a pin of a kept net that a later pass had
# ripped up; why the router then finds no access point there was not traced. With
# ECO_REROUTE_ALL = 1 every signal and clock wire is destroyed and the router lays the whole
# block again on the stored guides, as the flow's own detailed route did (1 h 49 min on ten
# threads in signoff-06).
if {[env_var_equals ECO_REROUTE_ALL 1]} {
    set all_nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set all_nets [$net getName] $net
        }
    }
    utl::info FLW 977 "Every wire is routed again: [dict size $all_nets] nets."
    eco_destroy_wires $all_nets
}

# ROUTING
# Hold repair on the routed block of signoff-05 added about 2,000 delay cells, and rerouting their
# nets with 20,000 neighbour nets left the incremental global route congested (GRT-0116). The
# global route may end congested here, because the detailed router resolves what remains.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]

# If the router finds a pin without access, the nets of the cells beside each changed cell lose
# their wires too, and the routing is run once more.
# The cell whose pin had no access point (DRT-1231), read from this stage's log, is moved two
# sites east and legalized alone, and its nets are routed again with the neighbourhood.
proc eco_access_cell {block} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {![file exists $log]} {
        return ""
    }
    set file [open $log]
    set text [read $file]
    close $file
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text]
    if {[llength $found] == 0} {
        return ""
    }
    set inst [$block findInst [lindex $found end]]
    return [expr {$inst eq "NULL" ? "" : $inst}]
}

# Each stop on a pin without access costs another first pass, so the routing is tried up to
# ECO_ROUTE_ATTEMPTS times in all.
set route_attempts [expr {[env_var_exists_and_non_empty ECO_ROUTE_ATTEMPTS] ? $::env(ECO_ROUTE_ATTEMPTS) : 3}]
set attempt 1
while {[catch {detailed_route {*}$route_args} message]} {
    if {$attempt >= $route_attempts} {
        utl::error FLW 978 "Detailed routing of the ECO stopped in all $attempt attempts; the last: $message"
    }
    incr attempt
    utl::warn FLW 957 "Detailed routing of the ECO stopped ($message); rerouting the neighbourhood, attempt $attempt."
    set access_cell [eco_access_cell $block]
    if {$access_cell ne ""} {
        set others {}
        foreach inst [$block getInsts] {
            if {$inst ne $access_cell && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend others $inst
            }
        }
        lassign [$access_cell getLocation] x y
        $access_cell setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
        $access_cell setPlacementStatus PLACED
        detailed_placement
        foreach inst $others {
            $inst setPlacementStatus PLACED
        }
        lappend changed $access_cell
        utl::info FLW 976 "Pin access: [$access_cell getName] moved to [$access_cell getLocation]."
    }
    set neighbours [eco_neighbour_nets $block $changed 0.3]
    foreach iterm [expr {$access_cell eq "" ? {} : [$access_cell getITerms]}] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set neighbours [$net getName] $net
        }
    }
    utl::info FLW 958 "[dict size $neighbours] neighbour nets are rerouted."
    eco_destroy_wires $neighbours
}
if {![design_is_routed]} {
    utl::error FLW 952 "The ECO left nets unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

estimate_parasitics -global_routing
atc_report_figures eco

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
