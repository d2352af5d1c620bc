set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# INPUTS
foreach name {CHECK_ODB FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL input: $name is not set or names no file"
        exit 1
    }
}
set ::env(FLOW_DIR) [file dirname [file normalize $::env(FLOW_CONFIG)]]
source [file join $::env(FLOW_DIR) setup.tcl]
read_db $::env(CHECK_ODB)

set block [atc_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
set utilization_target 53.0
set utilization_tolerance 2.0
set halo_um 2.0
set channel_um 25.0
set top_signal_layer M7
set supply_layer M9

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "settings: $name is not set in the flow configuration"
        return ""
    }
    return [dict get $::settings $name]
}

if {[setting MAX_ROUTING_LAYER] ne $top_signal_layer} {
    fail "settings: MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], signals must stay on M1 to $top_signal_layer"
}
if {[lsearch -exact {M1 M2} [setting MIN_ROUTING_LAYER]] < 0} {
    fail "settings: MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set value [setting $name]
    if {$value eq "" || $value < $halo_um} {
        fail "settings: $name is '$value', below the $halo_um um halo"
    }
}

# UTILIZATION
# Standard cells, taps and macros over the core, fill and decap left out.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
    } else {
        continue
    }
    set used [expr {$used + [atc_um [$master getWidth]] * [atc_um [$master getHeight]]}]
}
set core_area [expr {[atc_um [$core dx]] * [atc_um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% (%.0f of %.0f um2)" $utilization $used $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization: %.2f%% is off the %.0f%% target by more than %.0f points" \
        $utilization $utilization_target $utilization_tolerance]
}

# MACROS
set plan_count [expr {[llength $::atc_macro_plan] / 3}]
if {[llength $macros] != $plan_count} {
    fail "macros: [llength $macros] in the design, $plan_count in the plan"
}
set columns [dict create]
foreach {name column plan_y} $::atc_macro_plan {
    if {[catch {atc_find_macro $name} inst]} {
        fail "macros: $name not found"
        continue
    }
    dict set columns $inst $column
    set box [$inst getBBox]
    set full_name [$inst getName]

    if {![$inst isFixed]} {
        fail "macros: $full_name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macros: $full_name lies outside the core"
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macros: $full_name is off the manufacturing grid"
    }

    set expected [expr {$column eq "west" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "orientation: $full_name is [$inst getOrient], the $column column needs $expected"
    }
    if {($column eq "west" && [$box xMin] != [$core xMin]) || ($column eq "east" && [$box xMax] != [$core xMax])} {
        fail "macros: $full_name is not flush with the $column core edge"
    }

    # Signal pins must sit on the side that faces the middle of the strip.
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pin_count
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$pin_count == 0 || ($column eq "west") != ($pin_x / $pin_count > $centre)} {
        fail "orientation: the pins of $full_name do not face the middle of the strip"
    }
}

foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            fail "macros: [$first getName] overlaps [$second getName]"
        }
        if {$y_overlap > 0 && [$first getMaster] eq [$second getMaster] && [[$first getMaster] getName] eq "fakeram7_64x256"} {
            fail "channels: the 64x256 macros [$first getName] and [$second getName] overlap in height"
        }
        if {$y_overlap > 0 && $x_overlap <= 0} {
            set channel [atc_um [expr {-$x_overlap}]]
            if {$channel < $channel_um} {
                fail [format "channels: %.2f um between [$first getName] and [$second getName], %.0f um needed" $channel $channel_um]
            }
        }
    }
}

# KEEP-OUTS
# No row and no placed cell may reach into a macro's halo.
set halo [atc_dbu $halo_um]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set rows 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr rows
        }
    }
    if {$rows > 0} {
        fail "keep-outs: $rows rows reach into the halo of [$inst getName]"
    }
    set intruders {}
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
            lappend intruders [$cell getName]
        }
    }
    if {[llength $intruders] > 0} {
        fail "keep-outs: [llength $intruders] cells inside the halo of [$inst getName] (first [lindex $intruders 0])"
    }
}

# PINS
# Edge and span of each port group. The west pins sit below the lowest west macro.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_span [expr {0.05 * [$die dx]}]
set west_band [$core yMax]
foreach inst $macros {
    if {[dict exists $columns $inst] && [dict get $columns $inst] eq "west"} {
        set west_band [expr {min($west_band, [[$inst getBBox] yMin])}]
    }
}
set pin_rules {
    smp_*       south west_half
    cx_*        south east_half
    core_clk    south middle
    fb_clk      south middle
    core_rst_n  south middle
    fb_rst_n    south middle
    s_axis_*    north any
    m_axis_*    north any
    tc_*        north any
    scan_*      west  south_band
    test_*      west  south_band
}

