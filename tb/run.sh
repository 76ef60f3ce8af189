#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module bet_tb -f tb/bench.f --Mdir "$build/obj" -j 3 -O3 \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vbet_tb" ]; then
  grep -m 20 -e '%Error' -e 'error:' "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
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
  "$build/obj/Vbet_tb" $line +period_ns=1.25 > "$log" 2>&1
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
