source [file join $::env(FLOW_DIR) setup.tcl]

set block [atc_block]

# CLOCK ROOTS
# Each controller goes beside its clock pin at mid-south, so both trees start where the clocks
# enter. Detailed placement then legalizes the moved cells.
foreach {domain port} $::atc_domain_clocks {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + [atc_dbu 1.0]}]
    set cells [atc_clock_root_cells $port]
    if {[llength $cells] == 0} {
        utl::error FLW 930 "No clock controller cells found behind $port."
    }
    foreach inst $cells {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 931 "Moved [llength $cells] cells of the $domain clock controller beside $port."
}
detailed_placement

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trees are routed on M5 and above,
# so the tree builder is given M5's RC instead.
set_wire_rc -clock -layer M5
