#!/bin/bash
# ipm power ratios
set -euo pipefail

root=${IPM_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cd "$root"
build=${IPM_BUILD:-build/ipm}
stage_wanted=${OWN_STAGE:-}
work=${POWER_WORK:-build/own/power}

# limits in percent of full load
# The release limits fail the check, and the specification's are only reported beside them.
idle_limit=${POWER_IDLE_LIMIT:-7}
burst_limit=${POWER_BURST_LIMIT:-35}
idle_specification=15
burst_specification=40

fail() {
  echo "power-ratio: FAIL ($*)"
  exit 1
}

# check the limits
[[ $idle_limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "idle limit $idle_limit is not a number"
[[ $burst_limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "burst limit $burst_limit is not a number"

# check the tools and views
for tool in verilator yosys openroad make awk sha1sum; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
views=$PDK_ROOT/ihp-sg13g2/libs.ref
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
sram_models="$views/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $views/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# pick the bench
# POWER_BENCH_ROOT names a patched copy of the sources, whose bench is built and run in the copy
# so that it reads the copy's own test cases.
bench_root=${POWER_BENCH_ROOT:-}
bench=tb/ipm_tb.sv
if [ -n "$bench_root" ]; then
  [ -d "$bench_root/tests/cases" ] || fail "$bench_root holds no tests/cases"
  bench_root=$(cd "$bench_root" && pwd)
  bench=$bench_root/tb/ipm_tb.sv
  case $work in
    /*) ;;
    *) work=$root/$work ;;
  esac
  echo "power-ratio: bench $bench, run in $bench_root"
fi
for file in $sram_models "$PLATFORM_DIR/setRC.tcl" constraints/ipm_func.sdc "$bench"; do
  [ -r "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# pick the netlist
# A design named on the command line comes first. OWN_STAGE=final takes the final netlist of the
# build folder and fails without it, else the latest stage there is used.
design=${1:-}
spef=${2:-}
final_spef=$build/parasitics/6_final/slow.spef
if [ -n "$design" ]; then
  stage=given
elif [ "$stage_wanted" = final ] || [ -e "$build/6_final.v" ]; then
  design=$build/6_final.v
  stage=final
  [ -s "$design" ] || fail "$design is missing or empty"
  [ -s "$final_spef" ] || fail "$design has no extraction $final_spef beside it"

  # set the slow extraction back to nominal
  # The flow extracts once with the kit's nominal rules and writes the slow corner with the
  # capacitance unit scaled to 1.12 pF. Power is reported at the typical corner, so the unit is
  # set back to 1 pF, which is the nominal extraction that the typical Liberty goes with.
  grep -qx '\*C_UNIT 1.12 PF' <(head -20 "$final_spef") \
    || fail "$final_spef does not carry the slow scale *C_UNIT 1.12 PF"
  spef=$work/typ.spef
  sed '1,20s/^\*C_UNIT 1.12 PF$/*C_UNIT 1 PF/' "$final_spef" > "$spef"
  echo "power-ratio: typical parasitics $spef from $final_spef"
elif [ -n "$stage_wanted" ]; then
  fail "OWN_STAGE=$stage_wanted is not a stage that this script reads"
elif [ -e "$build/3_place.odb" ]; then
  design=$build/3_place.odb
  stage=placed
elif [ -e "$build/1_synth.v" ]; then
  design=$build/1_synth.v
  stage=synthesized
else
  fail "$build holds no 6_final.v, 3_place.odb or 1_synth.v"
fi
[ -s "$design" ] || fail "$design is missing or empty"
[ -z "$spef" ] || [ -s "$spef" ] || fail "$spef is missing or empty"
echo "power-ratio: $stage netlist $design${spef:+ with $spef}"

# write the netlist of a database
netlist=$design
if [ "${design##*.}" = odb ]; then
  netlist=$work/netlist.v
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init -no_splash -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "$design does not read, see $work/write_netlist.log"
fi

# model the cells from Liberty
# Internal nets of the models are kept out of the trace, so that the SAIF holds cell pins and nets.
yosys -q -p "read_liberty -ignore_miss_func $views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $work/cells_liberty.v" > "$work/cells.log" 2>&1 || fail "yosys cannot model the cells"
awk '
  /^module / { split("", ports) }
  /^  (input|output|inout) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
  /^  (wire|reg) / {
    name = $NF; sub(/;$/, "", name)
    if (!(name in ports)) {
      print "  /* verilator tracing_off */ " substr($0, 3) " /* verilator tracing_on */"
      next
    }
  }
  { print }
' "$work/cells_liberty.v" > "$work/cells.v"

# build the bench on the netlist
# The netlist is verilated as a block of its own. Verilated together with the traced netlist, the
# testbench's forked tasks with delays stop Verilator 5.046 in V3Localize, and -fno-gate avoids
# that only at about nine times the run time.
# The testbench coroutines are compiled without optimization, because one of them is a single
# function of over 100,000 lines that takes minutes at -O1 and runs only once.
sources="scripts/power/bench.vlt $work/cells.v scripts/power/sg13g2_slgcp_1.v $sram_models $netlist $bench
  scripts/power/bench_main.cpp"
options="--cc --exe --hierarchical --timing --trace-saif --trace-underscore --timescale 1ns/1ps -DFUNCTIONAL
  --verilate-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN
  --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000"
key=$( (cat $sources; echo $options; verilator --version) | sha1sum | cut -d' ' -f1)
obj=$work/obj
if [ -x "$obj/bench" ] && [ "$(cat "$obj/key" 2> /dev/null)" = "$key" ]; then
  echo "power-ratio: bench already built for this netlist"
else
  echo "power-ratio: verilating $netlist"
  rm -rf "$obj"
  start=$SECONDS
  verilator $options --Mdir "$obj" --top-module ipm_tb --prefix Vbench -o bench $sources > "$work/verilate.log" 2>&1 \
    || { grep -m 10 "%Error" "$work/verilate.log"; fail "verilator stopped, see $work/verilate.log"; }
  coroutines=$(cd "$obj" && grep -l "^VlCoroutine" Vbench___024root__*.cpp | sed 's/\.cpp$//')
  list() { sed -n "/^$1 +=/,/^\$/p" "$obj/Vbench_classes.mk" | grep -v "+=" | tr -d '\\ ' | grep -v '^$' || true; }
  fast=$(list VM_CLASSES_FAST | grep -vxF "$coroutines" | tr '\n' ' ')
  slow="$(list VM_CLASSES_SLOW | tr '\n' ' ') $(echo $coroutines)"
  echo "power-ratio: compiling with 4 jobs"
  make -C "$obj/Vipm" -f Vipm.mk -j 4 VM_PREFIX=Vipm OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1 \
    || { tail -5 "$work/make.log"; fail "the netlist block does not compile, see $work/make.log"; }
  make -C "$obj" -f Vbench.mk -j 4 VM_CLASSES_FAST="$fast" VM_CLASSES_SLOW="$slow" \
    OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 bench >> "$work/make.log" 2>&1 \
    || { tail -5 "$work/make.log"; fail "the bench does not compile, see $work/make.log"; }
  echo "$key" > "$obj/key"
  echo "power-ratio: bench built in $((SECONDS - start)) s"
fi

# find the steady window of a run
# The idle run marks its window with FIGURE lines. Other runs use the span from the end of their
# first output frame to the end of their last, which leaves out the first frame's fill.
window() {
  awk '
    /^\[0\] test .* clk period/ { period = $(NF - 1) }
    /^FIGURE idle_start_ns / { idle_from = $3 }
    /^FIGURE idle_end_ns / { idle_to = $3 }
    /^\[[0-9]+\] output frame [0-9]+ of .* matches/ {
      cycle = substr($1, 2, length($1) - 2)
      if (frames++ == 0) first = cycle
      last = cycle
    }
    END {
      if (idle_to > idle_from) printf "%.0f %.0f\n", idle_from * 1000, idle_to * 1000
      else if (frames >= 2 && period > 0) printf "%.0f %.0f\n", first * period * 1000, last * period * 1000
    }
  ' "$1"
}

run_bench() {
  if [ -n "$bench_root" ]; then
    (cd "$bench_root" && "$obj/bench" "$@")
  else
    "$obj/bench" "$@"
  fi
}

passed() {
  grep -q "^BENCH PASS$" "$1" && ! grep -q "BENCH FAIL" "$1"
}

# simulate each run twice, first to find its window and then to trace it
runs="workload idle burst25"
declare -A power
for run in $runs; do
  log=$work/$run.log
  start=$SECONDS
  run_bench +test=$run > "$log" 2>&1 || true
  passed "$log" || { grep -m 3 "BENCH FAIL\|Error" "$log" || true; fail "+test=$run does not pass on the netlist, see $log"; }
  read -r from to <<< "$(window "$log")" || true
  [ -n "${to:-}" ] || fail "+test=$run gives no steady window, see $log"
  echo "power-ratio: $run passes, window $((from / 1000000)) to $((to / 1000000)) us"

  saif=$work/$run.saif
  rm -f "$saif"
  run_bench +test=$run +saif_file="$saif" +saif_from_ps="$from" +saif_to_ps="$to" > "$log.saif" 2>&1 || true
  passed "$log.saif" || fail "+test=$run does not pass with tracing, see $log.saif"
  cmp -s <(grep "^\[" "$log") <(grep "^\[" "$log.saif") || fail "+test=$run differs between its two passes"
  read -r opened closed <<< "$(awk '/^SAIF window / { print $3, $4 }' "$log.saif")" || true
  [ -n "${closed:-}" ] && [ -s "$saif" ] || fail "+test=$run wrote no SAIF"

  # Verilator gives the end time as the duration, so the window length is put in its place.
  sed -i "0,/^(DURATION /s/^(DURATION .*/(DURATION $((closed - opened)))/" "$saif"
  echo "power-ratio: $run traced in $((SECONDS - start)) s"

  # report standard-cell power
  POWER_DESIGN=$design POWER_SPEF=$spef POWER_SDC=constraints/ipm_func.sdc POWER_SAIF=$saif \
    openroad -exit -no_init -no_splash -threads 4 scripts/power/report.tcl > "$work/$run.power.log" 2>&1 || true
  grep "^power-ratio:" "$work/$run.power.log" || true
  read -r cells macro <<< "$(awk '/^POWER / { print $3, $5 }' "$work/$run.power.log")" || true
  [ -n "${macro:-}" ] || fail "no power for $run, see $work/$run.power.log"
  power[$run]=$cells
  echo "power-ratio: $run standard cells $cells mW, SRAM macros $macro mW (not counted)"
done

# compare with full load
over=
ratio() {
  local name=$1 value=$2 limit=$3 specification=$4
  local percent
  percent=$(awk -v part="$value" -v full="${power[workload]}" 'BEGIN { printf "%.2f", 100 * part / full }')
  if awk -v part="$value" -v full="${power[workload]}" -v limit="$limit" 'BEGIN { exit !(100 * part / full > limit) }'; then
    echo "power-ratio: $name $percent% of full load, over the $limit% release limit (specification $specification%)"
    over+="${over:+; }$name $percent% of full load, over the $limit% limit"
  else
    echo "power-ratio: $name $percent% of full load, release limit $limit% (specification $specification%)"
  fi
}
awk -v full="${power[workload]}" 'BEGIN { exit !(full > 0) }' || fail "full-load power is not positive"
echo "power-ratio: standard-cell power on the $stage netlist, typical corner"
printf "power-ratio:   %-10s %10s\n" run mW
for run in $runs; do
  printf "power-ratio:   %-10s %10.4f\n" "$run" "${power[$run]}"
done
ratio idle "${power[idle]}" "$idle_limit" "$idle_specification"
ratio burst25 "${power[burst25]}" "$burst_limit" "$burst_specification"
[ -z "$over" ] || fail "$over"
echo "power-ratio: PASS"
