source [file join $::env(FLOW_DIR) setup.tcl]

set block [atc_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [atc_um [$die dx]]
set die_height [atc_um [$die dy]]

# PINS
# Edge, span along the edge in um from its west or south end, and the ports in order.
# The south edge carries the sample bus in its west half and the export in its east half, with
# the clocks and resets between them at mid-south. scan_clk is the southernmost west pin.
set middle [expr {$die_width / 2.0}]
set pin_plan [list \
    south [list 1.0 [expr {$middle - 2.5}]]           {smp_data* smp_valid smp_marker} \
    south [list [expr {$middle - 1.5}] [expr {$middle + 1.5}]] {fb_rst_n fb_clk core_clk core_rst_n} \
    south [list [expr {$middle + 2.5}] [expr {$die_width - 1.0}]] {cx_data* cx_valid cx_swap cx_ready} \
    north [list 1.0 [expr {$die_width - 1.0}]]        {s_axis_* m_axis_* tc_*} \
    west  {1.5 9.0}                                   {scan_clk test_mode test_cap_* scan_en scan_in* scan_out*} \
]

proc atc_ports {pattern} {
    set names {}
    foreach bterm [[atc_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

set placed_pins {}
foreach {edge span patterns} $pin_plan {
    set names {}
    foreach pattern $patterns {
        foreach name [atc_ports $pattern] {
            if {[lsearch -exact $names $name] < 0 && [lsearch -exact $placed_pins $name] < 0} {
                lappend names $name
            }
        }
    }
    lassign $span start end
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$count > 1 ? $start + $index * $step : ($start + $end) / 2.0}]
        switch $edge {
            south { set layer M5; set size {0.024 0.48}; set location [list $position 0.0] }
            north { set layer M5; set size {0.024 0.48}; set location [list $position $die_height] }
            west  { set layer M4; set size {0.48 0.024}; set location [list 0.0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        lappend placed_pins $name
        incr index
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
        utl::error FLW 902 "Port [$bterm getName] has no place in the pin plan."
    }
}

# MACROS
# Two columns flush with the long edges, every pin edge facing the middle of the strip. The kit's
# macros have their pins on the west edge, so the west column is mirrored. place_macro moves each
# macro up to one M4 pitch in y, so that its pins sit on the routing tracks.
set core_height [atc_um [$core dy]]
set row_height [atc_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set scale [expr {$core_height / $::atc_plan_height}]

foreach {name column plan_y} $::atc_macro_plan {
    set inst [atc_find_macro $name]
    set width [atc_um [[$inst getMaster] getWidth]]
    set y [expr {[atc_um [$core yMin]] + round($plan_y * $scale / $row_height) * $row_height}]
    if {$column eq "west"} {
        set x [atc_um [$core xMin]]
        set orientation MY
    } else {
        set x [expr {[atc_um [$core xMax]] - $width}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}
