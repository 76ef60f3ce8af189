#!/bin/bash
set -euo pipefail
design=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
include=$5
shift 5

# eqcheck refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
libs=$(tclsh <<< "source flow/$design/setup.tcl; puts [concat \$slow_libs \$macro_libs]")
libs=$(realpath $libs)
tap=$(tclsh <<< "source flow/$design/setup.tcl; puts \$tapcell_master")
lib_flags=$(printf -- '--lib %s ' $libs)

defines=()
for name in ${RTL_DEFINES:-}; do
  defines+=(-D "$name")
done
gatesyn ref --top "$design" $lib_flags --remove-port scan_out -I "$include" "${defines[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
tools/remove_ports.py "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# an x of the reference may take any value only where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
quoted=$(printf "'%s', " $libs)
sed -e "s|@TOP@|$design|g" \
    -e "s|@LIBS@|${quoted%, }|" \
    -e "s|@IGNORED@|'$tap'|" \
    -e "s|@THREADS@|${THREADS:-6}|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    tools/equiv.job.in > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
