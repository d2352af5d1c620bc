set constraint_dir [file dirname [file normalize [info script]]]
set ::constraint_mode shift

source [file join $constraint_dir clocks.tcl]

# CASE ANALYSIS
# Scan shift: both controllers select scan_clk, so both trees carry it.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]
source [file join $constraint_dir multicycle.tcl]
