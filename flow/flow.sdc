set constraint_dir [file join [file dirname $::env(FLOW_DIR)] constraints]
set ::constraint_mode func

source [file join $constraint_dir clocks.tcl]

# INPUT HOLD MARGIN
# Hold repair pads every data input as if it arrived 50 ps before the clock edge at the pin. In
# signoff-05 the input paths read up to 55 ps worse in sign-off than after the repair at the tree,
# which sees the clock about 18 ps early. The repair keeps setup slack while it pads, so an input
# that can't give the margin is left short of it and shows in the repair's report.
# The ECO times extracted parasitics and sets its own.
if {![info exists ::input_hold_margin]} {
    set ::input_hold_margin 50
}

# TEST INPUTS
# Unlike the functional mode, scan_en and test_mode stay free here, so that repair also sees the
# shift paths and the paths between both trees on scan_clk, and fixes their hold.
#
# The tester changes scan_en only while scan_clk is low, so it is launched from the falling edge.
# With scan_en free, the controllers' clock muxes carry gating checks on it, which a rising-edge
# launch would fail by half a period.
set ::scan_en_falling 1
source [file join $constraint_dir interfaces.tcl]
source [file join $constraint_dir crossings.tcl]
source [file join $constraint_dir multicycle.tcl]

# TEST CLOCK
# Each controller passes either scan_clk or its functional clock, never both at once, so no path
# runs between scan_clk and the functional clocks in any mode. The mode files fix test_mode by
# case analysis and need no such group.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk fb_clk}
