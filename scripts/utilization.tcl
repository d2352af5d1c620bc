set project_dir [file dirname [file dirname [file normalize [info script]]]]
set target_pct 53.0
set tolerance_pct 1.0

set odb [expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) :
    "$project_dir/build/flow/results/asap7/cootehill_atc/base/3_place.odb"}]
if {![file exists $odb]} {
    puts "UTILIZATION FAIL: no database at $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Standard cells and taps count, and so do the macros. Fill and decap are left out, since they
# only take what placement left free.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cell_area <= 0.0 || $unplaced > 0} {
    puts "UTILIZATION FAIL: core area $core_area um2, cell area $cell_area um2, $unplaced unplaced instances"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# REPORT
puts "database $odb"
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {abs($utilization - $target_pct) > $tolerance_pct} {
    puts [format "UTILIZATION FAIL: %.2f%% is more than %.1f points from %.0f%%" \
        $utilization $tolerance_pct $target_pct]
    exit 1
}
puts "UTILIZATION PASS"
