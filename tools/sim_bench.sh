#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench/poppy
mkdir -p "$out"

passed=0
failed=0
number=0
while read -r line; do
  [ -z "$line" ] && continue
  number=$((number + 1))
  log="$out/run$number.log"

  # Verilator's random start becomes a random two-state start of the design
  options=()
  plusargs=()
  random_start=0
  seed=1
  for word in $line; do
    case "$word" in
      +verilator+rand+reset+2) random_start=1 ;;
      +verilator+seed+*) seed=${word#+verilator+seed+} ;;
      *) plusargs+=("$word") ;;
    esac
  done
  if [ $random_start -eq 1 ]; then
    options+=("--two-state=random:$seed" --two-state-module bet_top)
  fi

  start=$(date +%s%N)
  poppy sim -f tb/bench.f --top bet_tb --threads 1 --build-threads 3 --cache "$out/cache" \
    "${options[@]}" "${plusargs[@]}" +period_ns=1.25 > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^ *$' -e ': warning: ' -e '^poppy: note: ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e ': error' -e 'ssertion' "$log"; then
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
