set constraint_dir [file dirname [file normalize [info script]]]
set ::constraint_mode func

source [file join $constraint_dir clocks.tcl]

# CASE ANALYSIS
# Functional mode: each controller passes its own clock, and no register is in scan.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]
source [file join $constraint_dir multicycle.tcl]
