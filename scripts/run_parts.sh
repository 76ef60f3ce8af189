#!/usr/bin/env bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 LOG_FOLDER CORES TARGET:CORES[:AFTER[+AFTER]]..." >&2
  exit 2
fi
logs=$1
budget=$2
shift 2
make_command=${MAKE:-make}
mkdir -p "$logs"

declare -A cores after state started seconds part_of_pid
parts=()
for argument in "$@"; do
  IFS=: read -r part part_cores prerequisites <<< "$argument"
  if [ -z "$part_cores" ] || [ "$part_cores" -gt "$budget" ]; then
    echo "$part: takes ${part_cores:-no} cores of $budget" >&2
    exit 2
  fi
  parts+=("$part")
  cores[$part]=$part_cores
  after[$part]=${prerequisites//+/ }
  state[$part]=waiting
done
for part in "${parts[@]}"; do
  for prerequisite in ${after[$part]}; do
    if [ -z "${state[$prerequisite]:-}" ]; then
      echo "$part: waits for $prerequisite, which is not a part" >&2
      exit 2
    fi
  done
done
free=$budget

clock() {
  date +%T
}

# a part starts once all it waits for has passed and its cores are free, and
# is skipped when one of those did not pass
start_ready() {
  local part prerequisite ready
  for part in "${parts[@]}"; do
    [ "${state[$part]}" = waiting ] || continue
    ready=yes
    for prerequisite in ${after[$part]}; do
      case ${state[$prerequisite]} in
        passed) ;;
        failed | skipped) ready=never ;;
        *) [ $ready = yes ] && ready=no ;;
      esac
    done
    if [ $ready = never ]; then
      state[$part]=skipped
      echo "$(clock) $part skipped: ${after[$part]} did not pass"
    elif [ $ready = yes ] && [ "${cores[$part]}" -le $free ]; then
      free=$((free - cores[$part]))
      started[$part]=$(date +%s)
      $make_command -k "$part" CI_JOBS="${cores[$part]}" > "$logs/$part.log" 2>&1 < /dev/null &
      part_of_pid[$!]=$part
      state[$part]=running
      echo "$(clock) $part started on ${cores[$part]} cores, log $logs/$part.log"
    fi
  done
}

running() {
  local part count=0
  for part in "${parts[@]}"; do
    [ "${state[$part]}" = running ] && count=$((count + 1))
  done
  echo $count
}

# each part's log is printed when it ends, whole if short and else its tail
start_ready
while [ "$(running)" -gt 0 ]; do
  wait -n -p finished
  status=$?
  part=${part_of_pid[$finished]:-}
  [ -n "$part" ] || continue
  free=$((free + cores[$part]))
  seconds[$part]=$(( $(date +%s) - started[$part] ))
  lines=40
  if [ $status -eq 0 ]; then
    state[$part]=passed
    echo "$(clock) $part passed in ${seconds[$part]} s"
  else
    state[$part]=failed
    lines=150
    echo "$(clock) $part FAILED with exit $status after ${seconds[$part]} s"
  fi
  if [ "$(wc -l < "$logs/$part.log")" -gt $lines ]; then
    echo "  last $lines lines of $logs/$part.log:"
  fi
  tail -n $lines "$logs/$part.log" | sed "s/^/  $part | /"
  start_ready
done

passed=0
failed=0
echo
printf '%-28s %-8s %5s %s\n' part result cores seconds
for part in "${parts[@]}"; do
  printf '%-28s %-8s %5s %s\n' "$part" "${state[$part]}" "${cores[$part]}" "${seconds[$part]:--}"
  if [ "${state[$part]}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
