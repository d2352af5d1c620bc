#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/own/scan"
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
netlist="$root/build/flow/results/asap7/cootehill_atc/base/6_final.v"
mode=check
while [ $# -gt 0 ]; do
    case "$1" in
        --selftest) mode=selftest ;;
        --netlist) netlist=${2:-}; shift ;;
        *) echo "usage: run_scan.sh [--selftest] [--netlist FILE]"; exit 2 ;;
    esac
    shift
done
if [ ! -f "$netlist" ]; then
    echo "run_scan: FAIL, no netlist at '$netlist'"
    exit 1
fi

# TRACE
# Finds each chain's flops, in order, and its inversion parity from the netlist itself.
trace() {
    local design=$1 work=$2
    mkdir -p "$work"
    SCAN_NETLIST="$design" SCAN_OUT="$work" openroad -exit -no_init -no_splash -threads 1 \
        "$root/tests/scan/trace_chains.tcl" > "$work/trace.log" 2>&1
    local status=$?
    grep -E '^(chain [0-9]|scan flops|TRACE ERROR)' "$work/trace.log" | head -20
    grep -E '^TRACE (PASS|FAIL)' "$work/trace.log" || echo "TRACE FAIL: no verdict, see $work/trace.log"
    return $status
}

# SIMULATE
# The kit's models exist for RVT only, so a copy of the netlist is mapped to the RVT names. The
# flops come from tests/scan/models, which add the clock-to-output delay that the kit's lack.
simulate() {
    local design=$1 chains=$2 work=$3
    mkdir -p "$work"
    if ! iverilog -g2012 -o "$work/tb_scan.vvp" -s tb_scan \
            -y "$root/tests/scan/models" -y "$root/tests/models" \
            "$root/tests/scan/tb_scan.v" "$design" \
            "$kit_cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit_cells/empty.v" \
            > "$work/compile.log" 2>&1; then
        echo "compile failed: $(grep -v 'sorry:' "$work/compile.log" | head -1)"
        return 2
    fi
    vvp -n "$work/tb_scan.vvp" +chains="$chains" > "$work/sim.log" 2>&1
    grep -E '^(chain [0-9]|SCAN ERROR)' "$work/sim.log" | head -20
    local verdict
    verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
    echo "${verdict:-SCAN FAIL: no verdict, see $work/sim.log}"
    case "$verdict" in
        "SCAN PASS"*) return 0 ;;
        *) return 1 ;;
    esac
}

work="$out/$(basename "$netlist" .v)"
mkdir -p "$work"
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/netlist_rvt.v"

if [ "$mode" = check ]; then
    if trace "$netlist" "$work" && simulate "$work/netlist_rvt.v" "$work/chains.hex" "$work/sim"; then
        echo "run_scan: PASS"
        exit 0
    fi
    echo "run_scan: FAIL"
    exit 1
fi

# SELFTEST
# The middle flop of the longest chain gets its scan input tied low. The flush with the good
# netlist's chain table must fail, and so must the trace of the broken netlist.
if ! trace "$netlist" "$work" > /dev/null; then
    echo "run_scan: FAIL, the netlist to break does not trace"
    exit 1
fi
victim=$(awk '
    /^chain/ { chain = $2; length_of[chain] = $4; next }
    { names[chain, ++count[chain]] = $1 }
    END {
        best = -1
        for (c in length_of) if (best < 0 || length_of[c] > length_of[best]) best = c
        print names[best, int((count[best] + 1) / 2)]
    }' "$work/chains.txt" | sed 's/\\\([][]\)/\1/g')
broken="$out/broken_chain"
mkdir -p "$broken"
VICTIM="$victim" perl -0pe 's/((?:^|\s)\\?\Q$ENV{VICTIM}\E\s*\((?:(?!\);).)*?\.SI\()[^()]*\)/${1}1'"'"'b0)/s' \
    "$work/netlist_rvt.v" > "$broken/netlist_rvt.v"
if cmp -s "$work/netlist_rvt.v" "$broken/netlist_rvt.v"; then
    echo "run_scan: FAIL, no scan input found on $victim"
    exit 1
fi
echo "scan input of $victim tied low"

caught=0
simulate "$broken/netlist_rvt.v" "$work/chains.hex" "$broken/sim"
[ $? -eq 1 ] && caught=$((caught + 1))
trace "$broken/netlist_rvt.v" "$broken/trace"
[ $? -ne 0 ] && caught=$((caught + 1))
if [ "$caught" -eq 2 ]; then
    echo "run_scan: PASS, the broken chain failed both the flush and the trace"
    exit 0
fi
echo "run_scan: FAIL, the broken chain was caught by $caught of 2 checks"
exit 1
