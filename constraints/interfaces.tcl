# Port budgets count from the clock at the block pin, which the clock port's BUFx2 driver puts
# 9.7 ps after the ideal edge at SS. Input setup and output hold therefore start pin_delay after
# the ideal edge. Input hold and output setup stay at the ideal edge, which is stricter than the
# pin by the same amount and is the edge that sign-off reads the budgets against.
set ::pin_delay 10

# Inputs keep a 0 ps minimum unless the flow asks for hold margin on them (input_hold_margin).
proc port_delay {direction clock budget ports args} {
    if {$direction eq "input"} {
        set maximum [expr {$budget + $::pin_delay}]
        set minimum 0
        if {[info exists ::input_hold_margin]} {
            set minimum [expr {-$::input_hold_margin}]
        }
    } else {
        set maximum $budget
        set minimum [expr {-$::pin_delay}]
    }
    set_${direction}_delay -clock $clock {*}$args -max $maximum $ports
    set_${direction}_delay -clock $clock {*}$args -min $minimum $ports
}

set scan_period 10000
set test_budget [expr {0.3 * $scan_period}]

if {$::constraint_mode eq "shift"} {

    # SHIFT
    # Every register runs on scan_clk, so every port is timed against it at 30% of its period.
    set functional_inputs [get_ports {smp_* cx_ready s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready tc_ready}]
    set functional_outputs [get_ports {cx_data* cx_valid cx_swap s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast tc_data* tc_valid}]
    port_delay input scan_clk $test_budget $functional_inputs
    port_delay output scan_clk $test_budget $functional_outputs
    port_delay input scan_clk $test_budget [get_ports {scan_in*}]
    port_delay output scan_clk $test_budget [get_ports {scan_out*}]

} else {

    # SOUTH EDGE, SAMPLE BUS
    port_delay input fb_clk 450 [get_ports {smp_data* smp_valid smp_marker}]

    # SOUTH EDGE, COEFFICIENT EXPORT
    port_delay output core_clk 400 [get_ports {cx_data* cx_valid cx_swap}]
    port_delay input core_clk 400 [get_ports cx_ready]

    # NORTH EDGE, PACKETS
    port_delay input core_clk 500 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
    port_delay output core_clk 500 [get_ports s_axis_tready]
    port_delay output core_clk 500 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
    port_delay input core_clk 500 [get_ports m_axis_tready]

    # NORTH EDGE, TUNER COMMAND
    port_delay output core_clk 550 [get_ports {tc_data* tc_valid}]
    port_delay input core_clk 550 [get_ports tc_ready]

    # WEST EDGE, SCAN DATA
    # Outside shift the chains hold functional registers, so each chain's pins are timed
    # against its own domain at 30% of that period. Chains 0 and 1 are the fb domain.
    port_delay input fb_clk [expr {0.3 * 1017.25}] [get_ports {scan_in[0] scan_in[1]}]
    port_delay output fb_clk [expr {0.3 * 1017.25}] [get_ports {scan_out[0] scan_out[1]}]
    port_delay input core_clk 300 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    port_delay output core_clk 300 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
}

# WEST EDGE, TEST CONTROL
# test_cap_core and test_cap_fb are asynchronous and get only the bound in the crossings.
# The flow's own constraints launch scan_en from the falling edge (scan_en_falling).
set scan_en_edge [expr {[info exists ::scan_en_falling] && $::scan_en_falling ? "-clock_fall" : ""}]
port_delay input scan_clk $test_budget [get_ports test_mode]
port_delay input scan_clk $test_budget [get_ports scan_en] {*}$scan_en_edge
