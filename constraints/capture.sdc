set constraint_dir [file dirname [file normalize [info script]]]
set ::constraint_mode capture

source [file join $constraint_dir clocks.tcl]

# CASE ANALYSIS
# At-speed capture: each controller selects its pulse gate on the functional clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]
source [file join $constraint_dir multicycle.tcl]
