source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set odb [views_env VIEWS_ODB]
set spef [views_env VIEWS_SPEF]
set model_sdc [views_env VIEWS_MODEL_SDC]
set flat_slacks [views_env VIEWS_FLAT_SLACKS]
views_require $odb database
views_require $spef SPEF
views_require $model_sdc "model constraints"

# This runs apart from write_timing_model, because in a session that has timed the block
# write_timing_model reuses arrivals taken with the port loads, and after it the outputs are
# timed from arrivals taken without them.
read_db $odb
read_spef $spef
read_sdc $model_sdc

# write_timing_model leaves the OCV derates of the constraints out of its arcs, so the model is
# compared with flat timing without them. The top level applies its own. The port margins of the
# integration notes keep them (VIEWS_KEEP_DERATES = 1), as sign-off does.
if {![info exists ::env(VIEWS_KEEP_DERATES)] || $::env(VIEWS_KEEP_DERATES) ne "1"} {
    unset_timing_derate
}
set file [open $flat_slacks w]
foreach row [port_group_slacks] {
    puts $file $row
}
close $file
puts "VIEWS PASS: flat port slacks in $flat_slacks"
