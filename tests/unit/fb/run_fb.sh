#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/fb/unit"
mode=check
if [ "${1:-}" = "--selftest" ]; then
    mode=selftest
    shift
fi
seeds=${1:-4}
mkdir -p "$out"

# COMPILE AND RUN
run_sources() {
    local capture=$1 fifo=$2 work=$3 runs=$4
    mkdir -p "$work"
    if ! iverilog -g2012 -o "$work/tb_fb.vvp" -s tb_fb "$root/tests/unit/fb/tb_fb.v" \
            "$capture" "$fifo" "$root/rtl/atc_sync.v" "$root/rtl/atc_reset_sync.v" \
            "$root/rtl/atc_clock_gate.v" "$root/rtl/atc_sram_256x128.v" \
            "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root/tests/models/fakeram_256x128.v" \
            > "$work/compile.log" 2>&1; then
        echo "compile failed: $(head -1 "$work/compile.log")"
        return 2
    fi

    local seed failed=0 checks=0 line first=""
    for seed in $(seq 1 "$runs"); do
        vvp -n "$work/tb_fb.vvp" +seed="$seed" > "$work/seed_$seed.log" 2>&1
        line=$(grep -E '^FB (PASS|FAIL)' "$work/seed_$seed.log")
        case "$line" in
            "FB PASS"*)
                checks=$((checks + $(echo "$line" | sed -E 's/.*: ([0-9]+) checks.*/\1/')))
                ;;
            *)
                failed=$((failed + 1))
                [ -z "$first" ] && first=$(grep -m1 -E '^FB (ERROR|FAIL)' "$work/seed_$seed.log" || echo "seed $seed gave no verdict")
                ;;
        esac
    done
    if [ "$failed" -eq 0 ]; then
        echo "$runs seeds, $checks checks, no error"
        return 0
    fi
    echo "$failed of $runs seeds failed, first: $first"
    return 1
}

# REGISTER SLICE
run_pipe() {
    local pipe=$1 work=$2 runs=$3
    mkdir -p "$work"
    if ! iverilog -g2012 -o "$work/tb_pipe.vvp" -s tb_pipe "$root/tests/unit/fb/tb_pipe.v" \
            "$pipe" "$root/rtl/atc_clock_gate.v" "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
            > "$work/compile_pipe.log" 2>&1; then
        echo "compile failed: $(head -1 "$work/compile_pipe.log")"
        return 2
    fi
    local seed failed=0 first=""
    for seed in $(seq 1 "$runs"); do
        vvp -n "$work/tb_pipe.vvp" +seed="$seed" > "$work/pipe_$seed.log" 2>&1
        if ! grep -q '^PIPE PASS' "$work/pipe_$seed.log"; then
            failed=$((failed + 1))
            [ -z "$first" ] && first=$(grep -m1 -E '^PIPE (ERROR|FAIL)' "$work/pipe_$seed.log" || echo "seed $seed gave no verdict")
        fi
    done
    if [ "$failed" -eq 0 ]; then
        echo "register slice $runs seeds, no error"
        return 0
    fi
    echo "register slice $failed of $runs seeds failed, first: $first"
    return 1
}

if [ "$mode" = check ]; then
    summary=$(run_sources "$root/rtl/atc_capture.v" "$root/rtl/atc_sample_fifo.v" "$out/design" "$seeds")
    status=$?
    pipe_summary=$(run_pipe "$root/rtl/atc_pipe.v" "$out/design" "$seeds")
    pipe_status=$?
    if [ "$status" -eq 0 ] && [ "$pipe_status" -eq 0 ]; then
        echo "run_fb: PASS, capture and FIFO $summary, $pipe_summary"
        exit 0
    fi
    echo "run_fb: FAIL, capture and FIFO $summary, $pipe_summary"
    exit 1
fi

# BAD DESIGNS
# Each copy under build/ breaks one property, and each must be rejected.
mutate() {
    python3 - "$@" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if old not in text:
    sys.exit("mutation does not apply")
open(target, "w").write(text.replace(old, new, 1))
PYTHON
}

rejected=0
total=0
try_mutant() {
    local name=$1 file=$2 old=$3 new=$4
    local work="$out/mutant_$name" capture="$root/rtl/atc_capture.v" fifo="$root/rtl/atc_sample_fifo.v"
    total=$((total + 1))
    mkdir -p "$work"
    if ! mutate "$root/rtl/$file" "$work/$file" "$old" "$new"; then
        echo "mutant $name could not be built"
        return
    fi
    [ "$file" = atc_capture.v ] && capture="$work/$file"
    [ "$file" = atc_sample_fifo.v ] && fifo="$work/$file"
    summary=$(run_sources "$capture" "$fifo" "$work" 1)
    if [ $? -eq 1 ]; then
        rejected=$((rejected + 1))
        echo "mutant $name rejected: $summary"
    else
        echo "mutant $name not rejected: $summary"
    fi
}

try_mutant lane_swap atc_capture.v \
    "stage[1][31:0], stage[0][31:0]}" "stage[0][31:0], stage[1][31:0]}"
try_mutant replay_length atc_capture.v \
    "PASS2_LAST = 10'd514" "PASS2_LAST = 10'd515"
try_mutant stream_survives_reset atc_capture.v \
    "            state <= IDLE;
            ack_q <= 1'b0;" "            if (state == STREAM)
                state <= state;
            else
                state <= IDLE;
            ack_q <= 1'b0;"
try_mutant no_full_flag atc_sample_fifo.v \
    "wire full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});" "wire full = 1'b0;"

total=$((total + 1))
mkdir -p "$out/mutant_ready_path"
if mutate "$root/rtl/atc_pipe.v" "$out/mutant_ready_path/atc_pipe.v" \
        "assign in_ready = in_ready_q;" "assign in_ready = in_ready_q | out_ready;"; then
    summary=$(run_pipe "$out/mutant_ready_path/atc_pipe.v" "$out/mutant_ready_path" 1)
    if [ $? -eq 1 ]; then
        rejected=$((rejected + 1))
        echo "mutant ready_path rejected: $summary"
    else
        echo "mutant ready_path not rejected: $summary"
    fi
else
    echo "mutant ready_path could not be built"
fi

if [ "$rejected" -eq "$total" ]; then
    echo "run_fb selftest: PASS, $rejected of $total bad designs rejected"
    exit 0
fi
echo "run_fb selftest: FAIL, $rejected of $total bad designs rejected"
exit 1
