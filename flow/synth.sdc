set constraint_dir [file join [file dirname $::env(FLOW_DIR)] constraints]

# Clocks only. The scan swap replaces the flops that the crossing exceptions name, so the full
# constraints are read after it.
source [file join $constraint_dir clocks.tcl]
