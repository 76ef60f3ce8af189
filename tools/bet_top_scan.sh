#!/bin/bash
set -euo pipefail

top_netlist=$1
partition_netlist=$2
work=$3
cycles=${4:-6000}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# cell models
# the kit models the RVT cells only, so the LVT and SLVT cells take the same
# models under their own names, without a second copy of the primitives; each
# flop output gets a delay of 1 ns, so that the zero-delay clock tree of the
# netlist cannot race the shift
models=$work/cells.v
: > "$models"
for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
  sed -E 's/^([[:space:]]*)buf \((Q|QN), /\1buf #1 (\2, /' "$file" >> "$models"
  for flavour in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$file" |
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^([[:space:]]*)buf \((Q|QN), /\1buf #1 (\2, /' >> "$models"
  done
done

cat > "$work/files.f" <<EOF
$models
sim/fakeregfile_128x64.v
$partition_netlist
$top_netlist
scripts/bet_top_scan_tb.sv
EOF

poppy sim -f "$work/files.f" --top bet_top_scan_tb -nospecify --threads 4 --seed 1 +cycles="$cycles" \
  2>&1 | tee "$work/sim.log"
grep -q '^SCAN PASS' "$work/sim.log"
