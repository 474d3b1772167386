#!/bin/bash
# Hand-off views check
set -uo pipefail

root=${IPM_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cd "$root"
views=${VIEWS_CHECK_DIR:-views}
layout=${VIEWS_LAYOUT:-build/ipm}
work=${VIEWS_WORK:-build/viewsck/check}
sdc=${VIEWS_SDC:-constraints/ipm_func.sdc}
reference=${VIEWS_REFERENCE:-views/reference/ipm_abstract.txt}
tolerance=0.020
misses=0

fail() {
  echo "views-check: FAIL ($*)"
  exit 1
}
miss() {
  echo "views-check: MISS $*"
  misses=$((misses + 1))
}

# check the tools and inputs
for tool in openroad sta sed awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for name in TECH_LEF SC_LEF SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES; do
  [ -n "${!name:-}" ] || fail "$name is not set; run the check through make views-check"
done
for file in "$views/ipm.lef" "$views/ipm_slow.lib" "$views/ipm_typ.lib" "$views/ipm_fast.lib" \
  "$views/ipm_slow_min.lib" "$views/ipm_typ_min.lib" "$views/ipm_fast_min.lib" \
  "$views/ipm_slow_ocv.lib" "$views/ipm_typ_ocv.lib" "$views/ipm_fast_ocv.lib" \
  "$views/ipm_slow_ocv_min.lib" "$views/ipm_typ_ocv_min.lib" "$views/ipm_fast_ocv_min.lib" \
  "$layout/6_final.v" "$layout/parasitics/6_final/slow.spef" "$layout/parasitics/6_final/fast.spef" \
  "$sdc" "$reference" doc/plan.rst "$TECH_LEF" "$SC_LEF" $SLOW_LIB_FILES $TYP_LIB_FILES $FAST_LIB_FILES; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"
echo "views-check: views in $views, block timing from $layout"

# read a session log, passing only the lines that the check knows
# Anything else, a tool warning included, fails the check.
read_log() {
  local log=$1 known=$2
  local other
  other=$(grep -v -E "$known" "$log" | head -3)
  [ -z "$other" ] || fail "unexpected output in $log: $other"
}

# check the abstract
echo "views-check: reading $views/ipm.lef in OpenROAD"
VIEWS_DIR=$views VIEWS_REFERENCE=$reference IPM_ROOT=$root openroad -exit -no_init -no_splash -threads 4 scripts/views_check_lef.tcl \
  > "$work/lef.log" 2>&1
status=$?
grep -E "^(views-check|FAIL):" "$work/lef.log" | sed 's/^FAIL: /views-check: MISS /'
read_log "$work/lef.log" '^(views-check:|FAIL:|\[INFO ODB-0227\])'
if [ $status -ne 0 ]; then
  grep -q "^FAIL:" "$work/lef.log" || fail "OpenROAD stopped on $views/ipm.lef, see $work/lef.log"
  misses=$((misses + $(grep -c "^FAIL:" "$work/lef.log")))
fi

# derive the typical parasitics
# The flow extracts once and scales the capacitance unit for the slow and fast corners, so the
# typical corner gets the slow extraction with the nominal unit of 1 pF.
slow_spef=$layout/parasitics/6_final/slow.spef
grep -qx '\*C_UNIT 1.12 PF' <(head -20 "$slow_spef") || fail "$slow_spef does not carry the slow scale *C_UNIT 1.12 PF"
sed '1,20s/^\*C_UNIT 1.12 PF$/*C_UNIT 1 PF/' "$slow_spef" > "$work/typ.spef"

# time the block and its model at each corner
known='^(views-check:|REFERENCE|SLACK|INSERTION) '
for corner in slow typ fast; do
  case $corner in
    slow) libraries=$SLOW_LIB_FILES; spef=$slow_spef ;;
    typ) libraries=$TYP_LIB_FILES; spef=$work/typ.spef ;;
    fast) libraries=$FAST_LIB_FILES; spef=$layout/parasitics/6_final/fast.spef ;;
  esac
  cells=$(tr ' ' '\n' <<< "$libraries" | grep sg13g2_stdcell_)
  [ -n "$cells" ] || fail "no standard-cell Liberty among the $corner libraries"

  echo "views-check: $corner corner, block from $layout/6_final.v with $spef"
  VIEWS_SIDE=block VIEWS_CORNER=$corner VIEWS_CONDITIONS="ocv nominal" VIEWS_LIBRARIES="$libraries" \
    VIEWS_NETLIST=$layout/6_final.v VIEWS_SPEF=$spef VIEWS_SDC=$sdc \
    sta -no_init -no_splash -threads 4 -exit scripts/views_check_timing.tcl \
    > "$work/block_$corner.log" 2>&1 || fail "the $corner block session stopped, see $work/block_$corner.log"
  read_log "$work/block_$corner.log" "$known"
  reference=$(awk '$1 == "REFERENCE" { found[$3] = found[$3] " " $4 " " $5 " " $6 }
    END { printf "ocv {%s} nominal {%s}", found["ocv"], found["nominal"] }' "$work/block_$corner.log")
  [ "$(grep -c '^REFERENCE' "$work/block_$corner.log")" -eq 4 ] || fail "the $corner block session gave no reference arrivals"

  # time the models of each condition
  # A session reads one -max and one -min model, so the derated and nominal ones get a session each.
  for condition in ocv nominal; do
    model=$views/ipm_$corner.lib
    [ $condition = ocv ] && model=$views/ipm_${corner}_ocv.lib
    echo "views-check: $corner corner, $condition, model ${model%.lib}.lib and ${model%.lib}_min.lib in a top of its own"
    VIEWS_SIDE=model VIEWS_CORNER=$corner VIEWS_CONDITIONS=$condition VIEWS_LIBRARIES="$cells" VIEWS_DIR=$views \
      VIEWS_REFERENCE="$reference" VIEWS_WRAPPER=$work/top_$corner.v \
      sta -no_init -no_splash -threads 4 -exit scripts/views_check_timing.tcl \
      > "$work/model_${corner}_$condition.log" 2>&1 \
      || fail "the $corner $condition model session stopped, see $work/model_${corner}_$condition.log"
    read_log "$work/model_${corner}_$condition.log" "$known"
  done
  cat "$work/model_${corner}_ocv.log" "$work/model_${corner}_nominal.log" > "$work/model_$corner.log"
  block_ports=$(sed -n 's/^views-check: block session .*, \([0-9]*\) ports$/\1/p' "$work/block_$corner.log")
  model_ports=$(sed -n 's/^views-check: model session .*, \([0-9]*\) ports$/\1/p' "$work/model_$corner.log" | sort -u)
  [ -n "$block_ports" ] && [ "$block_ports" = "$model_ports" ] \
    || miss "$corner model has ${model_ports:-no} ports, the block ${block_ports:-none}"

  # compare the pairs
  # Resets have no hold check, since the constraints cut it, so both sides must give none there.
  pairs=$(awk -v tolerance=$tolerance '
    $1 == "SLACK" { slack[$4, $3, $5, $6] = $7; if (!(($3, $5, $6) in seen)) { seen[$3, $5, $6] = 1; order[++count] = $3 " " $5 " " $6 } }
    END {
      for (i = 1; i <= count; i++) {
        split(order[i], key, " ")
        block = slack["block", key[1], key[2], key[3]]
        model = slack["model", key[1], key[2], key[3]]
        check = key[3] == "max" ? "setup" : "hold"
        label = sprintf("%s %-13s %-5s %-7s", "'$corner'", key[2], check, key[1])
        if (block == "" || model == "") {
          print "MISS " label " has no figure on one side"
        } else if (block == "none" || model == "none") {
          if (block == model && key[3] == "min" && key[2] ~ /reset/) {
            print "ok   " label " no hold check on either side"
          } else {
            print "MISS " label " block " block ", model " model
          }
        } else {
          difference = model - block
          verdict = (difference > tolerance || difference < -tolerance) ? "MISS" : "ok  "
          printf "%s %s block %8.3f model %8.3f difference %+7.3f ns\n", verdict, label, block, model, difference
        }
      }
    }' "$work/block_$corner.log" "$work/model_$corner.log")
  [ -n "$pairs" ] || fail "no slack pairs at the $corner corner"
  while IFS= read -r line; do
    echo "views-check: $line"
    [[ $line == MISS* ]] && misses=$((misses + 1))
  done <<< "$pairs"

  # report the insertion delay
  awk '$1 == "INSERTION" { printf "views-check: %s %s insertion over %d registers and %d SRAMs: min %.3f ns, max %.3f ns, register mean %.3f ns\n", $2, $3, $4, $5, $6, $7, $8 }' \
    "$work/block_$corner.log"
  awk '$1 == "INSERTION" { mean[$3] = $8 } END { printf "views-check: %s mean insertion of clk less that of axil_clk: %+.3f ns\n", "'$corner'", mean["clk"] - mean["axil_clk"] }' \
    "$work/block_$corner.log"
done

if [ $misses -ne 0 ]; then
  echo "views-check: FAIL ($misses misses)"
  exit 1
fi
echo "views-check: PASS"
