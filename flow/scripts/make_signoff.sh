#!/usr/bin/env bash
# ============================================================================
# make_signoff.sh : both levels to GDS, sign-off and the project's own checks
# ============================================================================
# Called by 'make signoff'. Builds the tile to GDS and its views, signs it
# off, builds the top to GDS on those views, signs it off, runs the leakage
# recovery ECO on both levels and signs off its results, then runs the
# project's own checks on the final databases, each with its planted fault.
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
step tile_final make tile-final NUM_CORES="$cores"
step tile_views make tile-views NUM_CORES="$cores"

# The tile's sign-off runs beside the top's build, on half the cores.
step tile_signoff make tile-signoff NUM_CORES=$((cores / 2)) &
tile_signoff=$!

# ---------------------------------------------------------------- ffe_top
step top_final make top-final NUM_CORES="$cores"
step top_fix make top-fix NUM_CORES="$cores"
wait $tile_signoff || failed=1
verdict "$logs/tile_signoff.log"
step top_signoff make top-signoff NUM_CORES="$cores"
verdict "$logs/top_signoff.log"

# ---------------------------------------------------------------- leakage recovery
# The ECO on each frozen level, the tile first, since the top's runs on its
# views. The Vt mix check then holds the recovered levels to the RVT floor.
tile_eco=build/ffe_tile/results/asap7/ffe_tile/eco/6_final.odb
top_eco=build/ffe_top/results/asap7/ffe_top/eco/6_final.odb
step tile_eco make tile-eco NUM_CORES="$cores"
step tile_eco_signoff make tile-eco-signoff NUM_CORES="$cores"
verdict "$logs/tile_eco_signoff.log"
step top_eco make top-eco NUM_CORES="$cores"
step top_eco_signoff make top-eco-signoff NUM_CORES="$cores"
verdict "$logs/top_eco_signoff.log"
step eco_report make top-eco-report NUM_CORES="$cores"
step vt_mix_eco make vt-mix VT_ARGS=--recovered CHECK_TILE_ODB=$tile_eco CHECK_TOP_ODB=$top_eco

# ---------------------------------------------------------------- own checks
step xcheck make xcheck
step xcheck_fault make xcheck-fault
step scan_tile make scan-tile "${final_dbs[@]}"
step scan_top make scan-top "${final_dbs[@]}"
step scan_fault make scan-fault "${final_dbs[@]}"
step vt_mix make vt-mix "${final_dbs[@]}"
step vt_mix_fault make vt-mix-fault "${final_dbs[@]}"
step flat_timing make flat-timing FLAT_STAGE=final
step flat_timing_fault make flat-timing-fault FLAT_STAGE=final
step clock_report make clock-report
step clock_report_fault make clock-report-fault
step tile_floorplan make tile-check NUM_CORES="$cores"
step tile_floorplan_fault make tile-floorplan-test NUM_CORES="$cores"
step top_floorplan make top-floorplan-check NUM_CORES="$cores"
step pictures make pictures-routed
step handoff make handoff NUM_CORES="$cores"

echo "make signoff: summary in $summary"
exit $failed
