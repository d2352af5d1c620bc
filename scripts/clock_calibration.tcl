set project_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(VIEWS_CORNER) ss
source $project_dir/scripts/views/libraries.tcl

foreach variable {CAL_ODB CAL_SPEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "CALIBRATION FAIL: $variable not given or missing"
        exit 1
    }
}

# DESIGN AND CONSTRAINTS
read_db $::env(CAL_ODB)
set ::clock_tree_built 1
source $project_dir/constraints/func.sdc
# The pulse gate's enable held at 1 stops OpenSTA, so test_mode is left free (scan_en is held).
unset_case_analysis [get_ports test_mode]
unset_timing_derate
source $platform_dir/setRC.tcl

proc clock_pin_figures {pins} {
    sta::find_timing_cmd 0
    set arrivals {}
    set slews {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        lappend arrivals [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
        # The pin property is already in the user's time unit (ps), unlike the path arrival.
        lappend slews [get_property $pin slew_max]
    }
    return [list $arrivals $slews]
}

# EXTRACTED
set pins [all_registers -clock_pins]
read_spef $::env(CAL_SPEF)

# ANNOTATION
# A SPEF that misses clock nets gives a wrong reference (a trial with an estimated SPEF read 193
# against 460 ps), so every driver of a clock net must be annotated in full.
set clock_drivers [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        dict set clock_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 1
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    puts "CALIBRATION FAIL: the annotation report could not be read"
    exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[dict exists $clock_drivers $name]} {
        lappend missing $name
    }
}
puts [format "CALIBRATION annotation: %d clock drivers, %d drivers unannotated, %d partially, %d of them on clock nets" \
    [dict size $clock_drivers] $unannotated $partial [llength $missing]]
if {[dict size $clock_drivers] == 0 || [llength $missing] > 0} {
    puts "CALIBRATION FAIL: clock nets without full parasitics: [lrange $missing 0 4]"
    exit 1
}

lassign [clock_pin_figures $pins] extracted extracted_slews
set order [lsort -real -decreasing -indices [lmap arrival $extracted { expr {$arrival eq "" ? -1 : $arrival} }]]
set worst [lrange $order 0 49]
set known [lmap arrival $extracted { expr {$arrival eq "" ? [continue] : $arrival} }]
set extracted_mean [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
puts [format "CALIBRATION extracted mean %.1f max %.1f sinks %d" \
    $extracted_mean [lindex $extracted [lindex $order 0]] [llength $known]]

# ESTIMATES
# The flow's estimate (non-leaf clock nets at M7's RC at double width) against M5's RC.
set variants [expr {[info exists ::env(CAL_VARIANTS)] ? $::env(CAL_VARIANTS) :
    {{-resistance 6.3e-3 -capacitance 1.8e-1} {-layer M5}}}]
foreach variant $variants {
    set_wire_rc -clock {*}$variant
    estimate_parasitics -placement
    lassign [clock_pin_figures $pins] estimated estimated_slews

    set sum 0.0
    set abs_sum 0.0
    set abs_max 0.0
    set count 0
    foreach estimate $estimated reference $extracted {
        if {$estimate eq "" || $reference eq ""} {
            continue
        }
        set sum [expr {$sum + $estimate}]
        set abs_sum [expr {$abs_sum + abs($estimate - $reference)}]
        set abs_max [expr {max($abs_max, abs($estimate - $reference))}]
        incr count
    }
    set worst_arrival 0.0
    set worst_slew 0.0
    foreach index $worst {
        set worst_arrival [expr {$worst_arrival + [lindex $estimated $index] - [lindex $extracted $index]}]
        set worst_slew [expr {$worst_slew + [lindex $estimated_slews $index] - [lindex $extracted_slews $index]}]
    }
    puts [format "CALIBRATION variant {%s} mean %.1f (err %+.1f) mean_abs_err %.1f max_abs_err %.1f worst50 arrival err %+.1f slew err %+.1f" \
        $variant [expr {$sum / $count}] [expr {$sum / $count - $extracted_mean}] [expr {$abs_sum / $count}] \
        $abs_max [expr {$worst_arrival / 50.0}] [expr {$worst_slew / 50.0}]]
}
