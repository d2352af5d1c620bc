#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/tuner/unit"
mkdir -p "$out"
rm -f "$out/vectors.hex" "$out/tb.vvp" "$out/sim.log"

python3 "$root/tests/unit/tuner/gen_vectors.py" "$@" "$out/vectors.hex"

cd "$root"
iverilog -g2005 -Wall -o "$out/tb.vvp" -s tb_tuner_search \
    tests/unit/tuner/tb_tuner_search.v \
    rtl/atc_tuner_search.v \
    rtl/atc_sram_256x64.v \
    rtl/atc_reset_sync.v \
    tests/models/fakeram_256x64.v

vvp -n "$out/tb.vvp" +vectors="$out/vectors.hex" > "$out/sim.log"
tail -n 3 "$out/sim.log"
grep -q "^TUNER UNIT PASS" "$out/sim.log"
