set block [atc_block]

# CORE TRUNK
# The core tree gets a trunk of its own: a strong buffer at the controller's mux, a repeated
# spine up to the middle of the strip, and a balanced binary split along y down to one tap per
# band of registers. The tree builder then builds only the local trees under the taps.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::trunk_segment_um 130.0
set ::trunk_cells {}
set ::trunk_nets {}
set ::tap_nets {}
set trunk_taps 8

set root_net [$block findNet [dict get $::atc_root_nets core]]
set mux [[$root_net getFirstOutput] getInst]
set core_box [$block getCoreArea]
set ::trunk_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc trunk_buffer {name x y} {
    set inst [odb::dbInst_create [atc_block] $::trunk_master $name]
    $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [atc_block] $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

# Repeaters spaced evenly from a driver at y_from to loads at y_to. Returns the pins that the
# driver's net must connect.
proc trunk_edge {prefix y_from y_to loads} {
    set length [expr {abs($y_to - $y_from)}]
    set repeaters [expr {int(ceil([atc_um $length] / $::trunk_segment_um)) - 1}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set y [expr {$y_from + ($y_to - $y_from) * $index / ($repeaters + 1)}]
        set repeater [trunk_buffer ${prefix}_repeater_$index $::trunk_x $y]
        set net [trunk_net ${prefix}_wire_$index]
        [$repeater findITerm Y] connect $net
        foreach load $loads {
            $load connect $net
        }
        set loads [list [$repeater findITerm A]]
    }
    return $loads
}

proc trunk_tap {prefix low high x y} {
    set tap [trunk_buffer ${prefix}_node $x $y]
    set net [trunk_net ${prefix}_net]
    [$tap findITerm Y] connect $net
    lappend ::tap_nets [list $net $low $high]
    return [$tap findITerm A]
}

# Balanced binary split: a node buffer at the middle of [low, high], its two halves hanging off
# its output net. The last split has no buffer of its own: the trunk net above loads both taps
# of the pair, each at the center of its band, so the wide trunk wire runs to the band and the
# tap net spans only half a band each way (at the band edge, the tap nets' wires to their first
# tree buffers took up to 25.7 ps at SS in signoff-08; at the center the core skew at the tree
# was 53.4 ps against 59.4 on the same placement, run cts-15).
# Returns the pins that the parent net must connect.
proc trunk_node {prefix low high depth} {
    set y [expr {($low + $high) / 2}]
    if {$depth == 1} {
        return [list [trunk_tap ${prefix}_0 $low $y $::trunk_x [expr {($low + $y) / 2}]] \
            [trunk_tap ${prefix}_1 $y $high $::trunk_x [expr {($y + $high) / 2}]]]
    }
    set node [trunk_buffer ${prefix}_node $::trunk_x $y]
    set net [trunk_net ${prefix}_net]
    [$node findITerm Y] connect $net
    foreach {child_low child_high tag} [list $low $y 0 $y $high 1] {
        set loads [trunk_node ${prefix}_$tag $child_low $child_high [expr {$depth - 1}]]
        set child_y [expr {($child_low + $child_high) / 2}]
        foreach load [trunk_edge ${prefix}_${tag}_edge $y $child_y $loads] {
            $load connect $net
        }
    }
    return [list [$node findITerm A]]
}

# Root buffer right at the mux output, so the mux drives one pin only.
set mux_box [$mux getBBox]
set root_y [expr {[$mux_box yMax] + $row_height}]
set root_buffer [trunk_buffer core_trunk_root [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}] $root_y]
[$root_buffer findITerm A] connect $root_net
set spine_net [trunk_net core_trunk_spine]
[$root_buffer findITerm Y] connect $spine_net

set depth [expr {int(round(log($trunk_taps) / log(2)))}]
set loads [trunk_node core_trunk [$core_box yMin] [$core_box yMax] $depth]
foreach load [trunk_edge core_trunk_spine_edge $root_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}] $loads] {
    $load connect $spine_net
}

# TRUNK WIRES
# Every non-leaf clock net, trunk and upper tree alike, is routed on M6 and M7, and the trunk
# at triple width and double spacing there. The global router keeps leaf nets on the signal
# layers. A wrong-way segment may not be an even multiple of the minimum width: double-width
# M4 broke M4.W.3 (signoff-02), and double-width vertical M6 jogs broke M6.W.3 18 times under
# the trunk (signoff-05).
set_routing_layers -clock M6-M7
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {3.0 * [atc_um [$layer getWidth]]}]
    lappend spacings $layer_name [expr {2.0 * [atc_um [$layer getSpacing]]}]
}
create_ndr -name core_trunk_3w2s -width $widths -spacing $spacings
set tap_net_names [lmap tap $::tap_nets { [lindex $tap 0] getName }]
foreach net $::trunk_nets {
    if {[lsearch -exact $tap_net_names [$net getName]] < 0} {
        assign_ndr -ndr core_trunk_3w2s -net [$net getName]
    }
}

# SINKS ONTO THE TAPS
# Every register and clock gate on the root net moves to the tap of its band.
set moved 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $root_buffer} {
        continue
    }
    lassign [atc_iterm_center $iterm] x y
    foreach tap $::tap_nets {
        lassign $tap net low high
        if {$y >= $low && $y <= $high} {
            break
        }
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
}
utl::info FLW 950 "Moved $moved sinks of [$root_net getName] onto [llength $::tap_nets] trunk taps."

# GATE TAPS
# A tap net that holds clock gates as well is split again by the tree builder, which puts one
# more buffer ahead of the registers. The gates of each band get a buffer of their own instead,
# loaded from the same trunk net as the band's tap.
set gate_nets {}
foreach tap $::tap_nets {
    set net [lindex $tap 0]
    set gates [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [atc_is_clock_gate [[$iterm getInst] getMaster]] ? $iterm : [continue]}
    }]
    if {[llength $gates] == 0} {
        continue
    }
    set tap_buffer [[$net getFirstOutput] getInst]
    lassign [$tap_buffer getLocation] x y
    set gate_buffer [trunk_buffer [$tap_buffer getName]_gates [expr {$x + [$::trunk_master getWidth] * 3 / 2}] $y]
    [$gate_buffer findITerm A] connect [[$tap_buffer findITerm A] getNet]
    set gate_net [trunk_net [$net getName]_gates]
    [$gate_buffer findITerm Y] connect $gate_net
    foreach iterm $gates {
        $iterm disconnect
        $iterm connect $gate_net
    }
    lappend gate_nets $gate_net
}

# LEGALIZE AND HOLD
# The tree builder moves a net's driver to the middle of its sinks, so the trunk stays FIRM
# until the tree is built, as the controllers do.
detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}
lappend ::atc_root_cells {*}$::trunk_cells

# TREE NETS
# With -clk_nets the tree builder neither follows clock gates nor looks for roots itself, so the
# taps, the fb root and every gated net below them are listed.
set clock_nets $tap_net_names
lappend clock_nets [dict get $::atc_root_nets fb]
set pending [list {*}[lmap tap $::tap_nets { lindex $tap 0 }] {*}$gate_nets [$block findNet [dict get $::atc_root_nets fb]]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![atc_is_clock_gate $master]
                || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL" && [lsearch -exact $clock_nets [$gated getName]] < 0} {
            lappend clock_nets [$gated getName]
            lappend pending $gated
        }
    }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
utl::info FLW 951 "Trunk of [llength $::trunk_cells] buffers, tree nets: [llength $clock_nets]."
