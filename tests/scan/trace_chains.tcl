set platform_dir $::env(FLOW_HOME)/platforms/asap7
set chain_count 8

set netlist $::env(SCAN_NETLIST)
set out_dir $::env(SCAN_OUT)
if {![file exists $netlist]} {
    puts "TRACE FAIL: no netlist at $netlist"
    exit 1
}

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $netlist
link_design cootehill_atc
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs reached from a net through buffers and inverters, each with the inversion parity
# counted from the start of the chain.
proc scan_targets {net parity} {
    set targets {}
    set pending [list [list $net $parity]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend targets [list flop $inst $parity]
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend pending [list [output_net $inst] $parity]
            } elseif {[string match INV* $master]} {
                lappend pending [list [output_net $inst] [expr {1 - $parity}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $parity]
            }
        }
    }
    return $targets
}

# CHAINS
set errors 0
set chained [dict create]
set table [open $out_dir/chains.txt w]
set info [open $out_dir/chains.hex w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "TRACE ERROR chain $chain: scan_in\[$chain\] is missing or unconnected"
        puts $info [format "%08x %x" 0 0]
        incr errors
        continue
    }
    set net [$bterm getNet]
    set parity 0
    set flops {}
    set ended 0
    while {!$ended} {
        set targets [scan_targets $net $parity]
        if {[llength $targets] != 1} {
            set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
            puts "TRACE ERROR chain $chain: [llength $targets] scan loads $where"
            incr errors
            break
        }
        lassign [lindex $targets 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "TRACE ERROR chain $chain: ends at $object"
                incr errors
            }
            set ended 1
            continue
        }
        if {[dict exists $chained [$object getName]]} {
            puts "TRACE ERROR chain $chain: [$object getName] is on a chain already"
            incr errors
            break
        }
        dict set chained [$object getName] $chain
        lappend flops $object

        # SDFH has only QN, so every stage inverts.
        set parity [expr {1 - $parity}]
        set net [[$object findITerm QN] getNet]
    }
    # A broken chain keeps its row with length 0, which the bench refuses.
    if {!$ended} {
        puts $info [format "%08x %x" 0 0]
        continue
    }
    set length [llength $flops]
    puts "chain $chain: $length flops, inversion parity $parity"
    puts $table "chain $chain length $length parity $parity"
    foreach flop $flops {
        puts $table "  [$flop getName]"
    }
    puts $info [format "%08x %x" $length $parity]
}
close $table
close $info

# EVERY SCAN FLOP ON A CHAIN, ENABLED BY scan_en
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
        if {$errors < 20} {
            puts "TRACE ERROR [$inst getName] is on no chain"
        }
        incr errors
    }
    set net [[$inst findITerm SE] getNet]
    set driven 0
    while {$net ne "NULL"} {
        if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
            set driven 1
            break
        }
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$driven} {
        if {$errors < 20} {
            puts "TRACE ERROR [$inst getName]: SE is not driven from scan_en"
        }
        incr errors
    }
}
puts "scan flops $scan_flops, chained [dict size $chained]"
if {$scan_flops == 0} {
    puts "TRACE ERROR no scan flops in $netlist"
    incr errors
}
if {$errors > 0} {
    puts "TRACE FAIL: $errors errors"
    exit 1
}
puts "TRACE PASS"