proc pin_edge {box} {
    set die [[atc_block] getDieArea]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set west_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layers [lsort -unique [lmap pin [$bterm getBPins] {
        lmap shape [$pin getBoxes] { [$shape getTechLayer] getName }
    }]]
    if {[$bterm getSigType] ne "SIGNAL"} {
        if {[lsearch -exact [join $layers] $supply_layer] < 0} {
            fail "pins: supply $name has no pin on $supply_layer"
        }
        continue
    }
    foreach layer [join $layers] {
        if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
            fail "layers: pin $name is on $layer, above $top_signal_layer"
        }
    }
    set rule ""
    foreach {pattern edge span} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $edge $span]
            break
        }
    }
    if {$rule eq ""} {
        fail "pins: $name has no rule"
        continue
    }
    lassign $rule edge span
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "pins: $name is not placed"
        continue
    }
    if {[pin_edge $box] ne $edge} {
        fail "pins: $name is on the [pin_edge $box] edge, not $edge"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $span {
        west_half  { set inside [expr {$x < $middle}] }
        east_half  { set inside [expr {$x > $middle}] }
        middle     { set inside [expr {abs($x - $middle) <= $middle_span}] }
        south_band { set inside [expr {$y < $west_band}] }
        default    { set inside 1 }
    }
    if {!$inside} {
        fail "pins: $name lies outside the $span of the $edge edge"
    }
    if {$edge eq "west"} {
        lappend west_pins [list $y $name]
    }
}
if {[lindex [lsort -real -index 0 $west_pins] 0 1] ne "scan_clk"} {
    fail "pins: scan_clk is not the southernmost pin of the west edge"
}

# ROUTING LAYERS
# A routed database must have no signal wire or via above the top signal layer.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set high_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0 || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer ""
        if {$op <= $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
            lappend high_nets [$net getName]
            break
        }
    }
}
if {[llength $high_nets] > 0} {
    fail "layers: [llength $high_nets] signal nets above $top_signal_layer (first [lindex $high_nets 0])"
}

# SCAN CHAINS
# From each scan_in pin the chain runs through buffers and inverters to the SI pin of the next
# scan flop, and from the last one to its scan_out pin. Set CHECK_STAGE=floorplan to check a
# database from before stitching, where only the scan swap is checked.
proc passes_signal {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Scan inputs and scan_out ports reached from NET through buffers and inverters.
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[atc_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[passes_signal $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc reaches_port {iterm port} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![passes_signal [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    if {[atc_is_scan_flop $inst]} {
        lappend scan_flops $inst
        if {![reaches_port [$inst findITerm SE] scan_en]} {
            fail "scan: SE of [$inst getName] is not driven from scan_en"
        }
    } elseif {[atc_is_plain_flop $inst] && ![atc_is_nonscan [$inst getName]]} {
        fail "scan: [$inst getName] was not swapped to a scan flop"
    }
}
if {[llength $scan_flops] == 0} {
    fail "scan: the design has no scan flops"
}

# CLOCK GATES
# The controllers' pulse gates keep SE tied low, so that shift never opens them (a fall of scan_en
# in a high phase would pass a truncated pulse). Every other gate takes SE from scan_en.
set pulse_gates 0
foreach inst $cells {
    if {![atc_is_clock_gate [$inst getMaster]]} {
        continue
    }
    set se [$inst findITerm SE]
    if {[string match u_occ_*.u_pulse_gate.* [$inst getName]]} {
        incr pulse_gates
        set driver [expr {[$se getNet] eq "NULL" ? "NULL" : [[$se getNet] getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            fail "clock gates: SE of pulse gate [$inst getName] is not tied low"
        }
    } elseif {![reaches_port $se scan_en]} {
        fail "clock gates: SE of [$inst getName] is not driven from scan_en"
    }
}
if {$pulse_gates != 2} {
    fail "clock gates: $pulse_gates pulse gates found, the two controllers have one each"
}

if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
    puts "chains: not checked before stitching"
} else {
    set seen [dict create]
    set lengths [dict create]
    foreach {domain chains} $::atc_chain_plan {
        foreach chain $chains {
            set port [$block findBTerm "scan_in\[$chain\]"]
            if {$port eq "NULL"} {
                fail "chains: port scan_in\[$chain\] is missing"
                continue
            }
            set next [chain_successors [$port getNet]]
            set length 0
            set ending ""
            while {1} {
                if {[llength $next] != 1} {
                    fail "chains: chain $chain forks or breaks after $length flops"
                    break
                }
                set element [lindex $next 0]
                if {[string match scan_out* $element]} {
                    set ending $element
                    break
                }
                if {[dict exists $seen [$element getId]]} {
                    fail "chains: [$element getName] is in more than one chain"
                    break
                }
                dict set seen [$element getId] $chain
                incr length
                set element_domain [atc_clock_domain $element]
                if {$element_domain ne $domain} {
                    fail "chains: chain $chain ($domain) holds [$element getName] of the '$element_domain' domain"
                    break
                }
                set next [chain_successors [[$element findITerm QN] getNet]]
            }
            if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
                fail "chains: chain $chain ends at $ending"
            }
            dict lappend lengths $domain $length
            puts "chain $chain ($domain): $length flops"
        }
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        fail "chains: [expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
    }
    dict for {domain values} $lengths {
        if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
            fail "chains: the $domain chains are unbalanced ($values)"
        }
    }
}

# VERDICT
if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
