#!/bin/sh
set -e

simulator=${1:-verilator}
plusarg=${2:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out=$root/build/top/smoke_$simulator${plusarg:+_refit}
mkdir -p "$out"
cd "$root"

sources="$rtl_dir/*.v tests/models/*.v tests/unit/top/tb_top_smoke.sv"

case $simulator in
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module tb_top_smoke -Mdir "$out" -o smoke $sources > "$out/build.log" 2>&1 ||
            { tail -20 "$out/build.log"; echo "SMOKE FAIL (build)"; exit 1; }
        "$out/smoke" $plusarg > "$out/run.log" 2>&1 || true
        ;;
    icarus)
        iverilog -g2012 -o "$out/smoke.vvp" -s tb_top_smoke $sources > "$out/build.log" 2>&1 ||
            { tail -20 "$out/build.log"; echo "SMOKE FAIL (build)"; exit 1; }
        vvp -n "$out/smoke.vvp" $plusarg > "$out/run.log" 2>&1 || true
        ;;
    coef)
        iverilog -g2012 -o "$out/coef.vvp" -s tb_coef_store tests/unit/top/tb_coef_store.sv \
            "$rtl_dir/atc_coef_store.v" "$rtl_dir/atc_pipe.v" "$rtl_dir/atc_clock_gate.v" \
            "$rtl_dir/atc_sram_64x256.v" tests/models/fakeram7_64x256.v \
            tests/models/ICGx1_ASAP7_75t_R.v > "$out/build.log" 2>&1 ||
            { tail -20 "$out/build.log"; echo "COEF STORE FAIL (build)"; exit 1; }
        vvp -n "$out/coef.vvp" > "$out/run.log" 2>&1 || true
        grep ERROR "$out/run.log" || true
        tail -n 3 "$out/run.log" | grep -q '^COEF STORE PASS$' || { echo "verdict: FAIL (coef)"; exit 1; }
        echo "verdict: PASS (coef)"
        exit 0
        ;;
    *)
        echo "usage: $0 [verilator|icarus|coef] [+refit]"
        exit 2
        ;;
esac

grep -v '^-' "$out/run.log" | grep -v 'finish called' || true
tail -n 5 "$out/run.log" | grep -q '^SMOKE PASS$' || { echo "verdict: FAIL ($simulator)"; exit 1; }
echo "verdict: PASS ($simulator)"
