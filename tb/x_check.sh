#!/bin/sh
# Four-state check of the ipm control outputs after reset
#
# Runs tb/ipm_x_check.sv in Icarus on the sources of design.json, or on the
# files given as arguments, with the kit's cell and SRAM models read in place.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work="$root/build/tb/x_check"

fail() {
  echo "x_check: FAIL ($*)"
  exit 1
}

# Check the tools and the kit
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
models="$lib/sg13g2_stdcell/verilog/sg13g2_udp.v
  $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for file in $models; do
  [ -r "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# Take the sources from design.json unless files are given
if [ $# -gt 0 ]; then
  sources="$*"
  includes=""
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json does not read"
  includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json")).get("inc") or []))')
fi
[ -n "$sources" ] || fail "no source files"

# Compile
# The cell models' edge-sensitive ifnone paths and Icarus's notes on constant selects in always_* blocks only
# draw "sorry" lines, so they are left out of what is shown.
echo "x_check: compiling $(echo $sources | wc -w) files in Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -s ipm_x_check -o "$work/ipm_x_check.vvp" $includes \
    tb/ipm_x_check.sv $sources $models > "$work/iverilog.log" 2>&1; then
  grep -v "sorry: ifnone\|sorry: constant selects" "$work/iverilog.log" | sort -u | sort -t: -k1,1 -k2,2n || true
  fail "Icarus cannot compile the design, see $work/iverilog.log"
fi

# Simulate; only a final pass line counts
echo "x_check: simulating"
vvp -n "$work/ipm_x_check.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
if [ "$(grep -v '^\S*: \$finish called' "$work/sim.log" | tail -n 1)" != "X_CHECK PASS" ]; then
  fail "see $work/sim.log"
fi
echo "x_check: PASS"
