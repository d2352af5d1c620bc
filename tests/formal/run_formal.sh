#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
mkdir -p "$out"
cd "$root/tests/formal" || exit 1
command -v sby >/dev/null || { echo "FORMAL FAIL: sby not found"; exit 1; }

# Each task prints DONE with its verdict, and each line below names the verdict that it must give.
# back_subst_recip: proof must pass, reach must reach a scale write, and too_wide, which asks for
# 13 edges where the schedule gives 12, must fail.
# pipe_equiv: the register slice must equal its reference (proof), reach a full slice (reach),
# and differ from a reference whose skid register takes the wrong word (broken).
status=0
while read -r job task expected; do
  sby -f -d "$out/${job}_$task" "$job.sby" "$task" > "$out/${job}_$task.log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/${job}_$task.log" | tail -1)
  if [ "$verdict" = "$expected" ]; then
    echo "ok   $job $task $verdict"
  else
    echo "bad  $job $task '${verdict:-no verdict}', expected $expected"
    status=1
  fi
done <<'JOBS'
back_subst_recip proof PASS
back_subst_recip reach PASS
back_subst_recip too_wide FAIL
pipe_equiv proof PASS
pipe_equiv reach PASS
pipe_equiv broken FAIL
JOBS

if [ $status -ne 0 ]; then
  echo "FORMAL FAIL"
  exit 1
fi
echo "FORMAL PASS"
