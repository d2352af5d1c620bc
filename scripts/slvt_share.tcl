set project_dir [file dirname [file dirname [file normalize [info script]]]]
set limit_pct 32.0

set odb [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) :
    "$project_dir/build/flow/results/asap7/cootehill_atc/base/6_final.odb"}]
if {![file exists $odb]} {
    puts "SLVT FAIL: no database at $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

# CELL COUNT
# Fill, taps and decap are no logic, and macros are not standard cells.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    puts "SLVT FAIL: no standard cells in $odb"
    exit 1
}
set share [expr {100.0 * $slvt_cells / $cells}]

# REPORT
puts "database $odb"
puts "FIGURE standard_cells $cells"
puts "FIGURE slvt_cells $slvt_cells"
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit_pct} {
    puts [format "SLVT FAIL: %.2f%% of the cells are SLVT, limit %.0f%%" $share $limit_pct]
    exit 1
}
puts "SLVT PASS"
