#!/usr/bin/env bash
# ============================================================================
# make_signoff.sh : both levels to GDS, sign-off and the project's own checks
# ============================================================================
# Called by 'make signoff'. Builds the tile to GDS and its views, signs it
# off and runs its leakage recovery ECO; beside it, builds the top to GDS on
# the frozen tile's committed views (views/ffe_tile_frozen, which the top's
# sign-off compares with the views just built) and runs its timing ECO. Then
# three branches run side by side: the top's sign-off; the top's leakage
# recovery ECO, the hand-off views of the recovered levels and the ECO's
# sign-off; and the project's own checks, each with its planted fault. The
# cores are shared between the branches.
# SIGNOFF_ARGS (for example --record) goes to every sign-off run.
# Stages already built are kept by make. Every step runs, whatever the one
# before it gave, so that the summary lists every miss; a step that fails or
# cannot run counts as failed. The summary is build/signoff_all/summary.txt.

set -uo pipefail
cd "$(dirname "$0")/../.."

cores=${NUM_CORES:-8}
logs=build/signoff_all
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

tile_base=build/ffe_tile/results/asap7/ffe_tile/base
top_base=build/ffe_top/results/asap7/ffe_top/fix
final_dbs=(CHECK_TILE_ODB=$tile_base/6_final.odb CHECK_TOP_ODB=$top_base/6_final.odb)

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" | tee -a "$summary"
    failed=1
  fi
}

# The verdict line of a sign-off run, or a failure when there is none
verdict() {
  local log=$1
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "no verdict in $log" | tee -a "$summary"
    failed=1
  else
    echo "verdict $(basename "$log" .log): $line" | tee -a "$summary"
  fi
}

# ---------------------------------------------------------------- ffe_tile
# The tile's build, its sign-off, its leakage recovery ECO and the ECO's
# sign-off, beside the top's build. The tile keeps NUM_CORES for its build,
# the count at which it repeats; its later steps take a quarter.
quarter=$(( cores / 4 > 0 ? cores / 4 : 1 ))
half=$(( cores / 2 > 0 ? cores / 2 : 1 ))
tile_eco=build/ffe_tile/results/asap7/ffe_tile/eco/6_final.odb
top_eco=build/ffe_top/results/asap7/ffe_top/eco/6_final.odb
eco_results=(build/ffe_tile/results/asap7/ffe_tile/eco build/ffe_top/results/asap7/ffe_top/eco)
tile_gds_done=$logs/tile_final.done
rm -f "$tile_gds_done"
(
  step tile_final make tile-final NUM_CORES="$cores"
  touch "$tile_gds_done"
  step tile_views make tile-views NUM_CORES="$cores"
  step tile_signoff make tile-signoff NUM_CORES=$quarter
  verdict "$logs/tile_signoff.log"
  step tile_eco make tile-eco NUM_CORES=$quarter
  step tile_eco_signoff make tile-eco-signoff NUM_CORES=$quarter
  verdict "$logs/tile_eco_signoff.log"
) &
tile_branch=$!

# ---------------------------------------------------------------- ffe_top
# The top's final stage streams the tile's GDS into its own, so it waits for
# the tile's build (done or failed) after routing.
step top_route make top-route NUM_CORES="$cores"
while [ ! -e "$tile_gds_done" ] && kill -0 $tile_branch 2>/dev/null; do sleep 30; done
step top_final make top-final NUM_CORES="$cores"
# FFE_TOP_CLOCK_ECO=0 leaves the clock ECO out (flow/ffe_top/top.mk).
if [ "${FFE_TOP_CLOCK_ECO:-1}" = 1 ]; then
  step top_clock make top-clock NUM_CORES="$cores"
fi
step top_fix make top-fix NUM_CORES="$cores"
wait $tile_branch

# ---------------------------------------------------------------- three branches
# The frozen top's sign-off, which reads the tile's report.
step top_signoff make top-signoff NUM_CORES=$half &
top_signoff=$!

# The top's leakage recovery ECO on the recovered tile's views, the hand-off
# views of the recovered levels, which the ECO's sign-off compares with the
# committed ones, and the checks that read the recovered levels.
(
  step top_eco make top-eco NUM_CORES=$((cores - half))
  step handoff make handoff NUM_CORES=$((cores - half))
  step top_eco_signoff make top-eco-signoff NUM_CORES=$((cores - half)) &
  eco_signoff=$!
  step eco_report make top-eco-report NUM_CORES=2
  step vt_mix_eco make vt-mix VT_ARGS=--recovered CHECK_WORK=build/checks/recovered \
    CHECK_TILE_ODB=$tile_eco CHECK_TOP_ODB=$top_eco
  step hier_compare_eco make hier-compare HIER_STAGE=final HIER_WORK=build/checks/hier_eco \
    HIER_VIEWS=build/ffe_tile/eco_views HIER_TILE=${eco_results[0]} \
    HIER_TOP_NETLIST=${eco_results[1]}/6_final.v HIER_TOP_SPEF=${eco_results[1]}/6_final.spef
  step flat_timing_eco make flat-timing FLAT_STAGE=final FLAT_WORK=build/checks/flat_eco \
    FLAT_TILE_NETLIST=${eco_results[0]}/6_final.v FLAT_TILE_SPEF=${eco_results[0]}/6_final.spef \
    FLAT_TOP_NETLIST=${eco_results[1]}/6_final.v FLAT_TOP_SPEF=${eco_results[1]}/6_final.spef
  wait $eco_signoff
  verdict "$logs/top_eco_signoff.log"
) &
eco_branch=$!

# ---------------------------------------------------------------- own checks
# The project's own checks on the frozen levels, one timing session at a
# time.
step hier_compare make hier-compare HIER_STAGE=final
step xcheck make xcheck
step xcheck_fault make xcheck-fault
step reset_values make reset-values
step reset_values_fault make reset-values-fault
step scan_tile make scan-tile "${final_dbs[@]}"
step scan_top make scan-top "${final_dbs[@]}"
step scan_fault make scan-fault "${final_dbs[@]}"
step vt_mix make vt-mix "${final_dbs[@]}"
step vt_mix_fault make vt-mix-fault "${final_dbs[@]}"
step flat_timing make flat-timing FLAT_STAGE=final
step flat_timing_fault make flat-timing-fault FLAT_STAGE=final
step clock_report make clock-report
step clock_report_fault make clock-report-fault
step clock_stages make clock-stages
step clock_stages_fault make clock-stages-fault
step tile_ports make tile-ports
step tile_ports_fault make tile-ports-fault
step tile_floorplan make tile-check NUM_CORES=1
step tile_floorplan_fault make tile-floorplan-test NUM_CORES=1
step top_floorplan make top-floorplan-check NUM_CORES=1
step hier_compare_fault make hier-compare-fault HIER_STAGE=final
step pictures make pictures-routed
wait $top_signoff
verdict "$logs/top_signoff.log"
wait $eco_branch

# A step of a branch that ran beside the main line marks its failure only in
# the summary.
grep -qE '^(FAIL|no verdict)' "$summary" && failed=1

echo "make signoff: summary in $summary"
exit $failed
