source [file join $::env(FLOW_DIR) setup.tcl]

set block [atc_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "Port scan_en drives no net."
}

# FLOP SWAP
# SDFH has the same QN output as DFFHQN, so the swap keeps the logic, and each flop keeps its
# name, size and Vt. The pin sets differ, so the instance is made anew rather than swapped.
set plain_flops {}
set kept 0
foreach inst [$block getInsts] {
    if {![atc_is_plain_flop $inst]} {
        continue
    }
    if {[atc_is_nonscan [$inst getName]]} {
        incr kept
    } else {
        lappend plain_flops $inst
    }
}

foreach inst $plain_flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
        utl::error FLW 911 "No scan flop for $name ($master_name)."
    }
    set scan_master [$db findMaster SDFHx${size}_$suffix]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "The kit has no SDFHx${size}_$suffix for $name."
    }

    set nets {}
    foreach pin_name {D CLK QN} {
        dict set nets $pin_name [[$inst findITerm $pin_name] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin_name net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin_name] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
set replaced [llength $plain_flops]

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![atc_is_nonscan [$inst getName]]} {
        utl::error FLW 913 "Register [$inst getName] ($master_name) has no scan version."
    }
}

utl::info FLW 914 "Scan flops: $replaced replaced, $kept non-scan kept."

# FULL CONSTRAINTS
# Synthesis read only the clocks. The exceptions name the new flops, so they are read now.
read_sdc $::env(FLOW_SDC_FILE)
