# PORT GROUPS
# Name, direction and ports of each group compared between the timing model and flat timing.
set port_groups {
    smp          in   {smp_*}
    cx_ready     in   {cx_ready}
    cx           out  {cx_data* cx_valid cx_swap}
    s_axis       in   {s_axis_tdata* s_axis_tvalid s_axis_tlast}
    s_axis_ready out  {s_axis_tready}
    m_axis       out  {m_axis_tdata* m_axis_tvalid m_axis_tlast}
    m_axis_ready in   {m_axis_tready}
    tc           out  {tc_data* tc_valid}
    tc_ready     in   {tc_ready}
    scan_in      in   {scan_in*}
    scan_out     out  {scan_out*}
    test         in   {scan_en test_mode test_cap_*}
}

# Worst setup and hold slack of each group, in ps, or "-" where no path is constrained. A
# set_max_delay bound from a port (the test inputs into the controllers' synchronizers) ends
# inside the block and has no arc in a model, so neither view counts it.
proc port_group_slacks {} {
    set rows {}
    foreach {group direction patterns} $::port_groups {
        set ports [get_ports -quiet $patterns]
        foreach {check min_max} {setup max hold min} {
            set worst "-"
            if {[llength $ports] > 0} {
                if {$direction eq "in"} {
                    set paths [find_timing_paths -from $ports -path_delay $min_max -group_path_count 20]
                } else {
                    set paths [find_timing_paths -to $ports -path_delay $min_max -group_path_count 20]
                }
                foreach path $paths {
                    if {[$path is_path_delay]} {
                        continue
                    }
                    set slack [get_property $path slack]
                    if {$slack eq "" || [string match *INF* $slack]} {
                        continue
                    }
                    if {$worst eq "-" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            lappend rows [list $group $check $worst]
        }
    }
    return $rows
}
