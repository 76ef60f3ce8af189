#!/bin/bash
set -u

failed() {
  echo "$1"
  echo "RESET PORTS FAIL"
  exit 1
}

# a design folder and the bench's own plusargs, in any order
design=rtl
plusargs=()
for argument in "$@"; do
  case $argument in
    +fall_ps=* | +rise_ps=*)
      [[ ${argument#*=} =~ ^[0-9]+$ ]] || failed "$argument: not a whole number of ps"
      plusargs+=("$argument")
      ;;
    +* | -*)
      failed "$argument: unknown option"
      ;;
    *)
      [ -d "$argument" ] || failed "$argument: no such folder"
      design=$(cd "$argument" && pwd)
      ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/reset_ports
mkdir -p "$out"

command -v poppy > /dev/null || failed "poppy: not found"

# design files by name from design.json, taken from the chosen folder
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] && [ -n "${files[0]}" ] || failed "design.json: no design files"
sources=()
for file in "${files[@]}"; do
  source=$design/$(basename "$file")
  [ -f "$source" ] || failed "$source: no such file"
  sources+=("$source")
done

label=$(basename "$design")
for plusarg in "${plusargs[@]}"; do
  label=${label}_${plusarg#+}
done
label=${label//=/_}
log=$out/$label.log
timeout 900 poppy sim --top reset_ports_tb --threads 1 --build-threads 2 --cache "$out/cache" \
  +incdir+"$design" +incdir+rtl -y sim +libext+.v \
  "${sources[@]}" sim/fakeregfile_128x64.v tests/reset_ports_tb.sv "${plusargs[@]}" > "$log" 2>&1
status=$?

grep -E '^(first reset|fall |every )' "$log"
grep -m 10 -A1 '^ERROR' "$log"
grep -E '^[0-9]+ of [0-9]+ fall points' "$log"
result=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$result" != "RESET PORTS PASS" ] || grep -q '^ERROR' "$log"; then
  failed "$label: simulator exit $status, last line '${result}', see $log"
fi
echo "RESET PORTS PASS"
