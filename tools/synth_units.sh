#!/bin/bash
# Synthesis of a source tree with its units kept apart, for cell counts by
# unit: tools/synth.tcl with set_keep_hierarchy on each unit that the tree
# holds and the cell usage by module. usage: tools/synth_units.sh TREE OUT
set -e
tree=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
units=""
for unit in bss_search bss_tracker bss_rejoin bss_correlator bss_read_arb bss_quality bss_combiner bss_ring; do
  if grep -q "rtl/$unit.sv" "$tree/design.json"; then units="$units $unit"; fi
done
sed -e "s/^read_rtl -top/set_keep_hierarchy$units\nread_rtl -top/" -e 's/report_cell_usage -flat/report_cell_usage/' \
  "$tree/tools/synth.tcl" > "$out/units.tcl"
grep -q '^set_keep_hierarchy' "$out/units.tcl" || { echo "FAIL synth units: no read_rtl line in $tree/tools/synth.tcl"; exit 1; }
cd "$tree"
python3 flow/design_sources.py design.json "$out/sources.tcl"
timeout 1800 gatesyn "$out/units.tcl" "$out/sources.tcl" flow/constraints/func.sdc "$out/bangkok_bss.v" "$out" \
  > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
