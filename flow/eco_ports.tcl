# DATA INPUTS
set eco_port_inputs [eco_data_inputs]

# First load pin on a path, whose worst setup slack covers every path from the port's branch.
proc eco_path_first_load {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
            return $pin
        }
    }
    return ""
}

# CLOCK GATES
# The core maximum at SS (353.3 ps against 350 on eco-02's block) is on the registers behind the
# FIFO register's input clock gate, an RVT ICGx4 of 47 ps at SS. The block's 24 functional clock
# gates are RVT, and every other cell of both trees is SLVT, so the gates are swapped too.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set twin [eco_sl_twin $master]
    if {$twin ne ""} {
        replace_cell [sta::find_instance [$inst getName]] $twin
        incr gates
    }
}
utl::info FLW 987 "Clock gates swapped to SLVT: $gates."

# SWAPS
# tc_ready arrives up to 550 ps after the clock at the pin and may change right at it, while its
# registers are clocked about 300 ps late at SS and 260 ps at FF. Its paths must therefore take
# at least about 270 ps at FF and at most about 680 ps at SS, a ratio of 2.5. RVT hold cells took
# 2.7 to 3.1 times longer at SS than at FF on those paths, and SLVT ones 2.5 times (eco-03), so
# the tight input paths get SLVT cells and SLVT padding. A Vt twin has the same footprint and
# pins, so a swapped cell keeps its place and wires.
# A path from a data input is tight when its setup slack at SS is under ECO_PORT_SETUP_MARGIN, or
# when its hold slack is under the hold margin and the setup slack of its branch (at the first
# load pin after the port) is under ECO_PORT_SETUP_ROOM, so that padding alone would not fit.
# Each search is read out before the next, which frees the first one's paths.
set hold_entries [lmap path [find_timing_paths -path_delay min -from $eco_port_inputs -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    list [eco_path_cells $path] [get_full_name [eco_path_first_load $path]]
}]
set setup_entries [lmap path [find_timing_paths -path_delay max -from $eco_port_inputs -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_PORT_SETUP_MARGIN)] {
    eco_path_cells $path
}]
utl::info FLW 981 "Data-input paths: [llength $hold_entries] under the hold margin, [llength $setup_entries] under the setup margin."

set tight [dict create]
foreach cells $setup_entries {
    foreach cell $cells {
        dict set tight $cell 1
    }
}
foreach entry $hold_entries {
    lassign $entry cells first_load
    if {$first_load eq "" || [get_property [sta::find_pin $first_load] slack_max] >= $::env(ECO_PORT_SETUP_ROOM)} {
        continue
    }
    foreach cell $cells {
        dict set tight $cell 1
    }
}
set swapped 0
dict for {name _} $tight {
    set inst [sta::find_instance $name]
    set twin [eco_sl_twin [get_property $inst ref_name]]
    if {$twin eq ""} {
        continue
    }
    replace_cell $inst $twin
    incr swapped
}
utl::info FLW 982 "Port windows: $swapped cells on tight data-input paths swapped to SLVT."

# PADDING
# Hold is padded again at the load pins with SLVT delay cells, each where the setup slack covers
# 1.3 times its delay at SS on a light load (about 67, 53, 40 and 28 ps in the paths of
# eco-02's block).
source [file join $::env(FLOW_DIR) input_hold.tcl]
set ::atc_hold_pad_cells {{HB4xp67_ASAP7_75t_SL 90} {HB3xp67_ASAP7_75t_SL 70}
    {HB2xp67_ASAP7_75t_SL 52} {HB1xp67_ASAP7_75t_SL 36}}
set sl_hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_SL */HB2xp67_ASAP7_75t_SL */HB3xp67_ASAP7_75t_SL
    */HB4xp67_ASAP7_75t_SL}]
unset_dont_use $sl_hold_cells
set padded [atc_pad_input_hold $::env(HOLD_SLACK_MARGIN) 12 {}]
set_dont_use $sl_hold_cells
utl::info FLW 983 "Port windows: $padded SLVT delay cells."
utl::info FLW 986 [format "Port windows: setup %.1f ps, hold %.1f ps before the setup repair." \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Internal paths through the swapped cells are now faster, so setup is repaired again by sizing.
# Any hold miss that is left after it is repaired with SLVT delay cells, with setup margin for the
# new nets, which have no parasitics here.
eco_setup_passes
unset_dont_use $sl_hold_cells
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_PORT_SETUP_MARGIN)
    eco_repair "port hold" -hold -skip_buffer_removal
    set ::env(SETUP_SLACK_MARGIN) $setup_margin
}
set_dont_use $sl_hold_cells
utl::info FLW 984 [format "Port windows: setup %.1f ps, hold %.1f ps after the repair (new nets without wire)." \
    [sta::worst_slack -max] [sta::worst_slack -min]]
foreach port {tc_ready cx_ready m_axis_tready} {
    report_checks -path_delay max -from [get_ports $port] -format end
    report_checks -path_delay min -from [get_ports $port] -format end
}

# SCAN INPUTS
# In shift both trees run on scan_clk, whose leg into the fb controller clocks the fb registers
# about 18 ps later at FF than fb_clk does. scan_in[1] into u_capture.sample[92] had 9.3 ps of
# hold at FF in capture and -8.6 ps in shift on eco-03's block (scan_in[0]: 28.3 and 10.4 ps; one
# corner at a time, extracted). These constraints time the scan inputs against the functional
# clocks only, so their paths are padded to ECO_SCAN_HOLD_MARGIN, which covers that offset and the
# hold margin.
set ::atc_hold_pad_cells {{HB4xp67_ASAP7_75t_R 95} {HB3xp67_ASAP7_75t_R 73} {HB2xp67_ASAP7_75t_R 52}
    {HB1xp67_ASAP7_75t_R 34}}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R
    */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
set padded [atc_pad_input_hold $::env(ECO_SCAN_HOLD_MARGIN) 3 {} [get_ports scan_in*] eco_scan_hold_pad]
set_dont_use $hold_cells
utl::info FLW 994 [format "Scan-input hold: %d delay cells; setup %.1f ps, hold %.1f ps (new nets without wire)." \
    $padded [sta::worst_slack -max] [sta::worst_slack -min]]
foreach index {0 1 2 3 4 5 6 7} {
    report_checks -path_delay min -from [get_ports scan_in[$index]] -format end
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
