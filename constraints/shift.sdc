set constraint_dir [file dirname [file normalize [info script]]]
set ::constraint_mode shift

source [file join $constraint_dir clocks.tcl]

# CASE ANALYSIS
# Scan shift: both controllers select scan_clk, so both trees carry it.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraint_dir interfaces.tcl]

# SAMPLE BUS
# smp_data enters only the scan flops u_capture.sample, whose D input scan_en deselects in
# shift, so its paths there matter only in the functional and capture modes, where they are met.
# The padding on these inputs is sized against the fb tree's functional arrival, and in shift the
# tree's scan_clk leg clocks these registers up to 17 ps later at FF (eco-03). The path is cut
# for setup too, since sign-off rejects a port that is timed for setup with its hold cut. Every
# endpoint is proven a scan flop's D pin with SE from scan_en by scripts/shift_exceptions.tcl.
set_false_path -from [get_ports smp_data*] -to [get_cells {u_capture.sample[*}]

source [file join $constraint_dir crossings.tcl]
source [file join $constraint_dir multicycle.tcl]
