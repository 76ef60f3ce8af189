#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RESET_X_BUILD:-build/reset_x}
mkdir -p "$out"

options=(--top reset_x_tb --threads 1 --build-threads 2 --cache "$out/cache")
sources=()

if [ $# -eq 0 ]; then
  label=rtl
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  options+=(+incdir+rtl -y sim +libext+.v)
else
  label=netlist
  for netlist in "$@"; do
    if [ ! -f "$netlist" ]; then
      echo "$netlist: no such netlist"
      echo "reset_x: FAIL"
      exit 1
    fi
  done
  cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  if [ ! -d "$cells" ]; then
    echo "no cell models in $cells"
    echo "reset_x: FAIL"
    exit 1
  fi

  # The kit has models of its RVT cells alone. The LVT and SLVT cells have the
  # same functions, so renamed copies of the RVT models stand in for them.
  models=$out/cells
  mkdir -p "$models"
  kit_models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v)
  for flavour in L SL; do
    for model in "${kit_models[@]}"; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$models/$(basename "$model" .v)_$flavour.v"
    done
  done
  sources=("$@" "${kit_models[@]}" "$models"/*.v sim/fakeregfile_128x64.v)
  options+=(-nospecify)
fi

log=$out/$label.log
poppy sim "${options[@]}" "${sources[@]}" tests/reset_x_tb.sv > "$log" 2>&1
status=$?
result=$(grep '^RESET X' "$log" | tail -1)
echo "$label: ${result:-no result, see $log}"
if [ $status -ne 0 ] || [[ "$result" != "RESET X PASS"* ]]; then
  echo "reset_x: FAIL"
  exit 1
fi
echo "reset_x: PASS"
