#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
grade=()
# the faster grade's RTL: ./tb/run.sh 900
if [ $# -gt 0 ]; then
  build=build/bench_$1
  grade=(+define+BET_GRADE_$1=1 rtl/bet_sat_add.sv)
fi
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module bet_tb "${grade[@]}" -f tb/bench.f --Mdir "$build/obj" -j 3 -O3 \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vbet_tb" ]; then
  grep -m 20 -e '%Error' -e 'error:' "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

period=1.25
if [ $# -gt 0 ]; then
  period=$(awk "BEGIN { printf \"%.3f\", 1000 / $1 }")
fi

# a run passes on a last line of BENCH PASS, with no failure printed before it
passed=0
failed=0
number=0
while read -r line; do
  [ -z "$line" ] && continue
  number=$((number + 1))
  log="$build/run$number.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/Vbet_tb" $line +period_ns=$period > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=fail
  fi
  printf '%-4s %3d.%03d s  %s: %s\n' "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000)) "$line" "$last"
done < tb/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
