source [file join $::env(FLOW_DIR) setup.tcl]

atc_report_figures place
