#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
mkdir -p "$out"
cd "$root/tests/formal" || exit 1
command -v sby >/dev/null || { echo "FORMAL FAIL: sby not found"; exit 1; }

# Each task prints DONE with its verdict. proof must pass, reach must reach a scale write, and
# too_wide, which asks for 13 edges where the schedule gives 12, must fail.
status=0
for task in proof reach too_wide; do
  sby -f -d "$out/back_subst_recip_$task" back_subst_recip.sby "$task" > "$out/$task.log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  case "$task:$verdict" in
    proof:PASS|reach:PASS|too_wide:FAIL) echo "ok   $task $verdict" ;;
    *) echo "bad  $task '${verdict:-no verdict}'"; status=1 ;;
  esac
done

if [ $status -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
echo "FORMAL PASS"
