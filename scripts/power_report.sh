#!/bin/bash
# ipm power report
set -euo pipefail

root=${IPM_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cd "$root"
build=${IPM_BUILD:-build/ipm}
stage_wanted=${OWN_STAGE:-}
activity=${POWER_ACTIVITY:-build/own/power}
work=${POWER_REPORT_WORK:-build/own/power_report}
runs="workload idle burst25"
sessions="typ:workload typ:idle typ:burst25 slow:workload fast:workload"
start=$SECONDS

fail() {
  echo "power-report: FAIL ($*)"
  exit 1
}

# limits in mW
# The workload limit is the release's and holds cells and SRAM macros together at the typical corner.
spare_limit=0.05
workload_limit=${POWER_WORKLOAD_LIMIT:-34.0}
[[ $workload_limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "workload limit $workload_limit is not a number"

# check the tools and views
for tool in sta awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
views=$PDK_ROOT/ihp-sg13g2/libs.ref
for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C; do
  [ -r "$views/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib" ] || fail "no cell Liberty for $corner"
done
for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C; do
  [ -r "$views/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib" ] || fail "no SRAM Liberty for $corner"
done
sdc=constraints/ipm_func.sdc
[ -r "$sdc" ] || fail "$sdc is missing"

# pick the final netlist and its extraction
case "$stage_wanted" in
  final | "") ;;
  *) fail "OWN_STAGE=$stage_wanted: the report reads the final layout only" ;;
esac
design=$build/6_final.v
[ -s "$design" ] || fail "$design is missing or empty"
declare -A spef=([slow]=$build/parasitics/6_final/slow.spef [fast]=$build/parasitics/6_final/fast.spef
  [typ]=$activity/typ.spef)
declare -A scale=([slow]=1.12 [fast]=0.88 [typ]=1)
for corner in slow fast typ; do
  [ -s "${spef[$corner]}" ] || fail "${spef[$corner]} is missing or empty"
  grep -qx "\*C_UNIT ${scale[$corner]} PF" <(head -20 "${spef[$corner]}") \
    || fail "${spef[$corner]} does not carry *C_UNIT ${scale[$corner]} PF"
done
[ "${spef[typ]}" -nt "${spef[slow]}" ] || fail "${spef[typ]} is older than ${spef[slow]}"
echo "power-report: final netlist $design"
echo "power-report: parasitics ${spef[typ]} (typical, from the slow extraction), ${spef[slow]}, ${spef[fast]}"

# check the activity of each run
# make power-ratio simulates every run once with tracing and leaves its SAIF, log and
# typical power in its own folder, which every corner here reads.
declare -A window ratio_cells
for run in $runs; do
  saif=$activity/$run.saif
  [ -s "$saif" ] || fail "$saif is missing or empty"
  [ "$saif" -nt "$design" ] || fail "$saif is older than $design"
  grep -q "^BENCH PASS$" "$activity/$run.log.saif" 2> /dev/null || fail "$activity/$run.log.saif has no BENCH PASS"
  read -r opened closed <<< "$(awk '/^SAIF window / { print $3, $4 }' "$activity/$run.log.saif")" || true
  [ -n "${closed:-}" ] || fail "$activity/$run.log.saif gives no SAIF window"
  window[$run]=$(awk -v from="$opened" -v to="$closed" 'BEGIN { printf "%.1f to %.1f us", from / 1e6, to / 1e6 }')
  ratio_cells[$run]=$(awk '/^POWER / { print $3 }' "$activity/$run.power.log" 2> /dev/null || true)
  [ -n "${ratio_cells[$run]}" ] || fail "$activity/$run.power.log has no POWER line"
  echo "power-report: $run activity $saif, window ${window[$run]}"
done

# clear the last report
mkdir -p "$work"
rm -f "$work"/*.tsv "$work"/*.log "$work/power_report.txt"

# place every cell in a unit
echo "power-report: placing cells in units"
POWER_DESIGN=$design POWER_SDC=$sdc POWER_UNITS=$work/units.tsv \
  sta -no_init -no_splash -exit scripts/power/units.tcl > "$work/units.log" 2>&1 || true
grep "^power-report:" "$work/units.log" || true
grep -q "^power-report: units written" "$work/units.log" || fail "no units, see $work/units.log"
used_spares=$(sed -n 's/^power-report: \([0-9]*\) spare cells in use, .*/\1/p' "$work/units.log")

# run one OpenSTA session a corner and run, four at a time
for session in $sessions; do
  corner=${session%%:*}
  run=${session#*:}
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  echo "power-report: $corner $run started"
  POWER_CORNER=$corner POWER_RUN=$run POWER_DESIGN=$design POWER_SDC=$sdc POWER_SPEF=${spef[$corner]} \
    POWER_SAIF=$activity/$run.saif POWER_UNITS=$work/units.tsv POWER_TABLE=$work/${corner}_$run.tsv \
    sta -no_init -no_splash -exit scripts/power/breakdown.tcl > "$work/${corner}_$run.log" 2>&1 &
done
wait || true

# collect the sessions
verdict=PASS
for session in $sessions; do
  corner=${session%%:*}
  run=${session#*:}
  log=$work/${corner}_$run.log
  grep "^power-report:" "$log" || true
  if ! grep -q "^POWER " "$log" || [ ! -s "$work/${corner}_$run.tsv" ]; then
    grep -q "FAIL" "$log" || tail -3 "$log"
    verdict=FAIL
  fi
done
[ "$verdict" = PASS ] || fail "a session gave no power, see the logs in $work"

# compare the typical cells with make power-ratio
# Both read the same netlist, parasitics and SAIF, so they must agree.
for run in $runs; do
  cells=$(awk '/^POWER / { print $3 - $11 }' "$work/typ_$run.log")
  if awk -v mine="$cells" -v theirs="${ratio_cells[$run]}" \
    'BEGIN { exit !(mine - theirs > 1e-3 * theirs || theirs - mine > 1e-3 * theirs) }'; then
    fail "$run cells $cells mW at the typical corner against ${ratio_cells[$run]} mW from make power-ratio"
  fi
  echo "power-report: $run cells $cells mW, make power-ratio ${ratio_cells[$run]} mW"
done

# write the report
report=$work/power_report.txt
{
  echo "ipm power report"
  echo "Generated by make power-report from $design"
  echo
  echo "Activity: SAIF files of make power-ratio in $activity, windows:"
  for run in $runs; do
    printf "  %-9s %s\n" "$run" "${window[$run]}"
  done
  echo "Parasitics: typ ${spef[typ]}, slow ${spef[slow]}, fast ${spef[fast]}"
  echo "Corners: typ 1.20 V 25 C, slow 1.08 V 125 C, fast 1.32 V -40 C (SRAM -55 C)"
  echo
  echo "Cells with a u_ prefix count with that unit, and unnamed logic with the unit of the cells"
  echo "it drives. The row resets holds u_core_reset and u_axil_reset, clock_tree the clock buffers"
  echo "without a unit prefix, and buffers the repair and port buffers and antenna diodes. The row"
  echo "spares holds the spare clusters, the spare clock gate with its enable flop, their tie cells"
  echo "and the clock buffers below the gate that feed spare flops alone. It must stay at or below"
  echo "$spare_limit mW in every run and corner. The total of the workload at the typical corner must"
  echo "stay at or below $workload_limit mW. The class table gives report_power's groups, and the unit"
  echo "tables add the cells in double precision, so their totals can differ in the last digit. The"
  echo "cells column leaves out the SRAM macros, as make power-ratio does."
  if [ -n "$used_spares" ]; then
    echo "A change puts $used_spares spare cells to use. Each counts with the unit of the cells it drives,"
    echo "or of its drivers when it drives the spare clock gate, so the spares row keeps only the unused"
    echo "spares, the spare clock gate with its enable flop and subtree, and the tie cells."
  fi
  echo

  echo "Annotation"
  printf "  %-9s %-6s %12s %12s %9s %16s\n" run corner "SAIF pins" unannotated annotated "drivers w/o RC"
  for session in $sessions; do
    corner=${session%%:*}
    run=${session#*:}
    awk -v run="$run" -v corner="$corner" '
      /^ANNOTATION / { annotated = $2; left = $3; percent = $4 }
      / driver pins without parasitics / {
        for (i = 2; i < NF; i++) if ($i == "of") drivers = $(i - 1) "/" $(i + 1)
      }
      END { printf "  %-9s %-6s %12d %12d %8.1f%% %16s\n", run, corner, annotated, left, percent, drivers }
    ' "$work/${corner}_$run.log"
  done
  echo

  echo "Power by class (mW)"
  printf "  %-9s %-6s %11s %14s %11s %9s %9s %9s\n" run corner sequential combinational "clock tree" SRAM cells total
  for session in $sessions; do
    corner=${session%%:*}
    run=${session#*:}
    awk -v run="$run" -v corner="$corner" '/^POWER / {
      printf "  %-9s %-6s %11.3f %14.3f %11.3f %9.3f %9.3f %9.3f\n", run, corner, $5, $7, $9, $11, $3 - $11, $3
    }' "$work/${corner}_$run.log"
  done
  echo

  units="u_pyramid u_bank_arbiter u_projection u_gather u_filter u_output u_regs u_l0_bank u_mip_bank resets
    clock_tree buffers spares top_level"
  echo "Power by unit (mW, every class)"
  printf "  %-15s" unit
  for session in $sessions; do
    printf " %15s" "${session#*:} ${session%%:*}"
  done
  printf "\n"
  for unit in $units total; do
    printf "  %-15s" "$unit"
    for session in $sessions; do
      awk -F'\t' -v unit="$unit" 'NR > 1 && ($1 == unit || unit == "total") { sum += $6 }
        END { printf " %15.3f", sum }' "$work/${session/:/_}.tsv"
    done
    printf "\n"
  done
  echo

  for session in $sessions; do
    echo "${session#*:} at the ${session%%:*} corner by unit and class (mW)"
    printf "  %-15s %11s %14s %11s %9s %9s\n" unit sequential combinational "clock tree" SRAM total
    for unit in $units total; do
      awk -F'\t' -v unit="$unit" 'NR > 1 && ($1 == unit || unit == "total") { sum[$2] += $6; all += $6 }
        END { printf "  %-15s %11.3f %14.3f %11.3f %9.3f %9.3f\n", unit, sum["sequential"],
          sum["combinational"], sum["clock"], sum["sram"], all }' "$work/${session/:/_}.tsv"
    done
    echo
  done

  echo "Cells per unit"
  awk -F'\t' 'NR > 1 { count[$2]++; how[$2 " " $3]++ }
    END {
      split("u_pyramid u_bank_arbiter u_projection u_gather u_filter u_output u_regs u_l0_bank u_mip_bank resets clock_tree buffers spares top_level", order, " ")
      printf "  %-15s %9s %9s %9s %9s\n", "unit", "cells", "by name", "by loads", "by drivers"
      for (i = 1; i in order; i++) {
        unit = order[i]
        printf "  %-15s %9d %9d %9d %9d\n", unit, count[unit],
          how[unit " prefix"] + how[unit " clock"] + how[unit " buffer"] + how[unit " none"], how[unit " load"], how[unit " driver"]
      }
    }' "$work/units.tsv"
} > "$report"

cat "$report"
echo "power-report: report $report, $((SECONDS - start)) s"

# hold the workload to its limit
misses=
workload=$(awk '/^POWER / { printf "%.3f", $3 }' "$work/typ_workload.log" || true)
[ -n "$workload" ] || fail "no total in $work/typ_workload.log"
if awk -v total="$workload" -v limit="$workload_limit" 'BEGIN { exit !(total > limit) }'; then
  echo "power-report: workload typ $workload mW, over the $workload_limit mW limit"
  misses="workload at the typical corner $workload mW, over the $workload_limit mW limit"
else
  echo "power-report: workload typ $workload mW, limit $workload_limit mW"
fi

# hold the spare row to its limit
# The spare clock is gated off, or opened by a change only for its rare updates, so the row should
# draw little beyond leakage and the clock pins of the gate and its enable flop.
spare_misses=
for session in $sessions; do
  read -r spares over <<< "$(awk -F'\t' -v limit="$spare_limit" 'NR > 1 && $1 == "spares" { found = 1; sum += $6 }
    END { if (found) printf "%.4f %d\n", sum, (sum > limit) }' "$work/${session/:/_}.tsv")" || true
  [ -n "${over:-}" ] || fail "no spares row in $work/${session/:/_}.tsv"
  if [ "$over" = 1 ]; then
    echo "power-report: spares ${session#*:} ${session%%:*} $spares mW, over the $spare_limit mW limit"
    spare_misses+="${spare_misses:+, }${session#*:} ${session%%:*} $spares mW"
  else
    echo "power-report: spares ${session#*:} ${session%%:*} $spares mW, limit $spare_limit mW"
  fi
done
[ -z "$spare_misses" ] || misses+="${misses:+; }spares $spare_misses, over the $spare_limit mW limit"
[ -z "$misses" ] || fail "$misses"
echo "power-report: PASS"
