#!/bin/sh
# Four-state check of the ipm control outputs after reset
#
# Runs tb/ipm_x_check.sv in Icarus on the sources of design.json, or on the
# files given as arguments, with the kit's cell and SRAM models read in place.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${PDK_ROOT:?PDK_ROOT must name the PDK folder}"
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
work="$root/build/x_check"
mkdir -p "$work"

# Take the sources from design.json unless files are given
if [ $# -gt 0 ]; then
  sources="$*"
  includes=""
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json")).get("inc") or []))')
fi

# Compile; the cell models' edge-sensitive ifnone paths only draw warnings
echo "x_check: compiling $sources"
if ! iverilog -g2012 -DFUNCTIONAL -s ipm_x_check -o "$work/ipm_x_check.vvp" $includes \
    tb/ipm_x_check.sv $sources \
    "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    2> "$work/iverilog.log"; then
  grep -v "sorry: ifnone" "$work/iverilog.log" || true
  echo "x_check: FAIL (compile)"
  exit 1
fi

# Simulate; only a final pass line counts
echo "x_check: simulating"
vvp -n "$work/ipm_x_check.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
if [ "$(grep -v '^\S*: \$finish called' "$work/sim.log" | tail -n 1)" != "X_CHECK PASS" ]; then
  echo "x_check: FAIL"
  exit 1
fi
echo "x_check: PASS"
