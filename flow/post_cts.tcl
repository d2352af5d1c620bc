source [file join $::env(FLOW_DIR) setup.tcl]

# PROPAGATED CLOCKS
# Before the tree the constraints assume an insertion delay. Read again with
# clock_tree_built set, they time every path on the propagated tree.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

atc_report_figures cts
