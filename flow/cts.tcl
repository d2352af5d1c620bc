source [file join $::env(FLOW_DIR) setup.tcl]

set block [atc_block]

# CLOCK ROOTS
# Each controller goes beside its clock pin at mid-south, so both trees start where the clocks
# enter. Detailed placement then legalizes the moved cells.
set ::atc_root_nets {}
set ::atc_root_cells {}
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
    dict set ::atc_root_nets $domain [[atc_clock_root_net $port] getName]
    lappend ::atc_root_cells {*}$cells

    # PORT BUFFER
    # The port net also clocks the controller's own synchronizer registers. Left on the port
    # net, they had no tree ahead of them and took the slew of the long port wire (437 ps at
    # TT in signoff-02). One SLVT buffer beside them drives their clock pins instead.
    set port_net [[$block findBTerm $port] getNet]
    set register_pins {}
    set register_iterms {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [atc_is_sequential [[$iterm getInst] getMaster]]} {
            lappend register_iterms $iterm
            lappend register_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lassign [atc_iterm_center $iterm] pin_x pin_y
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
        }
    }
    if {[llength $register_pins] > 0} {
        set count [llength $register_pins]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $register_pins \
            -location [list [atc_um [expr {$sum_x / $count}]] [atc_um [expr {$sum_y / $count}]]] \
            -buffer_name ${port}_sync_buffer -net_name ${port}_sync_net
        # insert_buffer appends a number to the names it is given, so the buffer is found from
        # a register's clock pin.
        set sync_net [[lindex $register_iterms 0] getNet]
        set driver [$sync_net getFirstOutput]
        if {[$sync_net getName] eq [$port_net getName] || $driver eq "NULL"} {
            utl::error FLW 935 "The buffer on $port was not inserted (clock pins on [$sync_net getName])."
        }
        set buffer [$driver getInst]
        $sync_net setSigType CLOCK
        lappend ::atc_root_cells $buffer
        utl::info FLW 936 "Buffered $count controller register clock pins on $port."
    }
}
# SCAN CLOCK BUFFER
# scan_clk enters at the south end of the west edge, and its port driver reached both
# controllers' muxes over 52 um of wire in 37 ps, which put shift insertion 7 ps over 350 at SS
# (signoff-04 tree). One SLVT buffer beside the pin drives that wire instead, 11 ps faster in an
# estimate on the same tree. A BUFx6f reached the core mux 2.7 ps sooner than a BUFx12f at SS on
# signoff-10's extracted block (50.2 against 52.9 ps), because its smaller input loads the port
# driver less and the load is only the two mux inputs.
set scan_box [[$block findBTerm scan_clk] getBBox]
set scan_loads {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend scan_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $scan_loads \
    -location [list [atc_um [expr {[[$block getCoreArea] xMin] + [atc_dbu 1.0]}]] \
        [atc_um [expr {([$scan_box yMin] + [$scan_box yMax]) / 2}]]] \
    -buffer_name scan_clk_buffer -net_name scan_clk_buffered
set scan_buffer [[[$block findBTerm scan_clk] getNet] getITerms]
if {[llength $scan_buffer] != 1 || ![string match scan_clk_buffer* [[[lindex $scan_buffer 0] getInst] getName]]} {
    utl::error FLW 960 "The scan_clk buffer was not inserted."
}
set scan_buffer [[lindex $scan_buffer 0] getInst]
[[$scan_buffer findITerm Y] getNet] setSigType CLOCK
lappend ::atc_root_cells $scan_buffer
utl::info FLW 961 "Buffered scan_clk to [llength $scan_loads] controller inputs with [$scan_buffer getName]."

# CONTROLLER GATES IN SLVT
# Synthesis mapped the controllers' clock muxes to RVT gates of drive 1 and 2 (NAND2x1, OA211x2),
# which took 107 ps of the 190 ps by which scan_clk reaches the fb tree later than fb_clk in
# shift (cts-08). Each combinational cell between the clock ports (scan_clk included) and the
# trees' root nets takes its SLVT twin; from the functional ports alone only two were found
# (cts-09).
set swapped 0
foreach inst [lsort -unique [concat $::atc_root_cells [atc_clock_root_cells scan_clk]]] {
    set master [$inst getMaster]
    if {[atc_is_sequential $master] || [atc_is_clock_gate $master]
            || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
utl::info FLW 937 "Swapped $swapped controller gates to SLVT."
detailed_placement

# The tree builder moves a clock driver to the middle of its sinks, which took the core
# controller's output mux 290 um up the strip. The controllers stay FIRM until after the tree.
foreach inst $::atc_root_cells {
    $inst setPlacementStatus FIRM
}

# CLOCK GATES
# The RTL's ICGx1 drove branches of up to 400 registers, and the tree builder left branches of
# about 100 without buffers. The gates below the controllers are upsized in their own Vt.
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx[0-9p]+(?:DC)?_(ASAP7_75t_[A-Z]+)$} $master_name -> suffix]
            || [lsearch -exact $::atc_root_cells $inst] >= 0} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster ICGx4_$suffix]
    incr gates
}
utl::info FLW 934 "Upsized $gates clock gates to ICGx4."

# MACRO CLOCK PINS
# Left on the root nets, the SRAMs get a macro tree of their own that clocks them well ahead of
# the registers around them. Their clock pins are taken off here and joined to the register
# tree beside each macro once the tree is built (post_cts.tcl).
set ::atc_macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set lib_pin [lindex [get_lib_pins -quiet [$master getName]/$pin_name] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 932 "Clock pin $pin_name of [$inst getName] is unconnected."
        }
        lappend ::atc_macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 933 "Took [llength $::atc_macro_clock_pins] macro clock pins off the root nets."

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree's upper nets are routed on M6 and
# M7 (clock_trunk.tcl).
atc_clock_wire_rc

# CORE TRUNK
# The own trunk of clock_trunk.tcl gave 400 ps mean and 64 ps skew at SS against 435 and 170 for
# the tree builder alone (cts-04).
if {[env_var_exists_and_non_empty CTS_TRUNK] && $::env(CTS_TRUNK)} {
    source [file join $::env(FLOW_DIR) clock_trunk.tcl]
}
