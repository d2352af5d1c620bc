# Feed points for the IR-drop analysis sit every 40 um along each M9 strap of both rails, at
# y = 20, 60, 100 um and so on. They are taken from the grid in the database, so they follow the
# outline. Without POWER_TOML the [power] lines are printed; with it, that file's are checked.

set pitch_um 40.0
set offset_um 20.0
set layer_name M9

if {![info exists ::env(POWER_ODB)] || ![file exists $::env(POWER_ODB)]} {
    puts "POWER FAIL: no database at [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : {(POWER_ODB unset)}}]"
    exit 1
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc point_key {x y} {
    return [format "%.2f %.2f" $x $y]
}

# STRAP POINTS
set expected [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "POWER FAIL: no net $net_name"
        exit 1
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getDY] <= [$box getDX]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            set bottom [expr {[$box yMin] / $scale}]
            set top [expr {[$box yMax] / $scale}]
            for {set y $offset_um} {$y <= $top} {set y [expr {$y + $pitch_um}]} {
                if {$y >= $bottom} {
                    lappend points [point_key $x $y]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        puts "POWER FAIL: no $layer_name strap on $net_name"
        exit 1
    }
    dict set expected $net_name [lsort -unique -dictionary $points]
}

# PRINT
if {![info exists ::env(POWER_TOML)]} {
    dict for {net_name points} $expected {
        set items [lmap point $points {
            lassign $point x y
            format {["%s", %s, %s]} $layer_name $x $y
        }]
        puts "sources.$net_name = \[\n    [join $items ",\n    "],\n\]"
    }
    exit 0
}

# CHECK
set file [open $::env(POWER_TOML)]
set text [read $file]
close $file
set failures 0
dict for {net_name points} $expected {
    set start [string first "sources.$net_name =" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
        puts "POWER FAIL: $::env(POWER_TOML) lists no sources.$net_name"
        incr failures
        continue
    }
    set body [string range $text $start $end]
    set listed {}
    foreach {-> layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        if {$layer ne $layer_name} {
            puts "POWER FAIL: $net_name point ($x, $y) is on $layer, not $layer_name"
            incr failures
        }
        lappend listed [point_key $x $y]
    }
    foreach point $points {
        if {[lsearch -exact $listed $point] < 0} {
            puts "POWER FAIL: $net_name has no feed point at ($point)"
            incr failures
        }
    }
    foreach point $listed {
        if {[lsearch -exact $points $point] < 0} {
            puts "POWER FAIL: $net_name feed point ($point) is on no $layer_name strap of the grid"
            incr failures
        }
    }
    puts "$net_name: [llength $points] strap points, [llength $listed] listed"
}
if {$failures > 0} {
    puts "POWER FAIL: $failures mismatches"
    exit 1
}
puts "POWER PASS"
