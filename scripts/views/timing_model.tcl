source [file join [file dirname [info script]] libraries.tcl]

set mode [views_env VIEWS_MODE]
set odb [views_env VIEWS_ODB]
set spef [views_env VIEWS_SPEF]
set model_sdc [views_env VIEWS_MODEL_SDC]
set liberty [views_env VIEWS_LIBERTY]
views_require $odb database
views_require $spef SPEF
views_require $model_sdc "model constraints"

# One corner in the session, because with several loaded every model gets the slow corner's
# clock-to-output.
read_db $odb
read_spef $spef
read_sdc $model_sdc

# INPUT DRIVERS
# write_timing_model counts the driving cell of an input into its setup and hold arcs, and the
# top level adds its own driver again. Each data input therefore keeps only the slew that its
# driving cell gives. OpenSTA has no command that removes a driving cell, so a null cell is
# set through the command behind set_driving_cell.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set released 0
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
        continue
    }
    set slews {}
    foreach {min_max rise_fall} {max rise max fall min rise min fall} {
        lappend slews $min_max $rise_fall [get_property $port slew_${min_max}_$rise_fall]
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] \
        [sta::parse_min_max_all_flags {}]
    foreach {min_max rise_fall slew} $slews {
        set_input_transition -$min_max -$rise_fall $slew $port
    }
    incr released
}
puts "input drivers replaced by their slews: $released"

write_timing_model -library_name cootehill_atc_${mode}_${corner} -cell_name cootehill_atc $liberty
views_require $liberty "timing model"

# WRAPPER
# The model is timed inside a one-instance top with the block's ports, written from the database.
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base [list $index $direction]
    } else {
        dict set buses $name [list [list "" $direction]]
    }
}
set wrapper [open [file rootname $liberty].wrapper.v w]
puts $wrapper "module views_top ("
puts $wrapper "    [join [lsort [dict keys $buses]] ",\n    "]\n);"
foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
        puts $wrapper "    $direction $base;"
    } else {
        set indices [lmap bit $bits {lindex $bit 0}]
        puts $wrapper "    $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
}
set connections [lmap base [lsort [dict keys $buses]] {format ".%s(%s)" $base $base}]
puts $wrapper "    cootehill_atc u_block (\n        [join $connections ",\n        "]\n    );"
puts $wrapper "endmodule"
close $wrapper
puts "VIEWS PASS: $liberty"
