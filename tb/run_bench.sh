#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/tb/bench${BENCH_ROTATION_UNITS:+_units$BENCH_ROTATION_UNITS}}

# The sign-off bench in design.json holds these twelve, the most it takes.
runs="+test=workload
+test=packets
+test=reset_traffic
+test=reset_min
+test=low_signal
+test=stale_scrub
+test=second_review
+test=arm
+test=after_reset
+test=reset_min +seed=2
+test=packets +seed=3
+test=ready"

# The sign-off configuration adds these as an extra bench, which the gate-level runs skip,
# because the shift run has no meaning on a netlist with stitched chains. The output buffer runs
# are here because the main bench is full.
extra_runs="+test=ready +seed=2
+test=shift
+test=buffers
+test=arm_held
+test=reset_held
+test=tc_room
+test=refit_end_reset
+test=refit_held"
if [ "${BENCH_EXTRA:-1}" = 1 ]; then
  runs="$runs
$extra_runs"
fi

# Runs named on the command line replace the lists, one run per argument.
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
fi

mkdir -p "$out"
cd "$root" || exit 1

# VECTORS
# The expected values come from the unit models, so they are written again before every build.
python3 -B model/gen_cases.py > "$out/cases.log" || { cat "$out/cases.log"; echo "CASES FAILED"; exit 1; }

# BUILD
# BENCH_ROTATION_UNITS=2 builds the block with two rotation units. The bench may not override the
# block's parameters, so the top is compiled from a copy with another default.
sources=$(ls rtl/*.v)
if [ -n "${BENCH_ROTATION_UNITS:-}" ]; then
  sed "s/parameter ROTATION_UNITS = 1\$/parameter ROTATION_UNITS = $BENCH_ROTATION_UNITS/" \
    rtl/cootehill_atc.v > "$out/cootehill_atc.v"
  grep -q "parameter ROTATION_UNITS = $BENCH_ROTATION_UNITS\$" "$out/cootehill_atc.v" ||
    { echo "BUILD FAILED: ROTATION_UNITS not set"; exit 1; }
  sources="$(echo "$sources" | grep -v '^rtl/cootehill_atc.v$') $out/cootehill_atc.v"
fi
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_cootehill_atc --Mdir "$out/obj" -o tb_cootehill_atc \
  tb/tb_cootehill_atc.sv $sources tests/models/*.v > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$out/build.log"
  echo "BUILD FAILED"
  exit 1
fi

# RUNS
rm -f "$out/failed"
total_start=$(date +%s.%N)
echo "$runs" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/tb_cootehill_atc" $plusargs +period_ns=1.0 > "$out/$name.log" 2>&1
  end=$(date +%s.%N)
  # Verilator's own report after $finish and the FIGURE lines are not the verdict.
  verdict=$(grep -v '^- \|^FIGURE ' "$out/$name.log" | grep . | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|%Fatal\|file not found" "$out/$name.log"; then
    verdict="FAIL: $(grep -m1 "BENCH FAIL\|%Error\|%Fatal\|file not found" "$out/$name.log" || echo "$verdict")"
    touch "$out/failed"
  fi
  printf '%-24s %6.2f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$verdict"
  grep "^FIGURE" "$out/$name.log"
done
total_end=$(date +%s.%N)
printf 'total %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
if [ -e "$out/failed" ]; then
  rm -f "$out/failed"
  exit 1
fi
