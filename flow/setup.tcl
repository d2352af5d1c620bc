# MACRO PLAN
# Instance, column and lower edge in um above the core's south edge, south to north in each
# column, for a 390 um core. A taller or shorter core scales the lower edges.
set ::atc_macro_plan {
    cap_ref    west  10
    cap_rev    west  100
    rmat_even  west  192
    coef_hi    west  290
    tbl_lo     west  343
    cap_fwd    east  10
    rmat_odd   east  192
    coef_lo    east  236
    tbl_hi     east  290
}
set ::atc_plan_height 390.0

# CLOCK DOMAINS
# Each domain's tree starts at its own clock controller, whose functional input is the domain's
# clock port. Synthesis renames the controller's gates, so registers are sorted by the clock
# port that their clock pin traces back to (scan_clk reaches both and decides nothing).
set ::atc_domain_clocks {core core_clk fb fb_clk}
set ::atc_chain_plan {fb {0 1} core {2 3 4 5 6 7}}

# CLOCK WIRE ESTIMATE
# The estimate gives the -clock RC to the tree's non-leaf nets only, and the signal RC to the
# leaf nets. The non-leaf nets are routed on M6 and M7, so they get M7's RC at double width
# (12.5 ohm/um halved, 0.147 fF/um raised a fifth for the wider wire). M5's RC, used before, read
# the core mean 66 ps long against extraction (412 against 346 ps in signoff-03). This estimate
# read it 18 ps short (328 against 311 ps, signoff-05), with the trunk at double width. The
# trunk is now at triple width, which lowers its real resistance, so the figure is kept until a
# routed tree with the wider trunk has been compared.
proc atc_clock_wire_rc {} {
    set_wire_rc -clock -resistance 6.3e-3 -capacitance 1.8e-1
}

# NON-SCAN REGISTERS
# Synchronizers, reset synchronizers and the controllers' own registers keep their plain flops.
set ::atc_nonscan_patterns {*sync_ff* u_occ_* u_rst_*}

proc atc_block {} {
    return [ord::get_db_block]
}

proc atc_um {dbu} {
    return [expr {double($dbu) / [[atc_block] getDbUnitsPerMicron]}]
}

proc atc_dbu {um} {
    return [expr {round($um * [[atc_block] getDbUnitsPerMicron])}]
}

proc atc_is_nonscan {name} {
    foreach pattern $::atc_nonscan_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc atc_is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc atc_is_plain_flop {inst} {
    return [string match DFFHQN* [[$inst getMaster] getName]]
}

# Macro instance whose flat name ends in NAME.macro (or NAME/macro).
proc atc_find_macro {name} {
    set found {}
    foreach inst [[atc_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match "*${name}\[./\]macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one macro named $name, found [llength $found]."
    }
    return [lindex $found 0]
}

proc atc_is_clock_gate {master} {
    return [string match ICG* [$master getName]]
}

proc atc_is_sequential {master} {
    return [expr {![atc_is_clock_gate $master] && [$master findMTerm CLK] ne "NULL"}]
}

# Clock ports behind a register's clock pin, traced back through gates, muxes and clock gates.
proc atc_clock_sources {inst} {
    set ports {}
    set pending [list [[$inst findITerm CLK] getNet]]
    set visited {}
    while {[llength $pending] > 0 && [llength $visited] < 256} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[atc_is_sequential $master]} {
            continue
        }
        foreach iterm [$driver_inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[atc_is_clock_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend pending [$iterm getNet]
        }
    }
    return [lsort -unique $ports]
}

proc atc_clock_domain {inst} {
    set found {}
    set sources [atc_clock_sources $inst]
    foreach {domain port} $::atc_domain_clocks {
        if {[lsearch -exact $sources $port] >= 0} {
            lappend found $domain
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Cells of a clock controller: from the clock port forward through gates and clock gates up to
# the tree root, plus the registers clocked straight from the port.
proc atc_clock_root_cells {port} {
    set cells {}
    set pending [list [[[atc_block] findBTerm $port] getNet]]
    set visited {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        if {[llength [$net getITerms]] > 32} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[lsearch -exact $cells $load] < 0} {
                lappend cells $load
            }
            if {[atc_is_sequential [$load getMaster]]} {
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Net that feeds a domain's tree: the widest net behind the clock port before the tree is built.
proc atc_clock_root_net {port} {
    set root NULL
    set widest 0
    set pending [list [[[atc_block] findBTerm $port] getNet]]
    set visited {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        set loads [llength [$net getITerms]]
        if {$loads > $widest} {
            set root $net
            set widest $loads
        }
        if {$loads > 32} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [atc_is_sequential [$load getMaster]]} {
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {$root eq "NULL"} {
        utl::error FLW 905 "No clock net found behind $port."
    }
    return $root
}

# Register and macro clock pins below a tree net, through buffers and, unless told otherwise,
# through clock gates as well.
proc atc_tree_sinks {root {through_gates 1}} {
    set sinks {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [atc_is_sequential $master]} {
                lappend sinks $iterm
                continue
            }
            set is_gate [atc_is_clock_gate $master]
            if {!([string match BUF* [$master getName]] || ($is_gate && $through_gates))} {
                continue
            }
            if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc atc_iterm_center {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stage figures: worst setup and hold slack over both corners, utilization and Vt mix.
proc atc_report_figures {stage} {
    set block [atc_block]
    set core [$block getCoreArea]
    set core_area [expr {[atc_um [$core dx]] * [atc_um [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[atc_um [$master getWidth]] * [atc_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set file [open [file join $::env(REPORTS_DIR) figures_$stage.txt] w]
    puts $file "stage $stage"
    puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $file [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    puts $file [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts $file "cells $cells"
    puts $file [format "cell_area_um2 %.1f" $cell_area]
    puts $file [format "macro_area_um2 %.1f" $macro_area]
    puts $file [format "core_area_um2 %.1f" $core_area]
    puts $file [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $file [format "slvt_pct %.2f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
    close $file
}

# LEAF CENTRING
# The tree builder left leaf buffers up to 125 um from their registers (signoff-06: seven fb
# leaves, whose clock pins reached 215 ps of slew at TT against 60). A leaf buffer more than
# limit_um from the median of its registers is moved there, with the dummy loads (clkload*) that
# balance the leaf, so that the long wire lies ahead of the buffer's input and not on the leaf.
# The filter decides for each leaf net whether it is moved. Returns the moved instances.
proc atc_center_leaves {limit_um {filter {}}} {
    set moved {}
    foreach net [[atc_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        set dummies {}
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[atc_is_sequential [$inst getMaster]]} {
                lassign [atc_iterm_center $iterm] x y
                lappend xs $x
                lappend ys $y
            } elseif {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } else {
                incr other
            }
        }
        if {[llength $xs] < 2 || $other > 0} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x [lindex $xs [expr {[llength $xs] / 2}]]
        set y [lindex $ys [expr {[llength $ys] / 2}]]
        set buffer [$driver getInst]
        lassign [atc_iterm_center $driver] bx by
        if {[atc_um [expr {abs($bx - $x) + abs($by - $y)}]] <= $limit_um} {
            continue
        }
        if {$filter ne "" && ![{*}$filter $net]} {
            continue
        }
        foreach inst [list $buffer {*}$dummies] {
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            lappend moved $inst
        }
        utl::info FLW 970 [format "Leaf %s: buffer moved %.1f um to its registers' median." \
            [$net getName] [atc_um [expr {abs($bx - $x) + abs($by - $y)}]]]
    }
    return $moved
}
